source flow/settings.tcl
source flow/summary.tcl
source flow/eco_netlist.tcl
source flow/access_points.tcl

# START
# The ECO revision starts from the base revision's final layout and netlist and its scan chain file.
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/csch"}]
set start_db [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "$base_dir/6_final.odb"}]

read_db $start_db
read_corner_libraries
set_thread_count $threads
set db [ord::get_db]
set block [ord::get_db_block]

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Master and place of every cell, to find later what was added, removed, resized or moved
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The preferred access points that the base revision's router stored, to compare with this
# session's own below.
set stored_access_points [preferred_access_points]

# Fill goes back in at the end, since the new cells need its sites.
remove_fillers
set start_cells [cell_places]

# From here the router's callbacks note every net whose pins change or move.
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ARBITERS
# Each bank port arbiter keeps its own module through synthesis, so both netlists hold it whole.
# A cell of the patched module that has a twin in the base module stays, the other base cells are
# removed and the other patched cells are created. Ports join the nets of the base netlist's port
# map. A port net that placement merged away when it removed the synthesis buffers is found by
# its loads in the base netlist.
set arbiter_master csch_bank_arbiter
set base_netlist [eco_netlist::load $base_dir/1_synth.v]
set patched_netlist [eco_netlist::load $build_dir/1_synth.v]
set base_arbiters [eco_netlist::instances $base_netlist $arbiter_master]
set patched_arbiters [eco_netlist::instances $patched_netlist $arbiter_master]
if {![dict size $base_arbiters] || [lsort [dict keys $base_arbiters]] ne [lsort [dict keys $patched_arbiters]]} {
  error "the base and patched netlists hold different $arbiter_master instances"
}

set cells_by_scope [dict create]
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[set slash [string last / $name]] > 0} {
    dict lappend cells_by_scope [string range $name 0 [expr {$slash - 1}]] $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The floorplan leaves a soft blockage across each bank channel as room for this ECO.
set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $rooms]} {
  error "the floorplan left no room for the ECO"
}

set changed_nets [dict create]
set eco_nets [dict create]
set created [dict create]
set new_flops {}
set sites {}

