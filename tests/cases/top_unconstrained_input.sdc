# Top functional constraints with one input left without a delay

source constraints/pmu_func.sdc

# Drop the delays of trace_ready
unset_input_delay -clock prof_clk [get_ports trace_ready]
