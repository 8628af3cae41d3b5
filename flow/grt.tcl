source flow/settings.tcl
source flow/summary.tcl

read_db $build_dir/5_cts.odb
read_corner_libraries
set_thread_count $threads
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL ROUTE
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. It is read on the routed estimate, as sign-off reads it on extracted wires.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED WIRES
# Repaired cells are legalised and their nets routed again incrementally after each step.
# Extracted wires come out slower than the global-route estimate, most of all on the nets with
# many loads, so slew and load are repaired with a margin, and the nets with the most loads are split.
# As at placement, the test inputs are free while slew and load are repaired: the repair passes
# over a net that case analysis holds constant, so with them held it never buffers the scan-enable
# tree.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin_before_route -cap_margin 10

# The fanout split drives each part with the smallest buffer and does not check its slew. On
# signoff_4's clock-tree database it left 324 pins at up to 512 ps, which a second pass cleared.
repair_design -slew_margin $slew_margin_before_route -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_before_route -repair_tns 100 -verbose

# Hold is repaired with the test inputs free, as after the clock tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use $hold_cells

# INPUT PORT HOLD MARGIN
# Input ports keep input_hold_margin more during this repair, as a negative minimum input delay
# against the reference register that the SDC picks, and it is set back to the SDC's 0 after it.
# An input path is a port buffer and one wire, which the estimate makes longer than the router
# does, so these paths lose more hold on extracted wires than hold_margin_before_route allows for.
# scan_en and scan_mode are left out, since every sign-off mode holds them constant.
set input_hold_margin 10
set input_ports [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en scan_mode}} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min]
  if {[llength $paths]} {
    dict lappend input_ports [get_name [get_property [lindex $paths 0] startpoint_clock]] $port
  }
}
set references [dict create]
dict for {clock ports} $input_ports {
  dict set references $clock [at_mean_arrival $clock]
  set_input_delay {*}[dict get $references $clock] -min -$input_hold_margin $ports
}

# In signoff_4 the 5,462 hold buffers and their legalisation took setup from +20.1 ps to +1.4 ps
# on the estimate, and the extracted wires then gave -9.5 ps, so the hold repair keeps the flow's
# setup margin.
repair_timing -hold -hold_margin $hold_margin_before_route -setup_margin $setup_margin -verbose
dict for {clock ports} $input_ports {
  set_input_delay {*}[dict get $references $clock] -min 0 $ports
}
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {scan_en scan_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_1_grt_congestion_repaired.rpt

# SLEW ON THE REPAIRED ROUTES
# The nets that the repairs above make carry the placement estimate until their incremental route,
# and that route can put them far from it. Slew and load are repaired again on the routed estimate,
# with the test inputs free, until a pass changes nothing, at most three times. In release_3 the
# repair above ran with the test inputs held, and the scan-enable nets that the clock-tree stage
# stretches to the gates' clones down a bank's column came out at 388 ps here and 373 ps on the
# extracted wires, against the 320 ps limit. On that database a pass with them free inserted 35
# buffers on 28 nets and left no pin over the limit after the incremental route.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set before [cell_masters]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin_before_route -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[cell_masters] eq $before} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
if {$pass > 3} {
  puts "slew repair still changed cells in its third pass on the routed estimate"
}
check_placement -verbose
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing. It stays to show that.
check_antennas

# REPORTS
estimate_parasitics -global_routing
set report $build_dir/6_1_grt.rpt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_stage_summary $build_dir/6_1_grt.summary

write_db $build_dir/6_1_grt.odb
