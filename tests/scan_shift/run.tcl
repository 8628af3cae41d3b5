#!/usr/bin/env tclsh

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set build [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "$root/build/csch"}]
set odb [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "$build/4_place.odb"}]]
set chain_file [expr {$argc > 1 ? [lindex $argv 1] : "$build/scan_chains.txt"}]
set work [file normalize [expr {$argc > 2 ? [lindex $argv 2] : "$build/scan_shift"}]]
file mkdir $work

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

# CHAIN LENGTHS
set plusargs {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain ([0-9]+) \S+ \S+ \S+ ([0-9]+)$} $line -> index length]} {
    lappend plusargs "+length$index=$length"
  }
}
close $channel
if {[llength $plusargs] != 8} {
  fail "$chain_file describes [llength $plusargs] chains, not 8"
}

# NETLIST
set env(SCAN_ODB) $odb
set env(SCAN_WORK) $work
if {[catch {exec openroad -no_init -exit $here/export.tcl >& $work/export.log}]} {
  fail "netlist export, see $work/export.log"
}

# CELL MODELS
# Yosys builds the cells from their Liberty functions and writes every flop as
# a nonblocking assignment, so clock buffers and gates simulated without delay
# can not race the data. It leaves out the clock gates, which get a latch
# model here, and the physical-only cells get an empty module.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set script {}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]] {
  lappend script "read_liberty -ignore_miss_func -ignore_redef $lib"
}
lappend script "write_verilog -noattr $work/cells.v"
set env(TMPDIR) /tmp
if {[catch {exec yosys -q -p [join $script "; "] >& $work/cells.log}]} {
  fail "cell models, see $work/cells.log"
}

set channel [open $work/masters.txt]
set extra [open $work/extra_cells.v w]
while {[gets $channel line] >= 0} {
  lassign $line master signals
  if {[string match ICG* $master]} {
    puts $extra "module $master (GCLK, ENA, SE, CLK);"
    puts $extra "  output GCLK;"
    puts $extra "  input ENA, SE, CLK;"
    puts $extra "  reg enable_latch;"
    puts $extra "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $extra "  assign GCLK = CLK & enable_latch;"
    puts $extra "endmodule"
  } elseif {$signals == 0} {
    puts $extra "module $master ();"
    puts $extra "endmodule"
  }
}
close $extra
close $channel

# SIMULATION
set sources [concat \
  [list $here/scan_shift_tb.sv $work/netlist.v $work/cells.v $work/extra_cells.v] \
  [glob $root/tb/macros/*.v]]
if {[catch {exec iverilog -g2012 -o $work/shift.vvp -s scan_shift_tb -I $work {*}$sources >& $work/compile.log}]} {
  fail "compile, see $work/compile.log"
}
catch {exec vvp -n $work/shift.vvp {*}$plusargs >& $work/shift.log}
set channel [open $work/shift.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {![regexp -line {^SCAN SHIFT PASS$} $log]} {
  fail "see $work/shift.log"
}
