# Top functional constraints with one name that matches nothing

source constraints/pmu_func.sdc

# Name a port that the top does not have
set_false_path -hold -from [get_ports {trace_stall}]
