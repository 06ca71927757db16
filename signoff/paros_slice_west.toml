include = "signoff/paros_slice_west.limits.toml"
design = "designs/paros_slice_west.json"

[files]
synth = "build/paros_slice_west/1_synth.v"
odb = "build/paros_slice_west/6_final.odb"
gds = "build/paros_slice_west/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Port budgets
# Event-edge inputs in the mode shift
# The earliest change comes 20 ps after the mean scan_clk arrival, since
# that mean counts the prof_clk tree's flops, which see the edge about 7 ps
# before the capture flops. The top's quadrant paths reach these pins
# through its port buffers and hold cells, and the top's own sign-off
# times them into this slice's hold arcs. These entries come first so
# that they bind ahead of the general ones below.
[[timing.port]]
name = "events*"
modes = ["shift"]
input_ns = [0.02, 2.5]

[[timing.port]]
name = "ctx*"
modes = ["shift"]
input_ns = [0.02, 2.5]

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.02, 2.5]

[[timing.port]]
name = "return_*"
modes = ["shift"]
input_ns = [0.02, 2.5]

# Inner-edge ports are registered on both sides and get 600 ps of the
# prof_clk period outside. The event-edge inputs arrive 730 ps after the
# quadrant's edge, which leaves the slice 151 ps to its capture flops.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "events*"
modes = ["func"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = "ctx*"
modes = ["func"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = "return_*"
modes = ["func"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Structure
[[allow]]
what = "constant_output"
names = ["rec_data[53]", "rec_data[54]"]
reason = "the slice number field of a record is sent as 0 and filled in by the top's merge"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["epoch"]
reason = "Gray-coded epoch from the top's prof_clk register, sampled straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_feed.tick_gray*"]
reason = "Gray-coded prof_clk tick into the sampler"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_sample_fifo.write_gray*", "u_slice.u_sample_fifo.read_gray*"]
reason = "Gray-coded pointers of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_snapshot.capture_count*"]
reason = "Gray-coded count of captures that tells the feed that the shadows hold a new epoch"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_feed.request_reg", "u_slice.u_registers.acknowledge_reg"]
reason = "four-phase handshake of the configuration port"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_capture.overflow_any*"]
reason = "registered OR of the overflow flags, the one source of the interrupt"

[[crossing]]
scheme = "qualified"
from = ["u_slice.g_counter*.u_counter.shadow*", "u_slice.u_snapshot.last_epoch*"]
reason = "shadows and their epoch hold still from a capture until the next one; the feed reads them after the synchronized capture count changes, holds a drain's first record three cycles and sends no record in a cycle in which that count changes, so a capture that changed the epoch or a shadow while the feed took it restarts the drain first, also when the synchronizer's first stage resolves late"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_sample_fifo.memory*"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_feed.request_write*", "u_slice.u_feed.request_address*", "u_slice.u_feed.request_data*"]
reason = "request fields held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_registers.acknowledge_data*"]
reason = "read data held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["ev_rst_n", "prof_rst_n"]
reason = "asynchronous resets, each synchronized into both clock domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizers' for its scan twin and stitches the chains after global placement"
