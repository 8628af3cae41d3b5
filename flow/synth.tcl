yosys -import
source flow/settings.tcl

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# LIBRARY CELLS AS BLACK BOXES
# The wrappers instantiate the macros and the kit's RVT clock gate.
set clock_gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [lsort -unique [concat $slow_libs [list $clock_gate_lib]]] {
  read_liberty -lib $lib
}

# READ RTL
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
# Arrays of at most four words become registers before the memory passes, which would otherwise
# merge their words into wide ones and rename them: in release_3 the scheduler's four deficit
# counters came out as two 18-bit words, class 1's bits as u_sched.deficit[0][9] to [17], and the
# sign-off rtl check did not match them to the RTL's u_sched.deficit[1]. With this step the
# registers keep the RTL's names (55,220 cells against 54,788, the same area).
yosys proc
yosys memory_collect
yosys memory_map r:SIZE<=4

# GENERIC SYNTHESIS
# csch_bank_arbiter keeps its own module through the flatten, because the ECO replaces it.
synth -top $design -flatten -noabc
opt -purge

# REGISTER NAMES
# Flops are named after the bit they drive, so that scan, CTS and the ECO can find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $primary_vt]_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
# about four gate inputs
puts $file "set_load 3.9"
close $file

setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1205 -constr $constraints {*}$lib_args {*}$dont_use_args

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# REPORTS
tee -o $build_dir/1_synth_stat.txt stat {*}$lib_args
tee -q -o $build_dir/1_synth_stat.json stat -json {*}$lib_args

# The log copy also holds the Liberty reader's messages ahead of the JSON.
package require json
set file [open $build_dir/1_synth_stat.json]
set text [read $file]
close $file
set totals [dict get [json::json2dict [string range $text [string first "\{" $text] end]] design]
set macro_count 0
dict for {type count} [dict get $totals num_cells_by_type] {
  if {$type in $macro_masters} {
    incr macro_count $count
  }
}
log [format "CELL COUNT %d standard cells and %d macros, %.0f um2 in all" \
  [expr {[dict get $totals num_cells] - $macro_count}] $macro_count [dict get $totals area]]

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
