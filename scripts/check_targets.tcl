source flow/settings.tcl

# TARGETS
set limits_file signoff/csch.limits.toml
set cell_estimate 45000
set slvt_limit 0.25
set start_target 0.52
set start_tolerance 0.005
set skew_limit 60.0                     ;# ps, 5% of the 1,205 ps core period
set insertion_limit 400.0               ;# ps, slow corner
set top_signal_layer M7

# DATABASE
set odb [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "[file rootname $odb].spef"}]
# The ECO revision keeps the base revision's floorplan, and its build folder has none of its own.
set floorplan_odb [expr {[info exists ::env(START_FLOORPLAN_ODB)] ? $::env(START_FLOORPLAN_ODB) : [file join [file dirname $odb] 2_floorplan.odb]}]
set misses 0

proc report {ok message} {
  global misses
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "MISS  $message"
    incr misses
  }
}

proc verdict {} {
  global misses
  if {$misses > 0} {
    puts "TARGETS CHECK FAIL: $misses misses"
    exit 1
  }
  puts "TARGETS CHECK PASS"
}

if {![file exists $odb]} {
  report 0 "no database at $odb"
  verdict
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "database $odb"

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The first few offenders, for the report line
proc detail {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "[expr {[llength $items] - 5}] more"
  }
  return ": [join $shown ", "]"
}

proc area_um2 {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Cells and macros over the outline less the keep-out
proc utilisation {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
    }
  }
  set die [$block getDieArea]
  set keepout_area 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set keepout_area [area_um2 $box]
    }
  }
  set free [expr {[area_um2 $die] - $keepout_area}]
  return [list [expr {$cell_area / $free}] $cell_area $free $keepout_area]
}

# CELL COUNT
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  lappend cells $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set cell_count [llength $cells]
report [expr {$unplaced == 0}] "every one of $cell_count cells is placed ($unplaced unplaced)"

set channel [open $limits_file]
set limits [read $channel]
close $channel
if {[regexp -line {^cells\s*=\s*([0-9_]+)} $limits -> ceiling]} {
  set ceiling [string map {_ ""} $ceiling]
  set deviation [expr {100.0 * ($cell_count - $cell_estimate) / $cell_estimate}]
  report [expr {$cell_count <= $ceiling}] [format "%d cells, %+.1f%% against the estimate of %d, ceiling %d" \
    $cell_count $deviation $cell_estimate $ceiling]
} else {
  report 0 "$limits_file gives no cell ceiling"
}

# THRESHOLD VOLTAGE
set slvt_count 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 1.0}]
report [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] [format "SLVT %.1f%% of cells (%d), limit %.0f%%" \
  [expr {100 * $slvt_share}] $slvt_count [expr {100 * $slvt_limit}]]

# UTILISATION
if {[file exists $floorplan_odb]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  lassign [utilisation [[$floorplan_db getChip] getBlock]] start area free keepout
  report [expr {abs($start - $start_target) <= $start_tolerance}] \
    [format "starting utilisation %.1f%% (%.0f um2 of cells and macros in %.0f um2, keep-out %.0f um2), target %.1f%% within %.1f points" \
      [expr {100 * $start}] $area $free $keepout [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
  odb::dbDatabase_destroy $floorplan_db
} else {
  report 0 "no floorplan database at $floorplan_odb for the starting utilisation"
}
lassign [utilisation $block] final area free keepout
puts [format "      final utilisation %.1f%% (%.0f um2 in %.0f um2)" [expr {100 * $final}] $area $free]

# ROUTING LAYERS
# Every wire and via of a net that is not a supply is read back from the database. A database
# without a routed signal wire fails, because its layers can not be judged.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set routed 0
set above {}
set upper_shapes {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set highest 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        lappend upper_shapes "[$net getName] ([$layer getName])"
      }
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
      set highest [$layer getRoutingLevel]
    }
  }
  if {$highest > $top_level} {
    lappend above "[$net getName] (M$highest)"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend shapes [[$box getTechVia] getTopLayer]
      } else {
        lappend shapes [$box getTechLayer]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [$box getTechLayer]
      }
    }
  }
  foreach layer $shapes {
    if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
      lappend upper_shapes "[$net getName] ([$layer getName])"
    }
  }
}
set upper_shapes [lsort -unique $upper_shapes]

if {$routed == 0} {
  report 0 "no routed signal or clock wire in the database, so the routing layers are not judged"
} else {
  report [expr {[llength $above] == 0}] "no signal or clock wire or via above $top_signal_layer in $routed routed nets[detail $above]"
  report [expr {[llength $upper_shapes] == 0}] "no signal wire, special wire or port pin on M8 or M9[detail $upper_shapes]"
}

# CLOCK TREE
# A clock port that still drives register, clock gate or macro pins has no tree in front of them.
set clocks {}
foreach clock {clk_core clk_csr} {
  set direct 0
  set bterm [$block findBTerm $clock]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
  }
  if {$bterm eq "NULL" || $direct > 0} {
    report 0 "$clock has no clock tree: its port drives $direct register, clock gate or macro pins"
  } else {
    lappend clocks $clock
  }
}

if {[llength $clocks] == 0} {
  verdict
}

# CLOCK LATENCY
read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  report 0 "no SPEF at $spef: the clock figures below use placement estimates"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# REGISTERS
# Macros and clock gates are sinks of the tree, but not registers here.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $macro_masters && ![string match ICG* $master]} {
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
}

# REGISTERS ON PORT PATHS
set port_inputs [get_ports {req_valid req_data[*] grant_ready rxbuf_depth[*] csr_req csr_we csr_addr[*] csr_wdata[*]}]
set port_outputs [get_ports {req_ready grant_valid grant_data[*] csr_ack csr_rdata[*]}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}

# LATENCY BY REGISTER
# The path iterator gives the arrival at one pin for each corner, and its tag names the corner
# and the clock. It does not start the arrival search, so worst_slack runs first. Latency is the
# late arrival of the rising edge, with the derate of the constraints, in ps.
worst_slack -max
set latency {}
dict for {name pin} $register_pins {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {![dict exists $latency $corner $clock $name] || $time > [dict get $latency $corner $clock $name]} {
        dict set latency $corner $clock $name $time
      }
    }
  }
  $paths finish
}

# INSERTION AND SKEW
foreach corner {slow fast} {
  foreach clock $clocks {
    if {![dict exists $latency $corner $clock]} {
      report 0 "$clock $corner: no register clock pin has a propagated arrival"
      continue
    }
    set times [dict values [dict get $latency $corner $clock]]
    set port_times {}
    dict for {name time} [dict get $latency $corner $clock] {
      if {[dict exists $port_registers $name]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
    set insertion [format "%s %s: insertion mean %.1f ps, max %.1f ps over %d registers" \
      $clock $corner $mean $latest [llength $times]]
    if {$corner eq "slow"} {
      report [expr {$latest <= $insertion_limit}] "$insertion, limit [format %.0f $insertion_limit] ps"
    } else {
      puts "      $insertion"
    }
    report [expr {$skew <= $skew_limit}] [format "%s %s: skew %.1f ps, limit %.0f ps" $clock $corner $skew $skew_limit]
    if {[llength $port_times]} {
      set port_skew [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
      report [expr {$port_skew <= $skew_limit}] [format "%s %s: skew %.1f ps over %d port registers, limit %.0f ps" \
        $clock $corner $port_skew [llength $port_times] $skew_limit]
    } else {
      report 0 "$clock $corner: no register found on a port path"
    }
  }
}

# VERDICT
verdict
