# DATABASE
set settings [interp create]
$settings eval [list source flow/settings.tcl]
set build_dir [$settings eval {set build_dir}]

if {[ord::get_db_block] eq "NULL"} {
  read_db [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/4_place.odb"}]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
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

proc area_um2 {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Walks back through buffers, inverters and clock gates to an input port.
proc source_port {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$found eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set found [source_port [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set found [source_port [[lindex $inputs 0] getNet]]
    }
  }
  set source_of($net) $found
  return $found
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The first few offenders, for the report line
proc detail {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [lmap item [lrange $items 0 4] {plain $item}]
  if {[llength $items] > 5} {
    lappend shown "[expr {[llength $items] - 5}] more"
  }
  return ": [join $shown ", "]"
}

# ROUTING LAYERS AND START
set top_signal_layer [$tech findLayer M7]
foreach variable {signal_layers clock_layers} {
  set range [$settings eval [list set $variable]]
  set top [$tech findLayer [lindex [split $range -] end]]
  report [expr {$top ne "NULL" && [$top getRoutingLevel] <= [$top_signal_layer getRoutingLevel]}] \
    "$variable $range stays at or below M7"
}
interp delete $settings

set highest {}
foreach script [glob flow/*.tcl flow/*/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  set options {(?:-top_routing_layer|-max_routing_layer|-signal|-clock)\s+(\S+)}
  foreach {match value} [regexp -all -inline $options $text] {
    foreach layer [regexp -all -inline {M[0-9]+} $value] {
      if {[[$tech findLayer $layer] getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
        lappend highest "$layer in $script"
      }
    }
  }
}
set stored [$block getMaxRoutingLayer]
if {$stored > [$top_signal_layer getRoutingLevel]} {
  lappend highest "level $stored in the database"
}
report [expr {[llength $highest] == 0}] "no signal or clock routing above M7[detail [lsort -unique $highest]]"

# OUTLINE AND KEEP-OUT
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [area_um2 $die]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - 1.5) < 0.02}] [format "outline %.1f x %.1f um is 3:2 (%.3f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]
      && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  report 0 "placement blockage at the north-east corner"
} else {
  set share [expr {[area_um2 $keepout] / $die_area}]
  report [expr {$share >= 0.05 && $share <= 0.07}] [format "keep-out is %.1f%% of the outline" [expr {100 * $share}]]

  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    report $covered "routing blockage on $layer covers the keep-out"
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  report [expr {[llength $inside] == 0}] "no cell in the keep-out[detail $inside]"
}

# UTILISATION
# Cells and macros with signal pins over the outline less the north-east keep-out
proc utilisation {block} {
  global dbu
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals > 0} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set free [area_um2 $die]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]
        && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set free [expr {[area_um2 $die] - [area_um2 $box]}]
    }
  }
  return [list [expr {$cell_area / $free}] $cell_area $free]
}

lassign [utilisation $block] used cell_area free
report [expr {$used >= 0.47 && $used <= 0.60}] \
  [format "utilisation %.1f%% (%.0f um2 of cells and macros in %.0f um2) is within 47%% to 60%%" \
    [expr {100 * $used}] $cell_area $free]

set start_odb [expr {[info exists ::env(START_FLOORPLAN_ODB)] ? $::env(START_FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
if {[file exists $start_odb]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  lassign [utilisation [[$start_db getChip] getBlock]] start cell_area free
  report [expr {abs($start - 0.52) <= 0.005}] \
    [format "starting utilisation %.1f%% (%.0f um2 of cells and macros in %.0f um2 of $start_odb) is 52%% within 0.5 points" \
      [expr {100 * $start}] $cell_area $free]
  odb::dbDatabase_destroy $start_db
} else {
  report 0 "no floorplan database at $start_odb for the starting utilisation"
}

# PIN SIDES
set sides {
  req_*        west
  grant_*      east
  rxbuf_*      south
  clk_core     south
  rst_core_n   south
  scan_*       south
  clk_csr      north
  rst_csr_n    north
  csr_*        north
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set base [regsub {\[[0-9]+\]$} $name ""]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $base]} {
      set expected $side
      break
    }
  }
  set actual ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set actual west
    } elseif {[$box xMax] >= [$die xMax]} {
      set actual east
    } elseif {[$box yMin] <= [$die yMin]} {
      set actual south
    } elseif {[$box yMax] >= [$die yMax]} {
      set actual north
    }
  }
  if {$expected eq "" || $actual ne $expected} {
    lappend wrong "$name ([expr {$actual eq "" ? "unplaced" : $actual}], wants [expr {$expected eq "" ? "no side" : $expected}])"
  }
}
report [expr {[llength $wrong] == 0}] "every port on its side[detail $wrong]"

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
foreach {master count} {fakeram_256x128 8 fakeregfile_64x64 2 fakeregfile_128x64 1} {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  report [expr {$found == $count}] "$count x $master (found $found)"
}

set bad {}
dict for {master insts} $macros {
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ni {R0 MY}} {
      lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}
report [expr {[llength $bad] == 0}] "macros fixed in R0 or MY[detail $bad]"

