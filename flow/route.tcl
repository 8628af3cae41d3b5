source flow/settings.tcl
source flow/summary.tcl

read_db $build_dir/6_1_grt.odb
read_corner_libraries
set_thread_count $threads
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# DETAILED ROUTE
# The seed is fixed, so that a run at the same thread count repeats exactly.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/6_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -or_seed 42 \
  -verbose 1

# The routed database is kept before fill, since the route is the long step.
write_db $build_dir/6_2_1_droute.odb

# FILL
# Filler cells carry only the rails, so they can go in after routing without new spacing faults.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

if {![design_is_routed]} {
  error "design has unrouted nets"
}

# REPORTS
estimate_parasitics -global_routing
write_stage_summary $build_dir/6_2_route.summary

write_db $build_dir/6_2_route.odb