dict for {scope arbiter} $base_arbiters {
  lassign $arbiter base_module port_map
  set base_cells [lindex [eco_netlist::module $base_netlist $base_module] 1]
  lassign [eco_netlist::module $patched_netlist [lindex [dict get $patched_arbiters $scope] 0]] ports patched_cells
  set old_cells {}
  foreach cell $base_cells {
    set inst [$block findInst [eco_netlist::db_name [lindex $cell 1] $scope]]
    if {$inst ne "NULL"} {
      lappend old_cells $inst
    }
  }
  if {![llength $old_cells]} {
    error "no cell of $scope in the database"
  }
  set module [[lindex $old_cells 0] getModule]

  # SITE
  # The bank's half of the room beside its macro, at the point nearest to the old arbiter
  set x 0
  set y 0
  foreach inst $old_cells {
    lassign [centre $inst] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  set old_centre [list [expr {$x / [llength $old_cells]}] [expr {$y / [llength $old_cells]}]]
  set bank [string range $scope 0 [string last . $scope]]
  set macro ""
  foreach inst $macros {
    if {[string first $bank [$inst getName]] == 0} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "no macro under $bank"
  }
  set macro_box [$macro getBBox]
  set room ""
  foreach box $rooms {
    lassign $box x0 y0 x1 y1
    set gap [expr {max(0, $x0 - [$macro_box xMax], [$macro_box xMin] - $x1) + max(0, $y0 - [$macro_box yMax], [$macro_box yMin] - $y1)}]
    if {$room eq "" || $gap < $room_gap} {
      set room $box
      set room_gap $gap
    }
  }
  lassign $room x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  if {[lindex [centre $macro] 0] < $middle} {
    set x1 $middle
  } else {
    set x0 $middle
  }
  lassign $old_centre x y
  set site [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  lappend sites $scope $site

  # PORT NETS
  set port_nets [dict create]
  set clock_root ""
  dict for {port range} $ports {
    lassign $range direction msb lsb
    set refs [list $port]
    if {$msb ne ""} {
      set refs {}
      for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend refs "$port\[$bit\]"
      }
    }
    foreach ref $refs actual [dict get $port_map $port] {
      set name [eco_netlist::db_name $actual]
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_root $net
        dict set port_nets $ref $net
        continue
      }
      # Of the copies behind the repair buffers, the one that reaches nearest to the site
      if {$direction eq "input" && $net eq "NULL"} {
        set best_distance ""
        foreach {inst_name pin} [eco_netlist::pins $base_netlist $actual] {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || ![$iterm isInputSignal]} {
            continue
          }
          set gap [distance [centre $inst] $site]
          if {$best_distance eq "" || $gap < $best_distance} {
            set net [$iterm getNet]
            set best_distance $gap
          }
        }
        if {$net eq "NULL"} {
          error "$scope/$port: net $name and its loads are gone"
        }
      }
      if {$direction eq "output" && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string first "$scope/" [[$driver getInst] getName]] != 0} {
          error "$scope/$port: net $name is driven by [[$driver getInst] getName]"
        }
      }
      # Loads come back from the net that they were merged into.
      if {$direction eq "output" && $net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        set moved 0
        foreach {inst_name pin} [eco_netlist::pins $base_netlist $actual] {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || ![$iterm isInputSignal]} {
            continue
          }
          if {[$iterm getNet] ne "NULL"} {
            dict set changed_nets [[$iterm getNet] getName] 1
            $iterm disconnect
          }
          $iterm connect $net
          incr moved
        }
        if {!$moved} {
          error "$scope/$port: no load of $name found"
        }
      }
      dict set port_nets $ref $net
      dict set eco_nets [$net getName] 1
    }
  }

  # TWINS
  # A twin stays only where its outputs are still its own: buffer removal may have merged an inner
  # net of the base module into a port net.
  set twins [dict create]
  dict for {patched_name base_name} [eco_netlist::twins $base_cells $patched_cells $ports] {
    set inst [$block findInst [eco_netlist::db_name $base_name $scope]]
    if {$inst eq "NULL"} {
      continue
    }
    set own 1
    foreach cell $patched_cells {
      lassign $cell master_name local connections
      if {$local ne $patched_name} {
        continue
      }
      foreach {pin value} $connections {
        if {![eco_netlist::is_output $master_name $pin]} {
          continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {[dict exists $port_nets $value]} {
          set own [expr {$own && $net eq [dict get $port_nets $value]}]
        } else {
          set own [expr {$own && $net ne "NULL" && [string first "$scope/" [$net getName]] == 0}]
        }
      }
    }
    if {$own} {
      dict set twins $patched_name [$inst getName]
    }
  }

  # OLD CELLS
  # The base module's cells go, except the twins. Repair buffers that earlier stages put in the
  # arbiter stay while they still drive a load, and go once they drive nothing.
  set doomed {}
  foreach inst $old_cells {
    if {[$inst getName] ni [dict values $twins]} {
      lappend doomed $inst
    }
  }
  set extra_cells {}
  foreach inst [dict get $cells_by_scope $scope] {
    if {$inst ni $old_cells} {
      lappend extra_cells $inst
    }
  }
  set removed_here 0
  while {[llength $doomed]} {
    foreach inst $doomed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed_nets [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed_here
    }
    set doomed {}
    set alive {}
    foreach inst $extra_cells {
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads} {
        lappend alive $inst
      } else {
        lappend doomed $inst
      }
    }
    set extra_cells $alive
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[string first "$scope/" $name] == 0 && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      dict unset changed_nets $name
    }
  }

  # NEW CELLS
  # Kept cells drive the nets that their twins drive in the patched module.
  set inner_nets [dict create]
  foreach cell $patched_cells {
    lassign $cell master_name local connections
    if {![dict exists $twins $local]} {
      continue
    }
    set inst [$block findInst [dict get $twins $local]]
    foreach {pin value} $connections {
      if {[eco_netlist::is_output $master_name $pin] && ![dict exists $port_nets $value]} {
        dict set inner_nets $value [[$inst findITerm $pin] getNet]
      }
    }
  }

  set cells_here {}
  foreach cell $patched_cells {
    lassign $cell master_name local connections
    if {[dict exists $twins $local]} {
      set inst [$block findInst [dict get $twins $local]]
    } else {
      set master [$db findMaster $master_name]
      # Flops are made scan flops here, as the floorplan's scan swap makes them.
      if {[$master isSequential]} {
        if {![regsub {^DFFHQNx([123])_} $master_name {SDFHx\1_} twin_name]} {
          error "$master_name has no scan twin"
        }
        set master [$db findMaster $twin_name]
      }
      set name [eco_netlist::db_name $local $scope]
      if {[$block findInst $name] ne "NULL"} {
        error "$name already exists"
      }
      set inst [odb::dbInst_create $block $master $name 0 $module]
      dict set created $name 1
      $inst setOrient R0
      $inst setLocation {*}$site
      $inst setPlacementStatus PLACED
      lappend cells_here $inst
      if {[$master isSequential]} {
        if {$clock_root eq ""} {
          error "$name has no clock port"
        }
        lappend new_flops $inst $clock_root
      }
    }
    foreach {pin value} $connections {
      if {[dict exists $port_nets $value]} {
        set net [dict get $port_nets $value]
      } elseif {[dict exists $inner_nets $value]} {
        set net [dict get $inner_nets $value]
      } else {
        set net_name [eco_netlist::db_name $value $scope]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
        dict set inner_nets $value $net
      }
      set iterm [$inst findITerm $pin]
      if {$net eq $clock_root} {
        if {![[$inst getMaster] isSequential]} {
          error "[$inst getName]/$pin is on the clock, which only flops may take"
        }
        continue
      }
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          dict set changed_nets [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
      }
      dict set changed_nets [$net getName] 1
      dict set eco_nets [$net getName] 1
    }
  }
  dict for {value net} $inner_nets {
    if {[$net getFirstOutput] eq "NULL"} {
      error "$scope: net [$net getName] has no driver"
    }
  }
  puts [format "%s: %d cells kept, %d removed, %d added at (%.2f, %.2f)" $scope [dict size $twins] \
    $removed_here [llength $cells_here] \
    [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]]]
}

