source flow/settings.tcl

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb

# ABSTRACT
# The M9 supply pins are block pins, so the abstract carries them too.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# KEEP-OUT
# The abstract covers the whole outline on every layer that the block uses. The north-east corner
# is opened again on M1 to M4 and the implant layers, so that the top can place its monitor there.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set die_box [format "RECT  0 0 %s %s ;" {*}[lmap value [list [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
set south_box [format "RECT  0 0 %s %s ;" \
  {*}[lmap value [list [$die xMax] [$keepout yMin]] {ord::dbu_to_microns $value}]]
set west_box [format "RECT  0 %s %s %s ;" \
  {*}[lmap value [list [$keepout yMin] [$keepout xMin] [$die yMax]] {ord::dbu_to_microns $value}]]
set open_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4}

set file [open $views_dir/$design.lef]
set lines [split [read $file] \n]
close $file
set in_obstruction 0
set layer {}
set opened 0
set output {}
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    set layer [lindex $words 1]
  } elseif {$in_obstruction && $layer in $open_layers && $words eq $die_box} {
    lappend output "     $south_box" "     $west_box"
    incr opened
    continue
  }
  lappend output $line
}
if {$opened != [llength $open_layers]} {
  error "abstract: opened the keep-out on $opened layers, expected [llength $open_layers]"
}
set file [open $views_dir/$design.lef w]
puts -nonewline $file [join $output \n]
close $file

# HAND-OFF COPIES
foreach suffix {gds v spef sdc} {
  file copy -force $build_dir/6_final.$suffix $views_dir/$design.$suffix
}
