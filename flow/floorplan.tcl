source flow/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set_thread_count $threads

# SCAN FLOPS
# Swapping before the outline is sized lets the scan flops count in the utilisation.
if {[file exists flow/scan/swap.tcl]} {
  source flow/scan/swap.tcl
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width}]

# The outline was sized at RTL freeze, so that the cells and macros filled 52% of it less the
# keep-out at 3:2, and is fixed since. A later netlist changes the utilisation, not the outline.
# The intake and the pacer need at least 10 um each beside the bank row.
set core_margin 2.16
set die_width $outline_width
set die_height $outline_height
if {$die_width < $row_width + 2 * (10.0 + $macro_halo + $core_margin)} {
  error "outline width $die_width um is too narrow for the bank row of $row_width um"
}
set utilisation [expr {($cell_area + $macro_area) / ($die_width * $die_height * (1.0 - $keepout_share))}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# KEEP-OUT
# The top places its process and thermal monitor in the north-east corner and reaches it on M1 to M4.
# The keep-out is a scaled copy of the outline, so its share of the area is exact.
set keepout_scale [expr {sqrt($keepout_share)}]
set keepout_x0 [expr {$core_x0 + round(($die_width * (1.0 - $keepout_scale) - $core_x0) / 0.054) * 0.054}]
set keepout_y0 [expr {$core_y0 + round(($die_height * (1.0 - $keepout_scale) - $core_y0) / 0.27) * 0.27}]

set keepout [lmap value [list $keepout_x0 $keepout_y0 $die_width $die_height] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows under the keep-out stop $keepout_cell_gap short of its west edge, and rows whose top lies
# closer than that below its south edge are cut the same way, so that no tap, rail or cell comes
# nearer to the keep-out than the gap. With cells abutting it, the router left a spacing marker
# between a flop's pin wire and the routing blockage on M2.
set keepout_left [ord::microns_to_dbu $keepout_x0]
set keepout_bottom [ord::microns_to_dbu $keepout_y0]
set cut_end [ord::microns_to_dbu [expr {$keepout_x0 - $keepout_cell_gap}]]
set cut_top [ord::microns_to_dbu [expr {$keepout_y0 - $keepout_cell_gap}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_top || [$box xMax] <= $cut_end} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {($cut_end - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] x y
  set row_args [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block {*}$row_args
  }
}

# MACROS
# Instances are found by master and by their path in the RTL. The bank row sits on the 2.16 um
# grid in y, which holds both the row height and the 0.048 um M4 track pitch of the macro pins.
# The register files, flush with the north edge, keep to the track pitch.
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $path $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# bank row: four facing pairs abutting back to back, centred, with the intake to the west
# and the pacer to the east. The south band holds only the overcommit unit and the clock and
# scan entry, so the scheduler's north band gets most of the height.
set south_band [expr {0.15 * ($core_height - $bank_height)}]
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2.0}] 0.432]
set row_y0 [snap [expr {$core_y0 + $south_band}] 2.16]
set row_top [expr {$row_y0 + $bank_height}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x0 + $pair * $pair_width}]
  place_at [find_macro fakeram_256x128 "g_bank\[[expr {2 * $pair}]\]."] $x $row_y0 MY
  place_at [find_macro fakeram_256x128 "g_bank\[[expr {2 * $pair + 1}]\]."] [expr {$x + $bank_width + $bank_channel}] $row_y0 R0
}