# LEGALISATION
# Cells that stand as they stood before a step are locked while the step's cells are legalised, so
# that only new and resized cells move, to the free sites nearest to them.
proc legalise {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalise $start_cells

# CLOCK LEAVES
# A new flop joins the nearest net that clocks registers and no macro, reached from its clock root
# through buffers only, since its RTL clock is ungated. The leaf gains a sink and no clock cell is
# added or moved.
proc ungated_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set drives_register 0
    set drives_macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        set drives_macro 1
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register && !$drives_macro && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}

# The instance that drives a scan input, through hold and repair buffers
proc scan_source {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# SCAN CHAINS
# Each new flop breaks a link A -> B of its own clock's chains and takes the scan enable of B. The
# link is one between two flops of its own clock leaf where the chains have one, since a link to a
# flop behind a clock gate, clocked over 100 ps later, failed hold by up to 73 ps. Among those it is
# the link that the flop lengthens least. The chain file is written again with the new order.
set chain_headers {}
set chain_flops {}
set channel [open $base_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
  if {[string match "chain *" $line]} {
    if {[llength $chain_headers]} {
      lappend chain_flops $flops
    }
    lappend chain_headers $line
    set flops {}
  } elseif {$line ne ""} {
    lappend flops $line
  }
}
lappend chain_flops $flops
close $channel

set leaves [dict create]
set flop_centres [dict create]
set scan_links {}
foreach {flop root} $new_flops {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [ungated_leaves $root]
  }
  set here [centre $flop]
  set leaf ""
  foreach {net buffer} [dict get $leaves $root] {
    set gap [distance [centre $buffer] $here]
    if {$leaf eq "" || $gap < $leaf_distance} {
      set leaf $net
      set leaf_buffer $buffer
      set leaf_distance $gap
    }
  }
  if {$leaf eq ""} {
    error "no leaf of [$root getName] for [$flop getName]"
  }
  set leaf_flops [dict create]
  foreach iterm [$leaf getITerms] {
    dict set leaf_flops [[$iterm getInst] getName] 1
  }
  [$flop findITerm CLK] connect $leaf
  dict set changed_nets [$leaf getName] 1

  set clock [[lindex [$root getBTerms] 0] getName]
  set link ""
  for {set chain 0} {$chain < [llength $chain_headers]} {incr chain} {
    if {[lindex [split [lindex $chain_headers $chain]] 2] ne $clock} {
      continue
    }
    set names [lindex $chain_flops $chain]
    for {set index 1} {$index < [llength $names]} {incr index} {
      foreach name [lrange $names [expr {$index - 1}] $index] {
        if {![dict exists $flop_centres $name]} {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "scan chain flop $name is not in the database"
          }
          dict set flop_centres $name [centre $inst]
        }
      }
      set a [dict get $flop_centres [lindex $names [expr {$index - 1}]]]
      set b [dict get $flop_centres [lindex $names $index]]
      set added [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      set apart [expr {2 - [dict exists $leaf_flops [lindex $names [expr {$index - 1}]]] - [dict exists $leaf_flops [lindex $names $index]]}]
      if {$link eq "" || $apart < $link_apart || ($apart == $link_apart && $added < $link_added)} {
        set link [list $chain $index]
        set link_apart $apart
        set link_added $added
      }
    }
  }
  if {$link eq ""} {
    error "no scan chain on $clock"
  }
  lassign $link chain index
  set names [lindex $chain_flops $chain]
  set before [$block findInst [lindex $names [expr {$index - 1}]]]
  set after [$block findInst [lindex $names $index]]
  set scan_in [$after findITerm SI]
  if {[scan_source $scan_in] ne $before} {
    error "the chain file does not match the database at [$before getName] -> [$after getName]"
  }

  set link_net [$scan_in getNet]
  set scan_out [[$flop findITerm QN] getNet]
  if {$scan_out eq "NULL"} {
    set scan_out [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $scan_out
  }
  [$flop findITerm SI] connect $link_net
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  $scan_in disconnect
  $scan_in connect $scan_out
  foreach net [list $link_net $scan_out [[$after findITerm SE] getNet]] {
    dict set changed_nets [$net getName] 1
  }
  dict set eco_nets [$link_net getName] 1
  dict set eco_nets [$scan_out getName] 1
  lset chain_flops $chain [linsert $names $index [$flop getName]]
  dict set flop_centres [$flop getName] $here
  lappend scan_links [$flop getName] [$leaf_buffer getName] [$leaf getName] [$before getName] [$after getName] $chain
}

set channel [open $build_dir/scan_chains.txt w]
foreach header $chain_headers names $chain_flops {
  puts $channel [join [lreplace [split $header] end end [llength $names]]]
  foreach name $names {
    puts $channel $name
  }
  puts $channel ""
}
close $channel

# ROUTES OF CHANGED NETS
# New cells and connections leave the old wires of the nets that they split or join in place, so
# every changed net loses its wires and is routed again.
proc drop_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# SLEW ON THE CHANGED NETS
# The new cells join existing nets as loads. In release_5 a 48-load net that gained the B pins of
# two new cells in each of banks 4 to 7 reached 361 ps at those pins on the extracted wires, over
# the 320 ps limit, and the repair on extracted wires below, which only a timing failure starts, did
# not run. Before the route, repair_design therefore works on the changed nets with the margin of
# the base flow's repair before routing, on a placement estimate. Every cell of the base layout and
# every net that the ECO did not change is dont_touch while it runs, except the cells on the changed
# nets, since a load that is dont_touch cannot be moved behind a buffer (RSZ-3006). A cell of the
# base layout that the repair resizes gets its old master back, so no frozen cell changes size or
# place; the extracted slew check then shows what is left.
estimate_parasitics -placement
puts "changed nets before the slew repair: [sta::max_slew_violation_count] pins over the slew limit on the placement estimate"
set before_slew_repair [cell_places]
set on_changed_nets [dict create]
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      dict set on_changed_nets [[$iterm getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isDoNotTouch] && [dict exists $start_cells $name] && ![dict exists $created $name]
      && ![dict exists $on_changed_nets $name]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $changed_nets [$net getName]]} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
