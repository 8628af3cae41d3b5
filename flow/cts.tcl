source flow/settings.tcl
source flow/summary.tcl

read_db $build_dir/4_place.odb
read_corner_libraries
set_thread_count $threads
set block [ord::get_db_block]

read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is
# estimated as M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts the macros on a tree of their own, clocked well before the registers that
# talk to them. Their clock pins are taken off the root here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the root: [expr {[llength $macro_clock_pins] / 2}]"

# CLOCK TREE
# No dummy loads. With two corners loaded the builder finds no master for its dummy inverter (CTS-0118).
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
write_db $build_dir/5_1_tree.odb

# Each macro clock pin joins the net that feeds the nearest leaf buffer of the tree under its own
# root, above any clock gate. Leaf nets are those that drive register or clock-gate clock pins,
# reached from the root through buffers only (the tree's own and its delay buffers). The macros
# then clock one buffer ahead of the registers beside them, which covers their 50 ps hold time
# and favours their read paths, the longest in the block.
proc ungated_leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[$master isSequential] || [string match ICG* $name]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves $net $driver
      }
    }
  }
  return $leaves
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getAvgXY] ne "0"} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  return [list [$box xMin] [$box yMin]]
}

foreach {iterm root_name} $macro_clock_pins {
  set root [$block findNet $root_name]
  lassign [iterm_location $iterm] x y
  set best ""
  set best_distance 0
  foreach {net driver} [ungated_leaf_nets $root] {
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name found for [[$iterm getInst] getName]"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $feed
  puts [format "%s/%s on %s, which feeds %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1

# SETUP REPAIR
# The test inputs stay held for setup, because a free scan enable adds shift paths at the core
# period that no mode has.
set_placement_padding -global -left 0 -right 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# HOLD REPAIR
# Hold is repaired at both corners with the test inputs free, so that the shift paths get their
# buffers too. Delay cells are allowed here only.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report $build_dir/5_cts.rpt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/picture.tcl
write_picture $build_dir/5_cts.png "csch after clock tree"
write_stage_summary $build_dir/5_cts.summary

write_db $build_dir/5_cts.odb
