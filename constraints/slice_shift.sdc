# Slice constraints, scan shift mode

# Clock
# The top's clock muxes put scan_clk on both clock pins, so one clock is
# defined on both.
create_clock -name scan_clk -period 5000 [get_ports {ev_clk prof_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Both test controls are static and high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Ports
# The chains reach the top's scan ports across the top, which is given
# half of the period each way. The other data ports are timed the same way,
# since every flop still captures while the chains shift.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rec_ready smp_ready scan_in[*]}]
set data_outputs [get_ports {rec_valid rec_data[*] smp_valid smp_data[*] cfg_ack cfg_rdata[*] cfg_err irq scan_out[*]}]
set_input_delay {*}$scan_clock -max 2500 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs

# Event edge
# Here the mean arrival counts the prof_clk tree's flops too, which see
# scan_clk about 7 ps before the capture flops, so the event inputs get
# the earliest change 20 ps after the mean. The top's quadrant inputs
# reach these pins through its port buffers and the hold cells that its
# own budget needs, and the top's sign-off times them into this slice's
# hold arcs.
set event_inputs [get_ports {events[*] ctx[*] issue_valid issue_tag[*] return_valid return_tag[*]}]
set_input_delay {*}$scan_clock -max 2500 $event_inputs
set_input_delay {*}$scan_clock -min 20 $event_inputs
set_output_delay {*}$scan_clock -max 2500 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# Resets
# Both resets are asserted asynchronously and released through their
# synchronizers, so only the wire from the pin to each synchronizer is
# bounded, and hold is not checked since no clock edge relates to a reset
# change. The zero input delay only gives the timer a start for the bound.
set reset_ports [get_ports {ev_rst_n prof_rst_n}]
set_input_delay 0 -clock scan_clk $reset_ports
set_max_delay 400 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Epoch
# The epoch is asynchronous to the slice in every mode, so it keeps the
# bound of the functional mode and no hold check.
set_input_delay 0 -clock scan_clk [get_ports {epoch[*]}]
set_max_delay 200 -ignore_clock_latency -from [get_ports {epoch[*]}]
set_false_path -hold -from [get_ports {epoch[*]}]