repair_design -slew_margin $slew_margin_before_route -cap_margin 10
foreach object $held {
  $object setDoNotTouch 0
}
set restored 0
foreach name [dict keys $on_changed_nets] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $start_cells $name] && ![dict exists $created $name]} {
    set master [lindex [dict get $start_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
puts "slew repair: $restored cells of the base layout given their old master back"
legalise $before_slew_repair
set slew_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before_slew_repair [$inst getName]]} {
    incr slew_buffers
    dict set created [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
        dict set eco_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "slew repair before routing: $slew_buffers buffers, [sta::max_slew_violation_count] pins over the slew limit on the placement estimate"

# In an incremental global route the wires of every other net count as blockages, and a reroute of
# two nets stopped on one M2 gcell over capacity (GRT-0116). The detailed router resolves such
# overflow, so it is allowed here and in the repair below.
drop_wires [dict keys $changed_nets]
global_route -end_incremental -allow_congestion -verbose

# DETAILED ROUTE
# The router's first call in a session visits every tile, but it leaves routed nets as they are,
# so only the nets without wires are routed.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {SIGNAL CLOCK} && $pins > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set rerouted_nets [unrouted_nets]
puts "[llength $rerouted_nets] nets to route"

# The router reads the routed clock wires back without their tapers, and then holds every pin via
# of a clock net to the double spacing of the tree's rule. In eco_route_1 that gave 1,208 of 3,272
# markers, on 441 clock nets that it was not asked to route. The rule is taken off the clock nets
# first. Their wires keep the spacing that the base route gave them.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The router finds the access points of every pin again in its own session. On signoff_6's database
# it stopped in its first iteration with DRT-1231 on the scan pins of two flops that the ECO had not
# touched: their new access points lie outside the tile in which their old wires end. Such a net
# loses its wires and keeps its guides. A second router call in the same session, after the error,
# left 367 markers that it could not clear, and a new session with the same nets unrouted from the
# start converged, so the nets are written to a file and the Makefile runs the stage again.
# ACCESS POINTS
# The router's pin access runs here on its own, so that its points can be set against the stored
# ones: the pins of cells that the ECO left in place whose preferred points moved are listed, with
# whether their nets keep their wires, in 6_2_access_points.txt, for the day DRT-1231 stops the
# router again. On release_3's database two pins of one cell moved by 36 nm, one on a net that keeps
# its wires, and the router gave no DRT-1231; the stage's figures were those of the run without
# this step.
pin_access
set session_access_points [preferred_access_points]
set kept_pins {}
foreach pin [changed_access_points $stored_access_points $session_access_points] {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set name [$inst getName]
  if {[dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend kept_pins $pin
  }
}
set channel [open $build_dir/6_2_access_points.txt w]
puts $channel "pins of cells left in place whose preferred access points differ from the stored ones: [llength $kept_pins]"
set routed_kept 0
foreach pin $kept_pins {
  set split [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set wired [expr {[$net getWire] ne "NULL"}]
  incr routed_kept $wired
  puts $channel "  $pin net [$net getName] [expr {$wired ? {keeps its wires} : {to route}}]"
  puts $channel "    stored [format_access_points [dict get $stored_access_points $pin]]"
  puts $channel "    now    [format_access_points [dict get $session_access_points $pin]]"
}
close $channel
puts "access points: [llength $kept_pins] pins of cells left in place differ from the stored points, $routed_kept on nets that keep their wires"

set dropped_file $build_dir/6_2_route_dropped_nets.txt
if {[file exists $dropped_file]} {
  set channel [open $dropped_file]
  set dropped_nets [split [string trim [read $channel]] "\n"]
  close $channel
  puts "[llength $dropped_nets] nets lose their wires after DRT-1231 in an earlier run: [join $dropped_nets {, }]"
  drop_wires $dropped_nets
  lappend rerouted_nets {*}$dropped_nets
}

proc route_nets {drc_report args} {
  global route_end_iteration dropped_file
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 {*}$args
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }

  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {![llength $names]} {
    error "detailed route failed: $message"
  }
  set channel [open $dropped_file a]
  puts $channel [join $names "\n"]
  close $channel
  error "DRT-1231 on routed nets [join $names {, }]: ECO STAGE AGAIN"
}

route_nets $build_dir/6_2_route_drc.rpt -save_guide_updates

# EXTRACTION
# Extraction rewrites the wires that it measures, so it runs in a session of its own on the saved
# database, and this session only reads the SPEF.
proc extract_routed {} {
  global build_dir
  write_db $build_dir/6_2_1_droute.odb
  exec env EXTRACT_DB=$build_dir/6_2_1_droute.odb EXTRACT_SPEF=$build_dir/6_2_1_droute.spef \
    openroad -no_init -exit flow/extract.tcl > $build_dir/6_2_1_extract.log 2>@ stderr
  read_spef -corner slow $build_dir/6_2_1_droute.spef
  read_spef -corner fast $build_dir/6_2_1_droute.spef
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
}

# Worst slack at the pins on the ECO's own nets. Setup is read in the functional view, hold with
# the test inputs free, as the repairs treat them. With the test inputs free, setup reads shift
# paths, which fail by over a nanosecond and which the functional repair cannot mend.
proc scope_slack {eco_nets} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set pins [lsort -unique $pins]
  set setup ""
  foreach name $pins {
    set pin_setup [get_property [get_pins $name] slack_max]
    if {$setup eq "" || $pin_setup < $setup} {
      set setup $pin_setup
    }
  }
  set hold ""
  unset_case_analysis [get_ports {scan_en scan_mode}]
  foreach name $pins {
    set pin_hold [get_property [get_pins $name] slack_min]
    if {$hold eq "" || $pin_hold < $hold} {
      set hold $pin_hold
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return [list $setup $hold]
}

# Endpoints anywhere in the design under the hold margin at either corner, with the test inputs
# free as the repairs treat them and in the functional view. Each maps to its worst slack and the
# net into it.
proc hold_endpoints {margin} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach view {free functional} {
    if {$view eq "free"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $name] getNet]}]
        dict set found $name [list $slack [$net getName]]
      }
    }
    if {$view eq "free"} {
      set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
  }
  return $found
}