# north band, flush with the north edge: request FIFO west of centre facing the intake, bitmap
# at the centre facing the scheduler, output queue east of centre facing the grant port and
# 12 um clear of the keep-out
set fifo [find_macro fakeregfile_64x64 u_intake.]
set bitmap [find_macro fakeregfile_64x64 u_sched.]
set queue [find_macro fakeregfile_128x64 u_pacer.]
set regfile_width [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
set fifo_top [snap [expr {$core_y1 - [ord::dbu_to_microns [[$fifo getMaster] getHeight]]}] 0.048]
set queue_top [snap [expr {$core_y1 - [ord::dbu_to_microns [[$queue getMaster] getHeight]]}] 0.048]

place_at $fifo [snap [expr {$core_x0 + 0.30 * $core_width}] 0.432] $fifo_top R0
place_at $bitmap [snap [expr {$core_x0 + 0.50 * $core_width - $regfile_width / 2.0}] 0.432] $fifo_top MY
place_at $queue [snap [expr {$keepout_x0 - 12.0 - $regfile_width}] 0.432] $queue_top MY

# MACRO CHECK
# Every macro lies inside the core, on the manufacturing grid, and clear of the keep-out and of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMax] > $keepout_left && [$box yMax] > $keepout_bottom} {
    error "$name overlaps the keep-out"
  }
  foreach {other other_box} $macro_boxes {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS AND TAPS
# The halo keeps standard cells 2 um off every macro edge, which leaves the macro pins room for access.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row that the cuts leave too short for its endcaps gets no tap, and cells on it would sit
# beyond the kit's tap distance. Every remaining row must hold one.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error "row [$row getName] holds no tap"
  }
}

# ECO ROOM
# A soft blockage across each bank channel, just below the macro address pins where the port
# arbiters sit, keeps global placement out of about 30 um2 per bank for the arbitration ECO.
# Legalisation and later repairs may still use it.
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$row_x0 + $pair * $pair_width + $bank_width + $macro_halo}]
  set x1 [expr {$x0 + $bank_channel - 2 * $macro_halo}]
  set room [lmap value [list $x0 [expr {$row_top - 10.0}] $x1 [expr {$row_top - 6.0}]] {ord::microns_to_dbu $value}]
  [odb::dbBlockage_create $block {*}$room] setSoft
}

# PINS
# Each line of the pin file spreads its pins evenly over its span, centred on the routing tracks
# (M4 on the west and east edges, M5 on the north and south edges).
proc expand_bus {name} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    return [list $name]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

set placed {}
set file [open $pin_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set pins [concat {*}[lmap name [lrange $line 3 end] {expand_bus $name}]]
  lassign $line edge from to
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set step [expr {($to - $from) * $length / [llength $pins]}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "$pin_file names $pin, which is no port of $design"
    }
    if {$pin in $placed} {
      error "$pin_file places $pin twice"
    }
    set along [expr {0.012 + round(($from * $length + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west { place_pin -pin_name $pin -layer M4 -location [list 0.12 $along] -pin_size {0.24 0.024} }
      east { place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.12}] $along] -pin_size {0.24 0.024} }
      south { place_pin -pin_name $pin -layer M5 -location [list $along 0.12] -pin_size {0.024 0.24} }
      north { place_pin -pin_name $pin -layer M5 -location [list $along [expr {$die_height - 0.12}]] -pin_size {0.024 0.24} }
      default { error "$pin_file: unknown edge $edge" }
    }
    lappend placed $pin
    incr index
  }
}
close $file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "$pin_file leaves port [$bterm getName] unplaced"
  }
}

# REPORT
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "outline          %.2f x %.2f um" $die_width $die_height]
puts $report [format "core             %.2f x %.2f um" $core_width $core_height]
puts $report [format "standard cells   %.0f um2" $cell_area]
puts $report [format "macros           %.0f um2" $macro_area]
puts $report [format "utilisation      %.1f%% less the keep-out" [expr {100 * $utilisation}]]
puts $report [format "keep-out         %.2f x %.2f um at (%.2f, %.2f)" [expr {$die_width - $keepout_x0}] [expr {$die_height - $keepout_y0}] $keepout_x0 $keepout_y0]
puts $report [format "bank row         x %.2f to %.2f, y %.2f to %.2f" $row_x0 [expr {$row_x0 + $row_width}] $row_y0 $row_top]
close $report

write_db $build_dir/2_floorplan.odb
