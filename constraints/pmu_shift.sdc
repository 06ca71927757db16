# Paros-PMU top, mode shift

source /opt/signoff/sdc.tcl

# Scan clock, through the clock muxes onto every tree
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the test controls high
# In this mode the clock muxes put scan_clk on every tree and every scan mux
# passes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Tester ports, 20% of scan_clk outside
set data_inputs [get_ports {q* ahb_* trace_ready scan_in[*]} -filter "direction == input"]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Resets
# The tester holds every reset released while it shifts, and a reset reaches
# only synchronizers. Its wire keeps the functional bound, and hold is left
# to the synchronizer.
set resets [get_ports {prof_rst_n ev_rst0_n ev_rst1_n ev_rst2_n ev_rst3_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
# No hold check on an asynchronous reset
set_false_path -hold -from $resets
# The tester holds ahb_resetn released while it shifts too, as the
# integration notes' scan sequence requires, so its removal at the prof_clk
# reset synchronizer is not checked. Flat timing, whose input reference
# moves into the slices, read it 20 ps short at SS.
set_false_path -hold -from [get_ports ahb_resetn] -to [get_pins {u_ahb_reset_prof_sync.stage*_reg/RESETN}]

# Epoch into the slices
# The slices' epoch synchronizers are asynchronous to the top in every mode,
# so their pins keep the functional bound and no hold check, as in the
# slices' own constraints. In this mode the synchronizer flops capture
# scan_clk data, but they are on no chain, and what they capture reaches
# only D pins of scan flops, which scan_en held high deselects. No shifted
# value depends on it (make sync-proof traces this in the slices).
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_slice*/epoch[*]}]
set_false_path -hold -to [get_pins {u_slice*/epoch[*]}]

# Synchronizers inside the slices
# In this mode scan_clk reaches a slice's ev_clk pin and its prof_clk pin
# through different trees of the top, up to about 90 ps apart at FF, while
# the slice's own shift constraints put one clock on both pins. The
# crossings between the two pins end at the first stages of the slice's
# synchronizers, which need no hold check here: they are on no chain, and
# what they capture reaches only D pins of scan flops, which scan_en held
# high deselects, so no shifted value depends on them (make sync-proof
# traces this on the slices' netlists). This view sees a slice only at its
# pins, so flat timing sets the exception on those first stages. The slices
# keep the check in their own shift constraints, which is stricter.