proc report_hold_endpoints {title endpoints} {
  set failing 0
  dict for {name figures} $endpoints {
    incr failing [expr {[lindex $figures 0] < 0.0}]
  }
  puts "$title: [dict size $endpoints] endpoints under the hold margin, $failing failing"
  dict for {name figures} $endpoints {
    puts [format "  %-60s %6.2f ps" $name [lindex $figures 0]]
  }
}

# Worst hold slack of the design in the functional view and with the test inputs free, at the slow
# and the fast corner
proc design_hold {} {
  set figures {}
  foreach view {functional free} {
    if {$view eq "free"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    foreach corner {slow fast} {
      lappend figures [worst_slack -corner $corner -min]
    }
    if {$view eq "free"} {
      set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
  }
  return $figures
}

extract_routed
lassign [scope_slack [dict keys $eco_nets]] setup_slack hold_slack
puts [format "ECO nets on extracted wires: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Every endpoint under the repair's own margin is repaired, not only those below zero, because a
# reroute beside a base path can take its hold down with no ECO net on it, and sign-off can time
# an input path from another reference register than this session does.
set design_hold_before [design_hold]
puts [format "design hold on extracted wires: %.1f ps slow, %.1f ps fast, test inputs free %.1f ps slow, %.1f ps fast" {*}$design_hold_before]
set repaired_endpoints [hold_endpoints $hold_margin]
report_hold_endpoints "design on extracted wires" $repaired_endpoints

# REPAIR ON EXTRACTED WIRES
# When the ECO's own paths fail, or any endpoint is under the hold margin. Repair may then size and
# buffer only on the ECO's nets (the arbiters' nets, their port nets and the new scan links), the
# nets into those endpoints and the cells on them, never a clock cell or a macro, so everything else
# is dont_touch while it runs. It stays in the router's session, so that the router takes only the
# nets that it changed, and the result is extracted again. As at the global route, the test inputs
# are free for hold, which covers the new scan links.
set endpoint_nets {}
dict for {name figures} $repaired_endpoints {
  lappend endpoint_nets [lindex $figures 1]
}
set design_hold_after $design_hold_before
if {$setup_slack < 0.0 || $hold_slack < 0.0 || [llength $endpoint_nets]} {
  set scope_nets [dict create]
  set scope_cells [dict create]
  foreach name [concat [dict keys $eco_nets] $endpoint_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set scope_nets $name 1
      foreach iterm [$net getITerms] {
        dict set scope_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    set clock_cell [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {![$inst isDoNotTouch] && (![dict exists $scope_cells [$inst getName]] || [[$inst getMaster] isBlock] || $clock_cell)} {
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $scope_nets [$net getName]]} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }

  set before_repair [cell_places]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  # Buffering and cloning build their trees from this session's global routes, which after the
  # detailed route need not reach every pin of a net (RSZ-0074, a route to 1 of 35 loads, stopped
  # the first full run of this stage), so setup is repaired by sizing and threshold swaps only.
  # It runs only when the ECO's own paths fail setup, since the hold scope holds base flops and
  # drivers that sizing would otherwise change.
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalise $before_repair
  set repaired_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend repaired_cells $inst
    }
  }
  set repaired_nets {}
  foreach inst $repaired_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend repaired_nets [[$iterm getNet] getName]
      }
    }
  }
  drop_wires $repaired_nets
  global_route -end_incremental -allow_congestion

  set repaired_nets [unrouted_nets]
  lappend rerouted_nets {*}$repaired_nets
  puts "repair left [llength $repaired_nets] nets to route"
  route_nets $build_dir/6_2_route_repair_drc.rpt
  extract_routed
  lassign [scope_slack [dict keys $eco_nets]] setup_slack hold_slack
  puts [format "ECO nets after repair: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  set design_hold_after [design_hold]
  puts [format "design hold after repair: %.1f ps slow, %.1f ps fast, test inputs free %.1f ps slow, %.1f ps fast" {*}$design_hold_after]
  report_hold_endpoints "design after repair" [hold_endpoints $hold_margin]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas
if {![design_is_routed]} {
  error "design has unrouted nets"
}
write_stage_summary $build_dir/6_2_route.summary

# ECO REPORT
# Cells added, removed, resized and moved against the base layout before its fill, and nets routed
# again. A cell made again under an old name counts as removed and added. The specification allows
# at most 400 cells added or moved.
set added {}
set removed {}
set resized {}
set moved {}
set largest_move 0
set total_move 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name] || [dict exists $created $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  set shift [distance [list $x $y] [$inst getLocation]]
  if {$shift} {
    lappend moved $name
    set largest_move [expr {max($largest_move, $shift)}]
    incr total_move $shift
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL" || [dict exists $created $name]} {
    lappend removed $name
  }
}
set rerouted_nets [lsort -unique $rerouted_nets]
set count [expr {[llength $added] + [llength $moved]}]

