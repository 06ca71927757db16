# Paros-PMU top, mode func

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name prof_clk -period 1000 [get_ports prof_clk]
set_clock_uncertainty -setup 30 [get_clocks prof_clk]

# Quadrant clocks
foreach q {0 1 2 3} {
  create_clock -name ev_clk$q -period 909 [get_ports ev_clk$q]
}
# 3% of 909 ps is 27.27 ps, rounded up to the specification's 27.3 ps.
set_clock_uncertainty -setup 27.3 [get_clocks ev_clk*]

# AHB clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]

set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls low
# In this mode the clock muxes pass the functional clocks and every scan mux
# passes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the scan inputs low
# Outside the mode shift the tester holds them at 0, and with scan_en at 0
# no scan mux passes them to a register.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Quadrant inputs, half of ev_clk outside
# The top has no register of its own on a quadrant clock: every one sits
# inside a hardened slice, which the top's sign-off reads as a macro. The
# budget therefore counts from the edge at the top's ev_clk pin, which is
# what at_mean_arrival gives here too, and it is written out so that the
# flat timing across the hierarchy, which sees the slices' registers,
# reads the same budget as the top's sign-off. The slices' own budget
# (730 ps after their registers' mean) is held by their own runs.
foreach q {0 1 2 3} {
  set quadrant [get_ports q${q}_*]
  set outside [list -clock ev_clk$q]
  set_input_delay {*}$outside -max 454.5 $quadrant
  set_input_delay {*}$outside -min 0 $quadrant
}

# AHB-Lite, 40% of hclk outside
# ahb_resetn is released on hclk by the fabric, so it is timed with the
# other AHB inputs.
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 800 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 800 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Trace link and interrupt, 35% of prof_clk outside
set outside [at_mean_arrival prof_clk]
set_input_delay {*}$outside -max 350 [get_ports trace_ready]
set_input_delay {*}$outside -min 0 [get_ports trace_ready]
set_output_delay {*}$outside -max 350 [get_ports {trace_valid trace_data[*] irq}]
set_output_delay {*}$outside -min 0 [get_ports {trace_valid trace_data[*] irq}]

# Resets
# prof_rst_n and ev_rst0_n to ev_rst3_n are asserted at any time and reach
# only reset synchronizers, in the top and in the slices. Their wire is bounded
# to one period of the domain, and hold is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports prof_rst_n]
set_false_path -hold -from [get_ports prof_rst_n]
foreach q {0 1 2 3} {
  set_max_delay 909 -ignore_clock_latency -from [get_ports ev_rst${q}_n]
  set_false_path -hold -from [get_ports ev_rst${q}_n]
}

# Crossings between hclk and prof_clk
# The AHB bridge passes a four-phase handshake through two-stage synchronizers
# and holds its address and data until the far side has taken them, and
# ahb_resetn reaches prof_clk only through a reset synchronizer. One period
# of the faster clock bounds the skew between the held bits and the request,
# and hold is left to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks prof_clk]
# No hold check from hclk to prof_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks prof_clk]
# Bound prof_clk to hclk alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks prof_clk] -to [get_clocks hclk]
# No hold check from prof_clk to hclk
set_false_path -hold -from [get_clocks prof_clk] -to [get_clocks hclk]

# AHB reset into prof_clk
# ahb_resetn reaches prof_clk only through its reset synchronizer. It is an
# hclk input whose 800 ps outside count from hclk's arrival at the
# registers, so it is bounded to one hclk period from that edge, which
# leaves the wire to the synchronizer about 800 ps.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ahb_resetn] -to [get_clocks prof_clk]

# Epoch into the slices
# The Gray-coded epoch goes from the top's register straight into each
# slice's ev_clk synchronizer. The top's 600 ps and the slice's own 200 ps
# from its pin keep every bit within one ev_clk period of the change. Hold
# is not checked across the asynchronous clocks.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_slice*/epoch[*]}]
set_false_path -hold -to [get_pins {u_slice*/epoch[*]}]

# Scan outputs
# In the mode func the last flop of each chain drives its scan output, but
# nothing outside reads it. The ports get a delay so that they count as
# constrained, and the chains are timed in the mode shift.
set outside [at_mean_arrival prof_clk]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# Leave the chain outputs untimed in this mode
set_false_path -to [get_ports {scan_out[*]}]
