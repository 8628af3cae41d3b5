source flow/settings.tcl
source flow/summary.tcl

read_db $build_dir/6_1_grt.odb
read_corner_libraries
set_thread_count $threads
set block [ord::get_db_block]

source $platform/setRC.tcl

dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# DETAILED ROUTE
# The seed is fixed, so that a run at the same thread count repeats exactly.
detailed_route \
  -output_drc $build_dir/6_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -or_seed 42 \
  -save_guide_updates \
  -verbose 1

# The routed database is kept before repair and fill, since the route is the long step.
write_db $build_dir/6_2_1_droute.odb

# EXTRACTION
# Extraction rewrites the wires that it measures, so it runs in a session of its own on the
# saved database, and this session only reads the SPEF.
exec env EXTRACT_DB=$build_dir/6_2_1_droute.odb EXTRACT_SPEF=$build_dir/6_2_1_droute.spef \
  openroad -no_init -exit flow/extract.tcl > $build_dir/6_2_1_extract.log 2>@ stderr
read_spef -corner slow $build_dir/6_2_1_droute.spef
read_spef -corner fast $build_dir/6_2_1_droute.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set setup_slack [worst_slack -corner slow -max]
set hold_slack [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
set slew_violations [sta::max_slew_violation_count]
puts [format "extracted before repair: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $setup_slack $hold_slack $slew_violations]

# REPAIR ON EXTRACTED WIRES
# Only when the extracted wires leave a timing violation. Slew is counted but starts no repair,
# because repair_design sizes from its own wire estimate, not from the SPEF. On signoff_3's routed
# database its buffers left all 105 extracted slew violations in place. The repair stays in the
# router's session, where the router's second call keeps the routed nets. It still passes over
# every tile once, which took about 40 minutes in signoff_3, so the margins before routing aim to
# leave nothing to repair.
set repaired_nets 0
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  set nets_before [llength [$block getNets]]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # Nets left without wires are the ones that the router's second call routes.
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "SIGNAL" && $pins > 1 && [$net getWire] eq "NULL"} {
      incr repaired_nets
    }
  }
  puts "repair added [expr {[llength [$block getNets]] - $nets_before}] nets, $repaired_nets signal nets to route again"

  # The router's second call reads the routed clock wires back without their tapers, and then holds
  # every pin via of a clock net to the double spacing of the tree's rule. On a routed database
  # (eco_route_1) that gave 1,208 markers on 441 clock nets that it was not asked to route. The rule
  # is taken off the clock nets first. Their wires keep the spacing that the first call gave them.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  detailed_route \
    -output_drc $build_dir/6_2_route_repair_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed 42 \
    -verbose 1
}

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
# The extracted wires stand unless the repair changed nets, which only the estimate covers.
if {$repaired_nets} {
  estimate_parasitics -global_routing
}
write_stage_summary $build_dir/6_2_route.summary

write_db $build_dir/6_2_route.odb
