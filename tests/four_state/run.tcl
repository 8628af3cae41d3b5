#!/usr/bin/env tclsh

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set build [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "$root/build/csch"}]
set work [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "$build/four_state"}]]
file mkdir $work

proc fail {message} {
  puts "FOUR-STATE CHECK FAIL: $message"
  exit 1
}

# SOURCES
# Further arguments stand in for the design file of the same name, so that a
# changed copy of one RTL file can be run without touching the checkout.
if {[catch {exec jq -r {.files[]} $root/design.json} listing]} {
  fail "design.json: $listing"
}
set sources [lmap file [split $listing \n] {file join $root $file}]
foreach replacement [lrange $argv 1 end] {
  set replacement [file normalize $replacement]
  set index [lsearch -exact [lmap file $sources {file tail $file}] [file tail $replacement]]
  if {$index < 0} {
    fail "[file tail $replacement] is not a design file"
  }
  lset sources $index $replacement
  puts "using $replacement"
}
lappend sources {*}[lsort [glob $root/tb/macros/*.v]] $here/cells.v $here/four_state_tb.sv

# SIMULATION
# No +define, initial value or plusarg presets any register. Everything starts
# unknown and must be set by the resets.
if {[catch {exec iverilog -g2012 -o $work/four_state.vvp -s four_state_tb {*}$sources >& $work/compile.log}]} {
  fail "compile, see $work/compile.log"
}
catch {exec vvp -n $work/four_state.vvp >& $work/four_state.log}
set channel [open $work/four_state.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {![regexp -line {^FOUR-STATE CHECK PASS$} $log]} {
  exit 1
}
