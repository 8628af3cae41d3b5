source flow/settings.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Each corner's view is written in a session of its own. With both corners loaded, the fast view
# takes the slow corner's clock-to-output.
read_db $build_dir/6_final.odb
suppress_message STA 1212
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set_thread_count $threads

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the views are written
# from a copy of the final SDC without set_driving_cell.
set sdc_file $build_dir/views_$corner.sdc
set input [open $build_dir/6_final.sdc]
set output [open $sdc_file w]
foreach line [split [read $input] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $sdc_file

read_spef $build_dir/6_final.spef

# The model would otherwise carry the source latency in every arc.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
