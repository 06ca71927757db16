# Paros-PMU top-level sign-off after the first functional ECO
include = "signoff/paros_pmu.limits.toml"
name = "paros_pmu-eco1"
design = "build/paros_pmu_eco1/src/design.json"

# The top's timing and drc take longer than a block's
patience = 2.0

# The patched RTL's netlist, and the routed top after the ECO
[files]
synth = "build/paros_pmu_eco1/1_synth.v"
odb = "build/paros_pmu_eco1/6_final.odb"
gds = "build/paros_pmu_eco1/6_final.gds"

# Release 1.1's routed top is the start
[frozen]
start = "build/paros_pmu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the base layers of release 1.1 are taped out, so the ECO keeps every start cell where it is and adds only the patch"

# Size of the patch
[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_shift.sdc"]

# Port drivers and loads, and the tester's budgets in the mode shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Snapshot banks and histogram banks, with the project's models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Hardened slices, from their own builds
[[macro]]
name = "paros_slice_south"
lef = "build/paros_slice_south/views/paros_slice_south.lef"
gds = "build/paros_slice_south/views/paros_slice_south.gds"
lib = { slow = "build/paros_slice_south/views/paros_slice_south_SS.lib", typical = "build/paros_slice_south/views/paros_slice_south_TT.lib", fast = "build/paros_slice_south/views/paros_slice_south_FF.lib" }

[[macro]]
name = "paros_slice_west"
lef = "build/paros_slice_west/views/paros_slice_west.lef"
gds = "build/paros_slice_west/views/paros_slice_west.gds"
lib = { slow = "build/paros_slice_west/views/paros_slice_west_SS.lib", typical = "build/paros_slice_west/views/paros_slice_west_TT.lib", fast = "build/paros_slice_west/views/paros_slice_west_FF.lib" }

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the slave takes a burst as single transfers and ignores the protection bits, and HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which it treats alike"

# Resets
# ev_rst0_n to ev_rst3_n reach only the slices, which synchronize them inside.
[[crossing]]
scheme = "other"
from = ["ev_rst*_n"]
to = ["u_slice*.ev_rst_n"]
reason = "each quadrant's reset goes straight to its slice, whose own run proves the reset synchronizers behind the pin"

[[crossing]]
scheme = "other"
from = ["prof_rst_n"]
to = ["u_slice*.prof_rst_n"]
reason = "the main reset also goes straight to each slice, whose own run proves the reset synchronizers behind the pin"

[[crossing]]
scheme = "reset"
from = ["prof_rst_n"]
modes = ["func"]
reason = "asserted at any time, and released through the reset synchronizer of each domain it clears"

[[crossing]]
scheme = "reset"
from = ["ahb_resetn"]
to = ["u_ahb_reset_prof_sync.stage1_reg", "u_ahb_reset_prof_sync.stage2_reg"]
modes = ["func"]
reason = "an hclk input that clears the bridge's prof_clk side through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["prof_rst_n", "ahb_resetn"]
modes = ["shift"]
reason = "the tester holds every reset released while the chains shift"

# Epoch into the slices
[[crossing]]
scheme = "other"
from = ["epoch[8]_reg", "epoch_gray[*]_reg"]
to = ["u_slice*.epoch"]
reason = "Gray-coded epoch and its registered top bit, sampled inside each slice by a two-stage synchronizer that the slice's own run proves"

# Chain outputs in the mode func
[[crossing]]
scheme = "other"
from = ["u_slice*.scan_out", "bridge_data[*]_reg"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain's last flop drives scan_out, which carries data only in the mode shift; with scan_en at 0 nothing reads it"

# AHB bridge between hclk and prof_clk
[[crossing]]
scheme = "synchroniser"
from = ["bridge_request_reg", "bridge_acknowledge_reg"]
reason = "four-phase request and acknowledge, each one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge_write_reg", "bridge_address[*]_reg", "bridge_data[*]_reg"]
reason = "held from before the request toggles until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["bridge_response[*]_reg", "bridge_error_reg"]
reason = "held from before the acknowledge toggles until the next request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the scan ports are tied off in the RTL until then"

# Feed points for the static drop
# A 16 um pad of each supply every 43.2 um stands for the chip grid's
# connections, given as points on the M9 straps under each pad (the flow's
# IR step writes the same list from the grid). The lists below are generated
# by make top-ir (flow/top/ir.tcl, reports/feed_points.toml) and pasted here.
[power]
sources.VDD = [
  ["M9", 17.500, 4.800], ["M9", 17.500, 10.800], ["M9", 17.500, 16.800], ["M9", 12.100, 4.800], ["M9", 12.100, 10.800], ["M9", 12.100, 16.800], ["M9", 6.700, 4.800], ["M9", 6.700, 10.800], ["M9", 6.700, 16.800],
  ["M9", 17.500, 48.000], ["M9", 17.500, 54.000], ["M9", 17.500, 60.000], ["M9", 12.100, 48.000], ["M9", 12.100, 54.000], ["M9", 12.100, 60.000], ["M9", 6.700, 48.000], ["M9", 6.700, 54.000], ["M9", 6.700, 60.000],
  ["M9", 17.500, 91.200], ["M9", 17.500, 97.200], ["M9", 17.500, 103.200], ["M9", 12.100, 91.200], ["M9", 12.100, 97.200], ["M9", 12.100, 103.200], ["M9", 6.700, 91.200], ["M9", 6.700, 97.200], ["M9", 6.700, 103.200],
  ["M9", 17.500, 134.400], ["M9", 17.500, 140.400], ["M9", 17.500, 146.400], ["M9", 12.100, 134.400], ["M9", 12.100, 140.400], ["M9", 12.100, 146.400], ["M9", 6.700, 134.400], ["M9", 6.700, 140.400], ["M9", 6.700, 146.400],
  ["M9", 17.500, 177.600], ["M9", 17.500, 183.600], ["M9", 17.500, 189.600], ["M9", 12.100, 177.600], ["M9", 12.100, 183.600], ["M9", 12.100, 189.600], ["M9", 6.700, 177.600], ["M9", 6.700, 183.600], ["M9", 6.700, 189.600],
  ["M9", 17.500, 220.800], ["M9", 17.500, 226.800], ["M9", 17.500, 232.800], ["M9", 12.100, 220.800], ["M9", 12.100, 226.800], ["M9", 12.100, 232.800], ["M9", 6.700, 220.800], ["M9", 6.700, 226.800], ["M9", 6.700, 232.800],
  ["M9", 17.500, 264.000], ["M9", 17.500, 270.000], ["M9", 17.500, 276.000], ["M9", 12.100, 264.000], ["M9", 12.100, 270.000], ["M9", 12.100, 276.000], ["M9", 6.700, 264.000], ["M9", 6.700, 270.000], ["M9", 6.700, 276.000],
  ["M9", 17.500, 307.200], ["M9", 17.500, 313.200], ["M9", 17.500, 319.200], ["M9", 12.100, 307.200], ["M9", 12.100, 313.200], ["M9", 12.100, 319.200], ["M9", 6.700, 307.200], ["M9", 6.700, 313.200], ["M9", 6.700, 319.200],
  ["M9", 60.700, 4.800], ["M9", 60.700, 10.800], ["M9", 60.700, 16.800], ["M9", 55.300, 4.800], ["M9", 55.300, 10.800], ["M9", 55.300, 16.800], ["M9", 49.900, 4.800], ["M9", 49.900, 10.800], ["M9", 49.900, 16.800],
  ["M9", 60.700, 48.000], ["M9", 60.700, 54.000], ["M9", 60.700, 60.000], ["M9", 55.300, 48.000], ["M9", 55.300, 54.000], ["M9", 55.300, 60.000], ["M9", 49.900, 48.000], ["M9", 49.900, 54.000], ["M9", 49.900, 60.000],
  ["M9", 60.700, 91.200], ["M9", 60.700, 97.200], ["M9", 60.700, 103.200], ["M9", 55.300, 91.200], ["M9", 55.300, 97.200], ["M9", 55.300, 103.200], ["M9", 49.900, 91.200], ["M9", 49.900, 97.200], ["M9", 49.900, 103.200],
  ["M9", 60.700, 134.400], ["M9", 60.700, 140.400], ["M9", 60.700, 146.400], ["M9", 55.300, 134.400], ["M9", 55.300, 140.400], ["M9", 55.300, 146.400], ["M9", 49.900, 134.400], ["M9", 49.900, 140.400], ["M9", 49.900, 146.400],
  ["M9", 60.700, 177.600], ["M9", 60.700, 183.600], ["M9", 60.700, 189.600], ["M9", 55.300, 177.600], ["M9", 55.300, 183.600], ["M9", 55.300, 189.600], ["M9", 49.900, 177.600], ["M9", 49.900, 183.600], ["M9", 49.900, 189.600],
  ["M9", 60.700, 220.800], ["M9", 60.700, 226.800], ["M9", 60.700, 232.800], ["M9", 55.300, 220.800], ["M9", 55.300, 226.800], ["M9", 55.300, 232.800], ["M9", 49.900, 220.800], ["M9", 49.900, 226.800], ["M9", 49.900, 232.800],
  ["M9", 60.700, 264.000], ["M9", 60.700, 270.000], ["M9", 60.700, 276.000], ["M9", 55.300, 264.000], ["M9", 55.300, 270.000], ["M9", 55.300, 276.000], ["M9", 49.900, 264.000], ["M9", 49.900, 270.000], ["M9", 49.900, 276.000],
  ["M9", 60.700, 307.200], ["M9", 60.700, 313.200], ["M9", 60.700, 319.200], ["M9", 55.300, 307.200], ["M9", 55.300, 313.200], ["M9", 55.300, 319.200], ["M9", 49.900, 307.200], ["M9", 49.900, 313.200], ["M9", 49.900, 319.200],
  ["M9", 103.900, 4.800], ["M9", 103.900, 10.800], ["M9", 103.900, 16.800], ["M9", 98.500, 4.800], ["M9", 98.500, 10.800], ["M9", 98.500, 16.800], ["M9", 93.100, 4.800], ["M9", 93.100, 10.800], ["M9", 93.100, 16.800],
  ["M9", 103.900, 48.000], ["M9", 103.900, 54.000], ["M9", 103.900, 60.000], ["M9", 98.500, 48.000], ["M9", 98.500, 54.000], ["M9", 98.500, 60.000], ["M9", 93.100, 48.000], ["M9", 93.100, 54.000], ["M9", 93.100, 60.000],
  ["M9", 103.900, 91.200], ["M9", 103.900, 97.200], ["M9", 103.900, 103.200], ["M9", 98.500, 91.200], ["M9", 98.500, 97.200], ["M9", 98.500, 103.200], ["M9", 93.100, 91.200], ["M9", 93.100, 97.200], ["M9", 93.100, 103.200],
  ["M9", 103.900, 134.400], ["M9", 103.900, 140.400], ["M9", 103.900, 146.400], ["M9", 98.500, 134.400], ["M9", 98.500, 140.400], ["M9", 98.500, 146.400], ["M9", 93.100, 134.400], ["M9", 93.100, 140.400], ["M9", 93.100, 146.400],
  ["M9", 103.900, 177.600], ["M9", 103.900, 183.600], ["M9", 103.900, 189.600], ["M9", 98.500, 177.600], ["M9", 98.500, 183.600], ["M9", 98.500, 189.600], ["M9", 93.100, 177.600], ["M9", 93.100, 183.600], ["M9", 93.100, 189.600],
  ["M9", 103.900, 220.800], ["M9", 103.900, 226.800], ["M9", 103.900, 232.800], ["M9", 98.500, 220.800], ["M9", 98.500, 226.800], ["M9", 98.500, 232.800], ["M9", 93.100, 220.800], ["M9", 93.100, 226.800], ["M9", 93.100, 232.800],
  ["M9", 103.900, 264.000], ["M9", 103.900, 270.000], ["M9", 103.900, 276.000], ["M9", 98.500, 264.000], ["M9", 98.500, 270.000], ["M9", 98.500, 276.000], ["M9", 93.100, 264.000], ["M9", 93.100, 270.000], ["M9", 93.100, 276.000],
  ["M9", 103.900, 307.200], ["M9", 103.900, 313.200], ["M9", 103.900, 319.200], ["M9", 98.500, 307.200], ["M9", 98.500, 313.200], ["M9", 98.500, 319.200], ["M9", 93.100, 307.200], ["M9", 93.100, 313.200], ["M9", 93.100, 319.200],
  ["M9", 147.100, 4.800], ["M9", 147.100, 10.800], ["M9", 147.100, 16.800], ["M9", 141.700, 4.800], ["M9", 141.700, 10.800], ["M9", 141.700, 16.800], ["M9", 136.300, 4.800], ["M9", 136.300, 10.800], ["M9", 136.300, 16.800],
  ["M9", 147.100, 48.000], ["M9", 147.100, 54.000], ["M9", 147.100, 60.000], ["M9", 141.700, 48.000], ["M9", 141.700, 54.000], ["M9", 141.700, 60.000], ["M9", 136.300, 48.000], ["M9", 136.300, 54.000], ["M9", 136.300, 60.000],
  ["M9", 147.100, 91.200], ["M9", 147.100, 97.200], ["M9", 147.100, 103.200], ["M9", 141.700, 91.200], ["M9", 141.700, 97.200], ["M9", 141.700, 103.200], ["M9", 136.300, 91.200], ["M9", 136.300, 97.200], ["M9", 136.300, 103.200],
  ["M9", 190.300, 4.800], ["M9", 190.300, 10.800], ["M9", 190.300, 16.800], ["M9", 184.900, 4.800], ["M9", 184.900, 10.800], ["M9", 184.900, 16.800], ["M9", 179.500, 4.800], ["M9", 179.500, 10.800], ["M9", 179.500, 16.800],
  ["M9", 190.300, 48.000], ["M9", 190.300, 54.000], ["M9", 190.300, 60.000], ["M9", 184.900, 48.000], ["M9", 184.900, 54.000], ["M9", 184.900, 60.000], ["M9", 179.500, 48.000], ["M9", 179.500, 54.000], ["M9", 179.500, 60.000],
  ["M9", 190.300, 91.200], ["M9", 190.300, 97.200], ["M9", 190.300, 103.200], ["M9", 184.900, 91.200], ["M9", 184.900, 97.200], ["M9", 184.900, 103.200], ["M9", 179.500, 91.200], ["M9", 179.500, 97.200], ["M9", 179.500, 103.200],
  ["M9", 233.500, 4.800], ["M9", 233.500, 10.800], ["M9", 233.500, 16.800], ["M9", 228.100, 4.800], ["M9", 228.100, 10.800], ["M9", 228.100, 16.800], ["M9", 222.700, 4.800], ["M9", 222.700, 10.800], ["M9", 222.700, 16.800],
  ["M9", 233.500, 48.000], ["M9", 233.500, 54.000], ["M9", 233.500, 60.000], ["M9", 228.100, 48.000], ["M9", 228.100, 54.000], ["M9", 228.100, 60.000], ["M9", 222.700, 48.000], ["M9", 222.700, 54.000], ["M9", 222.700, 60.000],
  ["M9", 233.500, 91.200], ["M9", 233.500, 97.200], ["M9", 233.500, 103.200], ["M9", 228.100, 91.200], ["M9", 228.100, 97.200], ["M9", 228.100, 103.200], ["M9", 222.700, 91.200], ["M9", 222.700, 97.200], ["M9", 222.700, 103.200],
]
sources.VSS = [
  ["M9", 36.500, 26.400], ["M9", 36.500, 32.400], ["M9", 36.500, 38.400], ["M9", 31.100, 26.400], ["M9", 31.100, 32.400], ["M9", 31.100, 38.400], ["M9", 25.700, 26.400], ["M9", 25.700, 32.400], ["M9", 25.700, 38.400],
  ["M9", 36.500, 69.600], ["M9", 36.500, 75.600], ["M9", 36.500, 81.600], ["M9", 31.100, 69.600], ["M9", 31.100, 75.600], ["M9", 31.100, 81.600], ["M9", 25.700, 69.600], ["M9", 25.700, 75.600], ["M9", 25.700, 81.600],
  ["M9", 36.500, 112.800], ["M9", 36.500, 118.800], ["M9", 36.500, 124.800], ["M9", 31.100, 112.800], ["M9", 31.100, 118.800], ["M9", 31.100, 124.800], ["M9", 25.700, 112.800], ["M9", 25.700, 118.800], ["M9", 25.700, 124.800],
  ["M9", 36.500, 156.000], ["M9", 36.500, 162.000], ["M9", 36.500, 168.000], ["M9", 31.100, 156.000], ["M9", 31.100, 162.000], ["M9", 31.100, 168.000], ["M9", 25.700, 156.000], ["M9", 25.700, 162.000], ["M9", 25.700, 168.000],
  ["M9", 36.500, 199.200], ["M9", 36.500, 205.200], ["M9", 36.500, 211.200], ["M9", 31.100, 199.200], ["M9", 31.100, 205.200], ["M9", 31.100, 211.200], ["M9", 25.700, 199.200], ["M9", 25.700, 205.200], ["M9", 25.700, 211.200],
  ["M9", 36.500, 242.400], ["M9", 36.500, 248.400], ["M9", 36.500, 254.400], ["M9", 31.100, 242.400], ["M9", 31.100, 248.400], ["M9", 31.100, 254.400], ["M9", 25.700, 242.400], ["M9", 25.700, 248.400], ["M9", 25.700, 254.400],
  ["M9", 36.500, 285.600], ["M9", 36.500, 291.600], ["M9", 36.500, 297.600], ["M9", 31.100, 285.600], ["M9", 31.100, 291.600], ["M9", 31.100, 297.600], ["M9", 25.700, 285.600], ["M9", 25.700, 291.600], ["M9", 25.700, 297.600],
  ["M9", 79.700, 26.400], ["M9", 79.700, 32.400], ["M9", 79.700, 38.400], ["M9", 74.300, 26.400], ["M9", 74.300, 32.400], ["M9", 74.300, 38.400], ["M9", 68.900, 26.400], ["M9", 68.900, 32.400], ["M9", 68.900, 38.400],
  ["M9", 79.700, 69.600], ["M9", 79.700, 75.600], ["M9", 79.700, 81.600], ["M9", 74.300, 69.600], ["M9", 74.300, 75.600], ["M9", 74.300, 81.600], ["M9", 68.900, 69.600], ["M9", 68.900, 75.600], ["M9", 68.900, 81.600],
  ["M9", 79.700, 112.800], ["M9", 79.700, 118.800], ["M9", 79.700, 124.800], ["M9", 74.300, 112.800], ["M9", 74.300, 118.800], ["M9", 74.300, 124.800], ["M9", 68.900, 112.800], ["M9", 68.900, 118.800], ["M9", 68.900, 124.800],
  ["M9", 79.700, 156.000], ["M9", 79.700, 162.000], ["M9", 79.700, 168.000], ["M9", 74.300, 156.000], ["M9", 74.300, 162.000], ["M9", 74.300, 168.000], ["M9", 68.900, 156.000], ["M9", 68.900, 162.000], ["M9", 68.900, 168.000],
  ["M9", 79.700, 199.200], ["M9", 79.700, 205.200], ["M9", 79.700, 211.200], ["M9", 74.300, 199.200], ["M9", 74.300, 205.200], ["M9", 74.300, 211.200], ["M9", 68.900, 199.200], ["M9", 68.900, 205.200], ["M9", 68.900, 211.200],
  ["M9", 79.700, 242.400], ["M9", 79.700, 248.400], ["M9", 79.700, 254.400], ["M9", 74.300, 242.400], ["M9", 74.300, 248.400], ["M9", 74.300, 254.400], ["M9", 68.900, 242.400], ["M9", 68.900, 248.400], ["M9", 68.900, 254.400],
  ["M9", 79.700, 285.600], ["M9", 79.700, 291.600], ["M9", 79.700, 297.600], ["M9", 74.300, 285.600], ["M9", 74.300, 291.600], ["M9", 74.300, 297.600], ["M9", 68.900, 285.600], ["M9", 68.900, 291.600], ["M9", 68.900, 297.600],
  ["M9", 122.900, 26.400], ["M9", 122.900, 32.400], ["M9", 122.900, 38.400], ["M9", 117.500, 26.400], ["M9", 117.500, 32.400], ["M9", 117.500, 38.400], ["M9", 112.100, 26.400], ["M9", 112.100, 32.400], ["M9", 112.100, 38.400],
  ["M9", 122.900, 69.600], ["M9", 122.900, 75.600], ["M9", 122.900, 81.600], ["M9", 117.500, 69.600], ["M9", 117.500, 75.600], ["M9", 117.500, 81.600], ["M9", 112.100, 69.600], ["M9", 112.100, 75.600], ["M9", 112.100, 81.600],
  ["M9", 122.900, 112.800], ["M9", 117.500, 112.800], ["M9", 112.100, 112.800],
  ["M9", 166.100, 26.400], ["M9", 166.100, 32.400], ["M9", 166.100, 38.400], ["M9", 160.700, 26.400], ["M9", 160.700, 32.400], ["M9", 160.700, 38.400], ["M9", 155.300, 26.400], ["M9", 155.300, 32.400], ["M9", 155.300, 38.400],
  ["M9", 166.100, 69.600], ["M9", 166.100, 75.600], ["M9", 166.100, 81.600], ["M9", 160.700, 69.600], ["M9", 160.700, 75.600], ["M9", 160.700, 81.600], ["M9", 155.300, 69.600], ["M9", 155.300, 75.600], ["M9", 155.300, 81.600],
  ["M9", 166.100, 112.800], ["M9", 160.700, 112.800], ["M9", 155.300, 112.800],
  ["M9", 209.300, 26.400], ["M9", 209.300, 32.400], ["M9", 209.300, 38.400], ["M9", 203.900, 26.400], ["M9", 203.900, 32.400], ["M9", 203.900, 38.400], ["M9", 198.500, 26.400], ["M9", 198.500, 32.400], ["M9", 198.500, 38.400],
  ["M9", 209.300, 69.600], ["M9", 209.300, 75.600], ["M9", 209.300, 81.600], ["M9", 203.900, 69.600], ["M9", 203.900, 75.600], ["M9", 203.900, 81.600], ["M9", 198.500, 69.600], ["M9", 198.500, 75.600], ["M9", 198.500, 81.600],
  ["M9", 209.300, 112.800], ["M9", 203.900, 112.800], ["M9", 198.500, 112.800],
  ["M9", 252.500, 26.400], ["M9", 252.500, 32.400], ["M9", 252.500, 38.400], ["M9", 247.100, 26.400], ["M9", 247.100, 32.400], ["M9", 247.100, 38.400], ["M9", 241.700, 26.400], ["M9", 241.700, 32.400], ["M9", 241.700, 38.400],
  ["M9", 252.500, 69.600], ["M9", 252.500, 75.600], ["M9", 252.500, 81.600], ["M9", 247.100, 69.600], ["M9", 247.100, 75.600], ["M9", 247.100, 81.600], ["M9", 241.700, 69.600], ["M9", 241.700, 75.600], ["M9", 241.700, 81.600],
  ["M9", 252.500, 112.800], ["M9", 247.100, 112.800], ["M9", 241.700, 112.800],
]
