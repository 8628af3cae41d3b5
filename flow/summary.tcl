# Writes the figures of a stage in the run table's terms: slack at both corners, cell count and
# share, area and utilisation.
proc write_stage_summary {file} {
  set block [ord::get_db_block]
  set cell_count 0
  set slvt_count 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set summary [open $file w]
  puts $summary [format "wns_ps           %.1f" [worst_slack -corner slow -max]]
  puts $summary [format "tns_ps           %.1f" [total_negative_slack -corner slow -max]]
  puts $summary [format "hold_slow_ps     %.1f" [worst_slack -corner slow -min]]
  puts $summary [format "hold_fast_ps     %.1f" [worst_slack -corner fast -min]]
  puts $summary [format "cells            %d" $cell_count]
  puts $summary [format "slvt_pct         %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
  puts $summary [format "cell_area_um2    %.0f" $cell_area]
  puts $summary [format "utilisation_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
}
