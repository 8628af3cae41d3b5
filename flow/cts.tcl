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

# CLOCK GATE CLONES
# The builder gives a gate over many registers a subtree of three buffer levels, and the rest of
# the tree then waits for it. Each large or wide gate is split into clones of at most
# clock_gate_fanout registers, grouped by halving the registers along the longer side of their
# spread, and each clone is placed at its group's centre. The clones share the gate's clock,
# enable and test enable, so every register sees the same gated clock.
# A group is split again while it is larger than the limit or its registers spread over more than
# clock_gate_spread (half the perimeter of their box): in release_3 one gate drove 15 result-stage
# registers over a 70 by 57 um box, and their clock pins saw 108 ps of slew at TT against 60 ps.
proc register_spread {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc register_halves {pins limit} {
  global clock_gate_spread
  lassign [register_spread $pins] spread_x spread_y
  if {[llength $pins] <= 1 || ([llength $pins] <= $limit
      && $spread_x + $spread_y <= [ord::microns_to_dbu $clock_gate_spread])} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $pins]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [register_halves [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [register_halves [lrange $sorted $half end] $limit]]
}

set gate_clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $iterm $x $y]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set groups [register_halves $pins $clock_gate_fanout]
  if {[llength $groups] == 1} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    foreach terminal {CLK ENA SE} {
      [$clone findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr gate_clones
    incr index
  }
}
puts "clock gates split: $cloned_gates, clones added: $gate_clones"

# CLOCK TREE
# No dummy loads. With two corners loaded the builder finds no master for its dummy inverter (CTS-0118).
# Without insertion delays the builder adds no delay buffers for the gates' subtrees, which it
# overestimates. The balancing below works from the real arrivals instead.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets
write_db $build_dir/5_1_tree.odb

# GATED SUBTREES
# Below each gate the builder still puts a root buffer and a level of leaf buffers, two stages
# for at most clock_gate_fanout registers. Those buffers are removed, the registers hang on the
# gate itself and the gate is sized for its load. The gate's net loses the tree's double-spacing
# rule, which the builder gives its upper nets only. Left on (release_2), the rule reached 7,048
# register pins in the bank channels, and the router's first iteration left 22,346 markers, most
# of them end-of-line and spacing faults on M2 and M3.
set collapsed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set frontier [list $gated_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {![llength $buffers] || [llength $sinks] > $clock_gate_fanout} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  $gated_net setNonDefaultRule NULL
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set size [expr {[llength $sinks] > 16 ? 5 : [llength $sinks] > 8 ? 4 : [llength $sinks] > 4 ? 3 : 2}]
  $gate swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_R]
  incr collapsed
}
puts "gated subtrees taken onto their gates: $collapsed"

# ROOT BUFFER
# The port's driver would otherwise carry the wire to the tree's root and to the ungated branch,
# about 20 fF with a slow edge at SS. A buffer beside the pin takes every load of the port net.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set root_inst [odb::dbInst_create $block $root_master clkbuf_port_clk_core]
set root_net [odb::dbNet_create $block clk_core_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_inst findITerm A] connect $port_net
[$root_inst findITerm Y] connect $root_net
$root_inst setLocation [expr {[$port_box xMin] - [$root_master getWidth] / 2}] [[$block getCoreArea] yMin]
$root_inst setPlacementStatus PLACED

# LEAF BUFFERS
# Leaf nets are those that drive register or clock-gate clock pins, reached from the root through
# buffers only (the tree's own and its delay buffers).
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

