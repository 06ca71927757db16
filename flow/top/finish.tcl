# Top-level fill and final layout
source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

read_db $out_dir/6_4_eco.odb

# Fill every empty site
# Plain fillers only, because decap placed after routing can break spacing
# to the wires. Each flavour has its own, since a gap takes the implant of
# its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
foreach lib $slow_libs {
  read_liberty $lib
}
source $set_rc_tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