# Banks face in pairs from the west: MY then R0, at one height, so that both
# pin edges meet the channel between them.
if {[dict exists $macros fakeram_256x128]} {
  set banks [lsort -integer -index 1 [lmap inst [dict get $macros fakeram_256x128] {
    list $inst [[$inst getBBox] xMin]
  }]]
  set bad {}
  foreach {west east} [lmap item $banks {lindex $item 0}] {
    if {$east eq "" || [$west getOrient] ne "MY" || [$east getOrient] ne "R0"
        || [[$west getBBox] yMin] != [[$east getBBox] yMin]
        || [[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      lappend bad "[$west getName]/[expr {$east eq "" ? "none" : [$east getName]}]"
    }
  }
  report [expr {[llength $bad] == 0}] "banks stand as facing pairs, MY west of R0[detail $bad]"
}

# SCAN CHAINS
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
report [expr {[llength $plain_flops] == 0}] "every flop is a scan flop[detail $plain_flops]"

set off_enable {}
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [plain [source_port $net]] ne "scan_en"} {
    lappend off_enable [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [plain [source_port $net]] ne "scan_en"} {
      lappend off_enable [$inst getName]
    }
  }
}
report [expr {[llength $off_enable] == 0}] "scan flops and clock gates enabled by scan_en[detail $off_enable]"

# Follows one link of a chain through buffers and inverters, and returns the
# scan inputs and output ports that it reaches.
proc chain_link {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [plain [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {$name eq "SI"} {
          lappend inputs $iterm
        }
        continue
      }
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs $other
        }
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_csr}
set on_chain 0
set core_names [dict create]
set traced [dict create]
dict for {index clock} $chain_clocks {
  set in_port ""
  foreach bterm [$block getBTerms] {
    if {[plain [$bterm getName]] eq "scan_in\[$index\]"} {
      set in_port $bterm
    }
  }
  if {$in_port eq "" || [$in_port getNet] eq "NULL"} {
    report 0 "chain $index: scan_in\[$index\] is not connected"
    continue
  }

  set net [$in_port getNet]
  set flops {}
  set problem ""
  while {1} {
    lassign [chain_link $net] inputs ports
    if {[llength $inputs] == 0 && "scan_out\[$index\]" in $ports} {
      break
    }
    if {[llength $inputs] != 1} {
      set problem "[llength $inputs] scan inputs after [llength $flops] flops"
      break
    }
    set inst [[lindex $inputs 0] getInst]
    if {[$inst getUserFlag1]} {
      set problem "[plain [$inst getName]] is reached twice"
      break
    }
    $inst setUserFlag1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[plain [$inst getName]] has no output"
      break
    }
  }
  if {$problem ne ""} {
    report 0 "chain $index: $problem"
    continue
  }

  set foreign {}
  foreach inst $flops {
    if {[plain [source_port [[$inst findITerm CLK] getNet]]] ne $clock} {
      lappend foreign [$inst getName]
    }
  }
  set last [lindex $flops end]
  set ends_on_sync [regexp {(^|[./])stage1([\[\\$._]|$)} [plain [$last getName]]]
  report [expr {[llength $foreign] == 0 && !$ends_on_sync}] \
    "chain $index: [llength $flops] flops on $clock, ends on [plain [$last getName]][detail $foreign]"
  incr on_chain [llength $flops]
  dict set traced $index [llength $flops]
  if {$clock eq "clk_core"} {
    dict set core_names $index [lmap inst $flops {plain [$inst getName]}]
  }
}
foreach inst $scan_flops {
  $inst clearUserFlag1
}

report [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops] scan flops on the chains"

# The ECO stitches each new flop into the chain that passes nearest, so on the
# ECO revision the chains are balanced without the flops that its report lists,
# and each of those must sit on the chain that the report names.
set added [dict create]
if {[info exists ::env(ECO_REPORT)]} {
  set channel [open $::env(ECO_REPORT)]
  set in_section 0
  foreach line [split [read $channel] \n] {
    if {[string match "new flops:*" $line]} {
      set in_section 1
    } elseif {$in_section && [regexp {^  (\S+) \S+ \S+ chain ([0-9]+) } $line -> name index]} {
      dict lappend added $index [plain $name]
    } elseif {$in_section && ![string match "  *" $line]} {
      set in_section 0
    }
  }
  close $channel
  set listed [llength [concat {*}[dict values $added]]]
  report [expr {$listed > 0}] "$listed new flops listed in $::env(ECO_REPORT)"
}

if {[dict size $core_names] == 7} {
  set lengths {}
  set misplaced {}
  dict for {index names} $core_names {
    set new_flops [expr {[dict exists $added $index] ? [dict get $added $index] : {}}]
    foreach name $new_flops {
      if {$name ni $names} {
        lappend misplaced $name
      }
    }
    lappend lengths [expr {[llength $names] - [llength $new_flops]}]
  }
  set lengths [lsort -integer $lengths]
  set label [expr {[dict size $added] ? "clk_core chains balanced without the new flops" : "clk_core chains balanced"}]
  report [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1 && [llength $misplaced] == 0}] \
    "$label ($lengths)[detail $misplaced]"
}

set chain_file $build_dir/scan_chains.txt
set listed [dict create]
if {[file exists $chain_file]} {
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain ([0-9]+) \S+ \S+ \S+ ([0-9]+)$} $line -> index length]} {
      dict set listed $index $length
    }
  }
  close $channel
}
set agree [expr {[dict size $listed] == [dict size $traced]}]
dict for {index length} $traced {
  if {![dict exists $listed $index] || [dict get $listed $index] != $length} {
    set agree 0
  }
}
report $agree "$chain_file agrees with the database"

# VERDICT
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
