# Top-level power grid
source flow/top/setup.tcl
source flow/top/backend.tcl

read_db $out_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh positions
# M8 and M9 are the grid's only thick layers, but signoff reads them at
# 0.4 ohm a square, so the mesh takes as much metal as the deck allows:
# straps at the 2 um width limit less a margin, 1 um apart as long wide
# edges must be, and eight pairs to a pad pitch. The M9 pairs sit so that
# every pad covers three straps of its own net, VDD pads and VSS pads
# alike. The M8 pairs are set from the notch, so that the east arm's last
# pair ends just under the notch edge, over the histogram banks' gates.
# pdngen ends the mesh at the die edges and at the notch by itself.
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch [expr {$pad_pitch / 8}]
set mesh_pair [expr {$mesh_width + $mesh_spacing}]
set pad_step [expr {fmod(abs($pad_offset(VDD) - $pad_offset(VSS)), $mesh_pitch)}]
if {min($pad_step, $mesh_pitch - $pad_step) > 1e-6} {
  error "pdn: the VDD and VSS pads do not sit alike on the mesh pitch"
}
proc wrap {value pitch} {
  return [expr {$value - $pitch * floor($value / $pitch + 1e-9)}]
}
set m9_offset [wrap [expr {$pad_offset(VSS) - $mesh_pair / 2}] $mesh_pitch]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_top [expr {$notch_y - $mesh_clearance - $mesh_pair - $mesh_width / 2}]
set m8_offset [wrap [expr {$m8_top - $core_bottom}] $mesh_pitch]
puts "pdn: mesh pitch $mesh_pitch um, M8 offset [format %.3f $m8_offset], M9 offset [format %.3f $m9_offset]"

# Standard cell grid
# Rails on M1 and M2, thin M5 straps down to the rails, M6 and M7 straps
# sparse enough to leave those layers to the signals crossing the bands, and
# a wide M8-M9 mesh that carries the current from the feed points. The grid
# has no supply pins here, so that the drop is judged from the feed points
# and not from every M9 strap.
#
# pdngen repairs any rail or strap piece that has nothing above it with a
# strap of its own choosing, and where more than one of its shapes meets the
# repair's edge the place follows the process's memory layout. So every
# channel between macro grids gets M5, M6 and M7 pairs from the sets below,
# each set's offset chosen so that no track runs within 0.2 um of a macro
# grid's or an obstruction's edge, and scripts/check_pdn_grid.py fails the
# stage on any strap off these tracks. The second M5 set serves the
# histogram lanes' channels, the second M6 set the strip above slice 3, and
# the thin M7 sets the channels between the banks and beside the slices.
set core_straps {
  {M5 0.12 0.072 10.8 3.528}
  {M5 0.12 0.072 10.8 9.024}
  {M6 0.288 0.096 10.8 2.7}
  {M6 0.288 0.096 10.8 7.968}
  {M7 0.544 0.096 21.6 5.4}
  {M7 0.288 0.096 21.6 1.608}
  {M7 0.288 0.096 21.6 14.424}
  {M7 0.288 0.096 21.6 19.728}
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary

# Via rules
# Vias between M6 and M7 keep a 78 nm cut pitch, and between M8 and M9 a
# 114 nm one, because pdngen's default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The banks' supply pins run across them on M4. Dense M5, M6 and M7 straps
# over each bank reach the mesh however narrow the bank is, and no top
# signal needs those layers there.
set sram_halo 1
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# Slice grid
# Each slice brings its supply up to M5 straps. Over the slices M6 and M7
# carry no top signals, so they take dense straps for the slices' current.
set slice_halo 0.5
define_pdn_grid -name slice -macro -cells {paros_slice_south paros_slice_west} \
  -voltage_domains CORE -halo [lrepeat 4 $slice_halo]
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen -dont_add_pins

set block [ord::get_db_block]

# Drop vias whose cuts leave their own metal
# pdngen puts a via where a short M7 stub ends a few nm inside an M8 strap,
# and its single row of cuts then stands outside both metals.
set dropped 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
        continue
      }
      set metals {}
      set cuts {}
      foreach box [[$shape getBlockVia] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend cuts $box
        } else {
          lappend metals $box
        }
      }
      set outside 0
      foreach cut $cuts {
        foreach metal $metals {
          if {[$cut xMin] < [$metal xMin] || [$cut xMax] > [$metal xMax] ||
              [$cut yMin] < [$metal yMin] || [$cut yMax] > [$metal yMax]} {
            set outside 1
          }
        }
      }
      if {$outside} {
        incr dropped
        odb::dbSBox_destroy $shape
      }
    }
  }
}
puts "pdn: dropped $dropped vias with cuts outside their metal"

# Check that every shape and cell reaches the mesh
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $out_dir/reports/pdn_$net.txt
}

# List the core straps and the macro grids' halos for the grid check
set straps_file [open $out_dir/reports/pdn_straps.txt w]
foreach strap $core_straps {
  puts $straps_file "strap $strap"
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  puts $straps_file "halo $master $sram_halo"
}
foreach master {paros_slice_south paros_slice_west} {
  puts $straps_file "halo $master $slice_halo"
}
close $straps_file

write_db $out_dir/3_pdn.odb
