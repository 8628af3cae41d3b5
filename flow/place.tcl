source flow/settings.tcl

read_db $build_dir/3_pdn.odb
read_libraries
set_thread_count $threads
set block [ord::get_db_block]

read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The buffers that synthesis left are taken out first. Timing-driven placement rebuffers every net
# on its own, and on synthesis buffer trees that took ten times as long.
remove_buffers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location, so this waits for the global placement.
if {[file exists flow/scan/stitch.tcl]} {
  source flow/scan/stitch.tcl
}

# CONSTRAINT CHECK
# Stitching drives the scan outputs, so endpoints are counted after it.
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic in the functional mode"
}
write_db $build_dir/4_1_global.odb

# REPAIR
# The flow leaves the test inputs free, so that repair buffers the scan enable tree and later
# stages time the shift paths too. The signoff modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# Timing is reported in the functional mode again.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
source flow/picture.tcl
write_picture $build_dir/4_place.png "csch after placement"
set report $build_dir/4_place.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $build_dir/4_place.summary w]
puts $summary [format "wns_ps           %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps           %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells            %d" $cell_count]
puts $summary [format "slvt_pct         %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "cell_area_um2    %.0f" $cell_area]
puts $summary [format "utilisation_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

write_db $build_dir/4_place.odb