# A clock gate's clock pin loads 2.1 fF, over four times a register's, and the builder fills a
# leaf with up to 20 sinks of either kind. In release_7 the latest register below each of the 17
# leaves over 8 gates clocked 25 ps after the median on average, against 6 ps below the other
# leaves, and the balancing below can not pull such a leaf in. A leaf buffer over more than
# leaf_gate_limit gates is swapped for the largest clock buffer.
set leaf_gate_limit 8
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set upsized_leaves 0
set leaf_drivers {}
foreach {net driver} [ungated_leaf_nets $root_net] {
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  if {$gates > $leaf_gate_limit && [string match BUF* [$master getName]] && $master ne $leaf_master} {
    $leaf swapMaster $leaf_master
    incr upsized_leaves
  }

  set upper [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$upper ne "NULL" && [$upper getInst] ne $root_inst && [$upper getInst] ni $leaf_drivers} {
    lappend leaf_drivers [$upper getInst]
  }
}
puts "leaf buffers upsized: $upsized_leaves"

# The builder's branch points over the bank row fall on the macros, and its legaliser moves those
# buffers to a macro edge, far from the leaves in the channels. In release_7 the driver of the
# leaves of banks 0 and 1 stood at the north-east corner of bank 2, up to 116 um from them, and
# the latest leaf clocked 155 ps after it with a 200 ps edge at SS. Each buffer that drives leaf
# buffers is therefore moved onto the load from which its farthest load is nearest, and the long
# wire moves to the lightly loaded net above it.
set moved_drivers 0
foreach buffer $leaf_drivers {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getLocation]
    }
  }
  set best [$buffer getLocation]
  set best_reach ""
  foreach site [concat [list $best] $loads] {
    set reach 0
    foreach load $loads {
      set reach [expr {max($reach, abs([lindex $load 0] - [lindex $site 0]) + abs([lindex $load 1] - [lindex $site 1]))}]
    }
    if {$best_reach eq "" || $reach < $best_reach} {
      set best $site
      set best_reach $reach
    }
  }
  if {$best ne [$buffer getLocation]} {
    $buffer setLocation {*}$best
    incr moved_drivers
  }
}
puts "leaf drivers moved: $moved_drivers of [llength $leaf_drivers]"

# Each macro gets a clock buffer of its own beside its clock pins. The buffer hangs on the net two
# levels above the nearest leaf buffer of the tree under the macro's root, above any clock gate,
# so the macro clocks one buffer ahead of the registers beside it. That covers the 50 ps hold
# time of its inputs and favours its read paths, the longest in the block. A macro clock pin
# loads 25 fF, so hung on the tree directly it slowed the branch below it by over 100 ps.
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getAvgXY] ne "0"} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  return [list [$box xMin] [$box yMin]]
}

proc buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set macro_pins [dict create]
foreach {iterm root_name} $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm $root_name
}
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
dict for {macro pins} $macro_pins {
  lassign $pins iterm root_name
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
    error "no leaf net of $root_name found for [$macro getName]"
  }
  set feed [buffer_input [buffer_input $best]]

  set name "clkbuf_macro_[string map {\\ {} [ _ ] _ . _} [$macro getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set clock_net [odb::dbNet_create $block "${name}_clk"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach {pin root_name} $pins {
    $pin connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s through %s, %.1f um from the leaf buffer of %s" [$macro getName] \
    [$feed getName] $name [ord::dbu_to_microns $best_distance] [$best getName]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1

