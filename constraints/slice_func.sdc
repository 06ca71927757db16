# Slice constraints, functional mode

# Clocks
create_clock -name prof_clk -period 1000 [get_ports prof_clk]
create_clock -name ev_clk -period 909 [get_ports ev_clk]
set_clock_uncertainty -setup 30 [get_clocks prof_clk]
set_clock_uncertainty -setup 27.3 [get_clocks ev_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Both test controls are static and low in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Event edge, ev_clk
# The quadrant's outputs arrive at the top's pins 50% of the period after
# the edge, which leaves 909 - 454.5 - 27.3 = 427 ps to the capture flops.
# The top takes 276 ps of it for its port buffer, the 5 um port strip and
# the trunk offset between its clock and the slice's. The slice keeps 151 ps
# for its input wire and the capture flop's setup, so the quadrant's data
# is seen at the slice pin 909 - 27.3 - 151 = 730 ps after the edge.
set event_inputs [get_ports {events[*] ctx[*] issue_valid issue_tag[*] return_valid return_tag[*]}]
set event_clock [at_mean_arrival ev_clk]
set_input_delay {*}$event_clock -max 730 $event_inputs
set_input_delay {*}$event_clock -min 0 $event_inputs

# Inner edge, prof_clk
# Both ends are registered. Of the 970 ps left after uncertainty, the top
# gets 600 ps for its clock-to-output and up to 200 um of buffered wire over
# the bands, and the slice 370 ps for its own wire, gate and setup. Outputs
# are split the same way in the other direction.
set feed_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rec_ready smp_ready}]
set feed_outputs [get_ports {rec_valid rec_data[*] smp_valid smp_data[*] cfg_ack cfg_rdata[*] cfg_err irq}]
set feed_clock [at_mean_arrival prof_clk]
set_input_delay {*}$feed_clock -max 600 $feed_inputs
set_input_delay {*}$feed_clock -min 0 $feed_inputs
set_output_delay {*}$feed_clock -max 600 $feed_outputs
set_output_delay {*}$feed_clock -min 0 $feed_outputs

# Scan ports
# Chains 0 to 2 run through the ev_clk flops and chain 3 through the
# prof_clk flops. scan_en is low, so the chains carry no function here, but
# their ports are timed as ordinary inner-edge ports of their clock.
set ev_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set ev_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$event_clock -max 600 $ev_scan_ports
set_input_delay {*}$event_clock -min 0 $ev_scan_ports
set_output_delay {*}$event_clock -max 600 $ev_scan_outputs
set_output_delay {*}$event_clock -min 0 $ev_scan_outputs
set_input_delay {*}$feed_clock -max 600 [get_ports {scan_in[3]}]
set_input_delay {*}$feed_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$feed_clock -max 600 [get_ports {scan_out[3]}]
set_output_delay {*}$feed_clock -min 0 [get_ports {scan_out[3]}]

# Resets
# Both resets are asserted asynchronously and released through their
# synchronizers, so only the wire from the pin to each synchronizer is
# bounded, and hold is not checked since no clock edge relates to a reset
# change. The zero input delay only gives the timer a start for the bound.
set_input_delay 0 -clock ev_clk [get_ports ev_rst_n]
set_input_delay 0 -clock prof_clk [get_ports prof_rst_n]
set reset_ports [get_ports {ev_rst_n prof_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Epoch
# The epoch is a Gray-coded bus from the top's prof_clk register, sampled
# straight from the pins by a two-stage ev_clk synchronizer. The bound keeps
# the bits within 200 ps of each other and adds at most that to the capture
# latency, which counts from the change at the pin. Hold is not checked
# across the asynchronous clocks.
set_input_delay 0 -clock prof_clk [get_ports {epoch[*]}]
set_max_delay 200 -ignore_clock_latency -from [get_ports {epoch[*]}]
set_false_path -hold -from [get_ports {epoch[*]}]

# Synchronized crossings
# Every first synchronizer stage takes a Gray bus, a handshake or
# the flag OR from the other clock. The bound keeps the bits of each Gray
# bus within half a period of each other.
set synchronizer_inputs [get_pins -hierarchical {*_sync.stage1*_reg/D}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks prof_clk] -to $synchronizer_inputs
set_max_delay 500 -ignore_clock_latency -from [get_clocks ev_clk] -to $synchronizer_inputs

# Qualified crossings
# The shadows, the sample FIFO words, the held request and the read data
# stay unchanged until a synchronized qualifier lets the far side take them,
# at least two receiving edges later. The bound is under one period of
# either clock.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks prof_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks prof_clk] -to [get_clocks ev_clk]

# Hold across the clocks
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks prof_clk]
set_false_path -hold -from [get_clocks prof_clk] -to [get_clocks ev_clk]