set report [open $build_dir/6_eco.rpt w]
puts $report [format "cells_added      %d" [llength $added]]
puts $report [format "cells_removed    %d" [llength $removed]]
puts $report [format "cells_resized    %d" [llength $resized]]
puts $report [format "cells_moved      %d" [llength $moved]]
puts $report [format "largest_move_um  %.3f" [ord::dbu_to_microns $largest_move]]
puts $report [format "total_move_um    %.3f" [ord::dbu_to_microns $total_move]]
puts $report [format "nets_rerouted    %d" [llength $rerouted_nets]]
puts $report [format "added_and_moved  %d of 400" $count]
puts $report [format "hold_endpoints   %d under %g ps repaired" [dict size $repaired_endpoints] $hold_margin]
puts $report [format "hold_before_ps   %.1f slow, %.1f fast, test inputs free %.1f slow, %.1f fast" {*}$design_hold_before]
puts $report [format "hold_after_ps    %.1f slow, %.1f fast, test inputs free %.1f slow, %.1f fast" {*}$design_hold_after]
puts $report ""
foreach {title names} [list added $added removed $removed resized $resized moved $moved "nets rerouted" $rerouted_nets] {
  puts $report "$title:"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
puts $report "arbiter sites:"
foreach {scope site} $sites {
  puts $report [format "  %s (%.2f, %.2f)" $scope [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]]]
}
puts $report "new flops: leaf buffer, leaf net, scan link:"
foreach {flop buffer leaf before after chain} $scan_links {
  puts $report "  $flop $buffer $leaf chain $chain $before -> $after"
}
close $report
if {$count > 400} {
  error "the ECO added or moved $count cells, over the 400 that the specification allows"
}

write_db $build_dir/6_2_route.odb
