# Placement and routing of the functional ECO
source flow/top/eco_procs.tcl
source flow/top/corners.tcl
global_route -start_incremental

# Clear the fill and place the patch in the free sites
remove_fillers
set patch [lock_start_cells]
detailed_placement
unlock_start_cells
check_placement -verbose
puts "eco: [llength $patch] cells placed"

# Route the patch and every rewired net
# The global router sees the routed wires as full tracks and can report
# congestion for a handful of new nets, which the detailed router then
# resolves; its own violations decide.
set handle [open $out_dir/rewired_nets.txt]
set rewired [split [string trim [read $handle]] "\n"]
close $handle
set nets [free_nets $patch $rewired]
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt
guide_local_nets $nets ${report_prefix}.guide
route_in_detail
write_db $prefix.odb
