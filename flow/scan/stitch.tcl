namespace eval scan_stitch {
  variable chain_clocks {clk_core {0 1 2 3 4 5 6} clk_csr {7}}
}

# CLOCK ROOT OF A PIN
# Walks back through buffers, inverters and clock gates to a clock port.
proc scan_stitch::clock_root {net} {
  variable root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set root_of($net) $root
  return $root
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchroniser's first stage, whose output would
# then reach a port, or on a flop whose output already drives one.
proc scan_stitch::can_end {inst} {
  if {[regexp {(^|[./])stage1([\[\\$._]|$)} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [$net getBTermCount] == 0}]
}

# BAND ORDER
# Flops in bands across the region, each band walked the other way from the
# last. The band height suits the flop density, which keeps links short.
proc scan_stitch::band_order {flops rising} {
  variable place
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign $place($inst) x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / $count)))}]
  set bottom [lindex $ys 0]

  set keyed {}
  foreach inst $flops {
    lassign $place($inst) x y
    set row [expr {($y - $bottom) / $band}]
    if {!$rising} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so the band sort keeps the order along each band
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
}

# GATE GROUPS
# Flops behind one clock gate follow each other in the chain, each group in band order, and the
# groups in the band order of their centres. Most links then join flops of one branch of the
# clock tree, which clock together, and only the links between groups need hold buffers.
proc scan_stitch::group_order {flops rising} {
  variable place
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {clock members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign $place($inst) inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set key "group $clock"
    set place($key) [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lappend centres $key
  }
  set ordered {}
  foreach key [band_order $centres $rising] {
    lappend ordered {*}[band_order [dict get $groups [string range $key 6 end]] $rising]
  }
  return $ordered
}

# U-shaped route through one region: up its west half and back down its east
# half, so that a chain starts and ends near the south edge.
proc scan_stitch::region_order {flops west_first} {
  variable place
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex $place($inst) 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  if {$west_first} {
    return [concat [group_order $west 1] [group_order $east 0]]
  }
  return [concat [group_order $east 1] [group_order $west 0]]
}

# A bus bit is named either way, depending on how the netlist was split.
proc scan_stitch::port {block bus index} {
  foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan stitch: no port $bus\[$index\]"
}

proc scan_stitch::pin_x {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return ""
}

# Removes what only drove a port that has been rewired, such as its tie cell.
proc scan_stitch::sweep {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {[llength $inputs] > 1 || $outputs > 1} {
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

proc scan_stitch::run {chain_file} {
  variable chain_clocks
  variable place
  set block [ord::get_db_block]

  # SCAN FLOPS BY CLOCK
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "scan stitch: [$inst getName] ($master) is not a scan flop"
    }
    if {![string match SDFH* $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] already has SI connected"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $root]} {
      error "scan stitch: [$inst getName] is clocked from '$root'"
    }
    set place($inst) [centre $inst]
    dict lappend domains $root $inst
  }

  # SPLIT INTO BALANCED REGIONS
  set chains [dict create]
  dict for {clock indices} $chain_clocks {
    if {![dict exists $domains $clock]} {
      error "scan stitch: no flops on $clock"
    }
    set flops [dict get $domains $clock]
    set regions [llength $indices]
    if {[llength $flops] < 2 * $regions} {
      error "scan stitch: too few flops on $clock for $regions chains"
    }

    # Regions are vertical strips of equal count, west to east. They go to
    # the chains in the order of their scan_in pins once those are placed.
    set pins {}
    foreach index $indices {
      set x [pin_x [port $block scan_in $index]]
      lappend pins [list $index [expr {$x eq "" ? $index : $x}]]
    }
    set order [lmap item [lsort -integer -index 1 $pins] {lindex $item 0}]

    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex $place($inst) 0]}]]
    set total [llength $by_x]
    set first 0
    for {set region 0} {$region < $regions} {incr region} {
      set last [expr {($region + 1) * $total / $regions - 1}]
      set members [lmap item [lrange $by_x $first $last] {lindex $item 0}]
      set first [expr {$last + 1}]
      set index [lindex $order $region]

      set in_x [pin_x [port $block scan_in $index]]
      set out_x [pin_x [port $block scan_out $index]]
      set west_first [expr {$in_x eq "" || $out_x eq "" || $in_x <= $out_x}]
      dict set chains $index [list $clock [region_order $members $west_first]]
    }
  }

  # CHAIN ENDS
  dict for {index chain} $chains {
    lassign $chain clock flops
    set end [expr {[llength $flops] - 1}]
    set pick $end
    while {$pick >= 0 && ![can_end [lindex $flops $pick]]} {
      incr pick -1
    }
    if {$pick < 0} {
      error "scan stitch: chain $index has no flop that may end it"
    }
    if {$pick != $end} {
      set moved [lindex $flops $pick]
      set flops [linsert [lreplace $flops $pick $pick] end $moved]
      dict set chains $index [list $clock $flops]
    }
  }

  # CONNECT
  set old_nets {}
  dict for {index chain} $chains {
    lassign $chain clock flops
    set in_port [port $block scan_in $index]
    set out_port [port $block scan_out $index]

    set link [$in_port getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $link
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $link
      }
    }

    # Synthesis can share the port's tie net with other constant pins. That net
    # keeps its loads, so it is renamed, or a netlist written later would give
    # the port bit two drivers.
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      if {[$old getName] eq [$out_port getName]} {
        $old rename "scan_out_${index}_tie"
      }
      lappend old_nets $old
    }
    $out_port connect $link
  }
  foreach net $old_nets {
    sweep $net
  }

  # CHAIN FILE
  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    puts $channel "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
    foreach inst $flops {
      puts $channel [$inst getName]
    }
    puts $channel ""
    puts "scan stitch: chain $index on $clock, [llength $flops] flops"
  }
  close $channel
}

if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file [expr {[info exists ::build_dir] ? $::build_dir : "build/csch"}]/scan_chains.txt
}
scan_stitch::run $::scan_chain_file