# GATE BALANCING
# Each gate, and each net that clocks registers without a gate, is brought towards the median
# register arrival of its clock, in three rounds on fresh arrivals. An early gate gets delay
# buffers in front of it. A late gate is moved by its leaf buffer, which is hung higher up its
# branch, so that no upper net collects the clock pins of many gates. Registers without a gate
# come one gate delay early and are moved behind delay buffers.
proc clock_arrival {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_clock {iterm} {
  return [get_property [lindex [get_property [sta_pin $iterm] clocks] 0] name]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock gate above a register clock pin, through buffers only
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Buffers left with no load are removed, from the given net upwards.
proc remove_dead_buffers {net} {
  while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![is_buffer $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set balance_tolerance 12.0
set balance_buffer_delay 22.0
set balance_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set balance_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  worst_slack -max

  # Register arrivals by clock and by gate
  set arrivals [dict create]
  set gate_times [dict create]
  set ungated_times [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set time [clock_arrival $pin]
    if {$time eq ""} {
      continue
    }
    dict lappend arrivals [pin_clock $iterm] $time
    set gate [gate_above $iterm]
    if {$gate ne ""} {
      dict lappend gate_times $gate $time
    } else {
      dict lappend ungated_times [$iterm getNet] $iterm $time
    }
  }

  # Early gates, and the leaf buffers above late ones
  set plan {}
  set late_leaves [dict create]
  dict for {gate times} $gate_times {
    set clock_pin [$gate findITerm CLK]
    set target [median [dict get $arrivals [pin_clock $clock_pin]]]
    set delta [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {abs($delta) < $balance_tolerance} {
      continue
    }
    if {$delta > 0} {
      lappend plan $gate delay [expr {max(1, round($delta / $balance_buffer_delay))}]
      continue
    }
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[is_buffer $leaf]} {
      dict lappend late_leaves $leaf $delta
    }
  }

  # Early registers without a gate, by net
  dict for {net pins} $ungated_times {
    set times [lmap {iterm time} $pins {set time}]
    set target [median [dict get $arrivals [pin_clock [lindex $pins 0]]]]
    set delta [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$delta > $balance_tolerance} {
      lappend plan $net delay_net [list [expr {max(1, round($delta / $balance_buffer_delay))}] [lmap {iterm time} $pins {set iterm}]]
    }
  }

  # A leaf buffer moves only when it drives nothing but clock gates and macro clock buffers. It is
  # hung on the net up its branch whose driver arrives closest to the time wanted, within reach.
  dict for {leaf deltas} $late_leaves {
    set movable 1
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $leaf && ![string match ICG* [[$load getMaster] getName]] \
          && ![string match clkbuf_macro_* [$load getName]] && ![string match clkbuf_balance_* [$load getName]]} {
        set movable 0
      }
    }
    if {!$movable} {
      continue
    }
    set delta [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
    set input [$leaf findITerm A]
    set wanted [expr {[clock_arrival [sta_pin $input]] + $delta}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set best ""
    set best_error 0
    set upper [$input getNet]
    while {[$upper getFirstOutput] ne "NULL" && [is_buffer [[$upper getFirstOutput] getInst]]} {
      set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $balance_reach} {
        continue
      }
      set error [expr {abs([clock_arrival [sta_pin $driver]] - $wanted)}]
      if {$best eq "" || $error < $best_error} {
        set best $upper
        set best_error $error
      }
    }
    if {$best ne "" && $best_error < abs($delta)} {
      lappend plan $leaf hang $best
    }
  }

  # Edits, after every arrival of the round is read
  foreach {inst action argument} $plan {
    if {$action eq "delay_net"} {
      lassign $argument count register_pins
      set net $inst
      set xs [lmap iterm $register_pins {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $register_pins {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      for {set i 0} {$i < $count} {incr i} {
        set name "clkbuf_balance_[incr balance_buffers]"
        set buffer [odb::dbInst_create $block $balance_master $name]
        set output [odb::dbNet_create $block "${name}_clk"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
      }
      foreach iterm $register_pins {
        $iterm disconnect
        $iterm connect $net
      }
      continue
    }
    if {$action eq "hang"} {
      set input [$inst findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $argument
      remove_dead_buffers $old_net
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $argument} {incr i} {
      set name "clkbuf_balance_[incr balance_buffers]"
      set buffer [odb::dbInst_create $block $balance_master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
  }
  puts [format "gate balancing round %d: %d of %d gates, leaves and ungated nets moved, clk_core median %.1f ps" \
    $round [expr {[llength $plan] / 3}] [expr {[dict size $gate_times] + [dict size $ungated_times]}] [median [dict get $arrivals clk_core]]]
  if {![llength $plan]} {
    break
  }
}
estimate_parasitics -placement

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
