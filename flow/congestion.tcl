source flow/settings.tcl

read_db $build_dir/4_place.odb
read_libraries
set_thread_count $threads
set block [ord::get_db_block]

# GLOBAL ROUTE
# This run only estimates congestion. Nothing is written back, and the routing stage routes afresh.
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose

# USE BY AREA
# Each bin of 4 x 4 gcells takes the larger of its horizontal and vertical use over M2 to M7.
# Bins over a macro or the keep-out are left out, since their blocked tracks count as used.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

set horizontal {}
set vertical {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}

set heat {}
set worst 0.0
for {set x 0} {$x < $columns} {incr x 4} {
  for {set y 0} {$y < $rows} {incr y 4} {
    set x0 [lindex $grid_x $x]
    set y0 [lindex $grid_y $y]
    set x1 [lindex $grid_x [expr {min($x + 4, $columns)}]]
    set y1 [lindex $grid_y [expr {min($y + 4, $rows)}]]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $blocked {
      if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }

    set used_h 0.0
    set capacity_h 0.0
    set used_v 0.0
    set capacity_v 0.0
    for {set i $x} {$i < min($x + 4, $columns)} {incr i} {
      for {set j $y} {$j < min($y + 4, $rows)} {incr j} {
        foreach layer $horizontal {
          set used_h [expr {$used_h + [$grid getUsage $layer $i $j]}]
          set capacity_h [expr {$capacity_h + [$grid getCapacity $layer $i $j]}]
        }
        foreach layer $vertical {
          set used_v [expr {$used_v + [$grid getUsage $layer $i $j]}]
          set capacity_v [expr {$capacity_v + [$grid getCapacity $layer $i $j]}]
        }
      }
    }
    set value [expr {max($used_h / max($capacity_h, 1.0), $used_v / max($capacity_v, 1.0))}]
    set worst [expr {max($worst, $value)}]
    lappend heat [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $value]
  }
}
puts [format "worst bin use %.0f%%" [expr {100 * $worst}]]

source flow/picture.tcl
write_picture $build_dir/4_place_congestion.png [format "csch global route use after placement, worst bin %.0f%%" [expr {100 * $worst}]] $heat
