# Paros-PMU top-level sign-off
include = "signoff/paros_pmu.limits.toml"
design = "design.json"

# The top's timing and drc take longer than a block's
patience = 2.0

[files]
synth = "build/paros_pmu/1_synth.v"
odb = "build/paros_pmu/6_final.odb"
gds = "build/paros_pmu/6_final.gds"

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
  ["M9", 15.500, 10.800], ["M9", 15.500, 16.800], ["M9", 4.700, 10.800], ["M9", 4.700, 16.800],
  ["M9", 15.500, 48.000], ["M9", 15.500, 54.000], ["M9", 15.500, 60.000], ["M9", 4.700, 48.000], ["M9", 4.700, 54.000], ["M9", 4.700, 60.000],
  ["M9", 15.500, 91.200], ["M9", 15.500, 97.200], ["M9", 15.500, 103.200], ["M9", 4.700, 91.200], ["M9", 4.700, 97.200], ["M9", 4.700, 103.200],
  ["M9", 15.500, 134.400], ["M9", 15.500, 140.400], ["M9", 15.500, 146.400], ["M9", 4.700, 134.400], ["M9", 4.700, 140.400], ["M9", 4.700, 146.400],
  ["M9", 15.500, 177.600], ["M9", 15.500, 183.600], ["M9", 15.500, 189.600], ["M9", 4.700, 177.600], ["M9", 4.700, 183.600], ["M9", 4.700, 189.600],
  ["M9", 15.500, 220.800], ["M9", 15.500, 226.800], ["M9", 15.500, 232.800], ["M9", 4.700, 220.800], ["M9", 4.700, 226.800], ["M9", 4.700, 232.800],
  ["M9", 15.500, 264.000], ["M9", 15.500, 270.000], ["M9", 15.500, 276.000], ["M9", 4.700, 264.000], ["M9", 4.700, 270.000], ["M9", 4.700, 276.000],
  ["M9", 15.500, 307.200], ["M9", 15.500, 313.200], ["M9", 15.500, 319.200], ["M9", 4.700, 307.200], ["M9", 4.700, 313.200], ["M9", 4.700, 319.200],
  ["M9", 58.700, 10.800], ["M9", 58.700, 16.800], ["M9", 47.900, 10.800], ["M9", 47.900, 16.800],
  ["M9", 58.700, 48.000], ["M9", 58.700, 54.000], ["M9", 58.700, 60.000], ["M9", 47.900, 48.000], ["M9", 47.900, 54.000], ["M9", 47.900, 60.000],
  ["M9", 58.700, 91.200], ["M9", 58.700, 97.200], ["M9", 58.700, 103.200], ["M9", 47.900, 91.200], ["M9", 47.900, 97.200], ["M9", 47.900, 103.200],
  ["M9", 58.700, 134.400], ["M9", 58.700, 140.400], ["M9", 58.700, 146.400], ["M9", 47.900, 134.400], ["M9", 47.900, 140.400], ["M9", 47.900, 146.400],
  ["M9", 58.700, 177.600], ["M9", 58.700, 183.600], ["M9", 58.700, 189.600], ["M9", 47.900, 177.600], ["M9", 47.900, 183.600], ["M9", 47.900, 189.600],
  ["M9", 58.700, 220.800], ["M9", 58.700, 226.800], ["M9", 58.700, 232.800], ["M9", 47.900, 220.800], ["M9", 47.900, 226.800], ["M9", 47.900, 232.800],
  ["M9", 58.700, 264.000], ["M9", 58.700, 270.000], ["M9", 58.700, 276.000], ["M9", 47.900, 264.000], ["M9", 47.900, 270.000], ["M9", 47.900, 276.000],
  ["M9", 58.700, 307.200], ["M9", 58.700, 313.200], ["M9", 58.700, 319.200], ["M9", 47.900, 307.200], ["M9", 47.900, 313.200], ["M9", 47.900, 319.200],
  ["M9", 101.900, 10.800], ["M9", 101.900, 16.800], ["M9", 91.100, 10.800], ["M9", 91.100, 16.800],
  ["M9", 101.900, 48.000], ["M9", 101.900, 54.000], ["M9", 101.900, 60.000], ["M9", 91.100, 48.000], ["M9", 91.100, 54.000], ["M9", 91.100, 60.000],
  ["M9", 101.900, 91.200], ["M9", 101.900, 97.200], ["M9", 101.900, 103.200], ["M9", 91.100, 91.200], ["M9", 91.100, 97.200], ["M9", 91.100, 103.200],
  ["M9", 101.900, 134.400], ["M9", 101.900, 140.400], ["M9", 101.900, 146.400], ["M9", 91.100, 134.400], ["M9", 91.100, 140.400], ["M9", 91.100, 146.400],
  ["M9", 101.900, 177.600], ["M9", 101.900, 183.600], ["M9", 101.900, 189.600], ["M9", 91.100, 177.600], ["M9", 91.100, 183.600], ["M9", 91.100, 189.600],
  ["M9", 101.900, 220.800], ["M9", 101.900, 226.800], ["M9", 101.900, 232.800], ["M9", 91.100, 220.800], ["M9", 91.100, 226.800], ["M9", 91.100, 232.800],
  ["M9", 101.900, 264.000], ["M9", 101.900, 270.000], ["M9", 101.900, 276.000], ["M9", 91.100, 264.000], ["M9", 91.100, 270.000], ["M9", 91.100, 276.000],
  ["M9", 101.900, 307.200], ["M9", 101.900, 313.200], ["M9", 91.100, 307.200], ["M9", 91.100, 313.200],
  ["M9", 145.100, 10.800], ["M9", 145.100, 16.800], ["M9", 134.300, 10.800], ["M9", 134.300, 16.800],
  ["M9", 145.100, 48.000], ["M9", 145.100, 54.000], ["M9", 145.100, 60.000], ["M9", 134.300, 48.000], ["M9", 134.300, 54.000], ["M9", 134.300, 60.000],
  ["M9", 145.100, 91.200], ["M9", 145.100, 97.200], ["M9", 145.100, 103.200], ["M9", 134.300, 91.200], ["M9", 134.300, 97.200], ["M9", 134.300, 103.200],
  ["M9", 188.300, 10.800], ["M9", 188.300, 16.800], ["M9", 177.500, 10.800], ["M9", 177.500, 16.800],
  ["M9", 188.300, 48.000], ["M9", 188.300, 54.000], ["M9", 188.300, 60.000], ["M9", 177.500, 48.000], ["M9", 177.500, 54.000], ["M9", 177.500, 60.000],
  ["M9", 188.300, 91.200], ["M9", 188.300, 97.200], ["M9", 188.300, 103.200], ["M9", 177.500, 91.200], ["M9", 177.500, 97.200], ["M9", 177.500, 103.200],
  ["M9", 231.500, 10.800], ["M9", 231.500, 16.800], ["M9", 220.700, 10.800], ["M9", 220.700, 16.800],
  ["M9", 231.500, 48.000], ["M9", 231.500, 54.000], ["M9", 231.500, 60.000], ["M9", 220.700, 48.000], ["M9", 220.700, 54.000], ["M9", 220.700, 60.000],
  ["M9", 231.500, 91.200], ["M9", 231.500, 97.200], ["M9", 231.500, 103.200], ["M9", 220.700, 91.200], ["M9", 220.700, 97.200], ["M9", 220.700, 103.200],
]
sources.VSS = [
  ["M9", 35.100, 26.400], ["M9", 35.100, 32.400], ["M9", 35.100, 38.400],
  ["M9", 35.100, 69.600], ["M9", 35.100, 75.600], ["M9", 35.100, 81.600],
  ["M9", 35.100, 112.800], ["M9", 35.100, 118.800], ["M9", 35.100, 124.800],
  ["M9", 35.100, 156.000], ["M9", 35.100, 162.000], ["M9", 35.100, 168.000],
  ["M9", 35.100, 199.200], ["M9", 35.100, 205.200], ["M9", 35.100, 211.200],
  ["M9", 35.100, 242.400], ["M9", 35.100, 248.400], ["M9", 35.100, 254.400],
  ["M9", 35.100, 285.600], ["M9", 35.100, 291.600], ["M9", 35.100, 297.600],
  ["M9", 78.300, 26.400], ["M9", 78.300, 32.400], ["M9", 78.300, 38.400],
  ["M9", 78.300, 69.600], ["M9", 78.300, 75.600], ["M9", 78.300, 81.600],
  ["M9", 78.300, 112.800], ["M9", 78.300, 118.800], ["M9", 78.300, 124.800],
  ["M9", 78.300, 156.000], ["M9", 78.300, 162.000], ["M9", 78.300, 168.000],
  ["M9", 78.300, 199.200], ["M9", 78.300, 205.200], ["M9", 78.300, 211.200],
  ["M9", 78.300, 242.400], ["M9", 78.300, 248.400], ["M9", 78.300, 254.400],
  ["M9", 78.300, 285.600], ["M9", 78.300, 291.600], ["M9", 78.300, 297.600],
  ["M9", 121.500, 26.400], ["M9", 121.500, 32.400], ["M9", 121.500, 38.400],
  ["M9", 121.500, 69.600], ["M9", 121.500, 75.600], ["M9", 121.500, 81.600],
  ["M9", 121.500, 111.040],
  ["M9", 164.700, 26.400], ["M9", 164.700, 32.400], ["M9", 164.700, 38.400],
  ["M9", 164.700, 69.600], ["M9", 164.700, 75.600], ["M9", 164.700, 81.600],
  ["M9", 164.700, 111.040],
  ["M9", 207.900, 26.400], ["M9", 207.900, 32.400], ["M9", 207.900, 38.400],
  ["M9", 207.900, 69.600], ["M9", 207.900, 75.600], ["M9", 207.900, 81.600],
  ["M9", 207.900, 111.040],
  ["M9", 251.100, 26.400], ["M9", 251.100, 32.400], ["M9", 251.100, 38.400],
  ["M9", 251.100, 69.600], ["M9", 251.100, 75.600], ["M9", 251.100, 81.600],
  ["M9", 251.100, 111.040],
]
