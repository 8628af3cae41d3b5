namespace eval scan_swap {}

# Only the plain rising-edge flops are expected here. The other sequential
# cells have no scan twin with the same function, and latches are not allowed.
proc scan_swap::twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^(SDFH|ICG)} $master_name]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    error "scan swap: $master_name has no scan twin"
  }
  return ""
}

proc scan_swap::run {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: no scan_en port"
  }
  set enable_net [$enable_port getNet]

  # CLOCK GATES KEEP THE RTL TEST ENABLE
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      error "scan swap: clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
  }

  # SWAP FLOPS
  # Each flop is rebuilt under its own name. A constraint that named the old
  # instance is dropped with it, so the SDC must be read after this script.
  set swaps {}
  foreach inst [$block getInsts] {
    set twin_name [twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan swap: $twin_name is not in the loaded LEF"
    }
    lappend swaps $inst $twin_master
  }

  set counts [dict create]
  foreach {inst twin_master} $swaps {
    set name [$inst getName]
    set module [$inst getModule]
    set nets [dict create]
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [list [$iterm getNet] [$iterm getModNet]]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set keep [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name 0 $module]

    dict for {pin pair} $nets {
      lassign $pair net mod_net
      set iterm [$scan_inst findITerm $pin]
      if {$net ne "NULL" && $mod_net ne "NULL"} {
        $iterm connect $net $mod_net
      } elseif {$net ne "NULL"} {
        $iterm connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net

    # SI stays open until the chains are stitched after placement
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$keep} {
      $scan_inst setDoNotTouch 1
    }
    dict incr counts [$twin_master getName]
  }

  set total 0
  dict for {master count} $counts {
    puts "scan swap: $count x $master"
    incr total $count
  }
  puts "scan swap: $total flops, $gates clock gates on scan_en"
}

scan_swap::run
