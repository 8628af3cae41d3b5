read_db $::env(SCAN_ODB)
set work $::env(SCAN_WORK)
set block [ord::get_db_block]

write_verilog $work/netlist.v

# PORT HOOKUP
# Shift mode: both clocks from the bench clock, resets released, scan_en and
# scan_mode high, every other input low.
set hookup {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bit ""
  if {[regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> base bit]} {
    set port "\\$base\[$bit\] "
  } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set port "$base\[$bit\]"
  } else {
    set base $name
    set port $name
  }
  set signal [expr {$bit eq "" ? $base : "$base\[$bit\]"}]

  if {[$bterm getIoType] eq "OUTPUT"} {
    set value [expr {$base eq "scan_out" ? $signal : ""}]
  } elseif {$base in {clk_core clk_csr}} {
    set value clk
  } elseif {$base in {rst_core_n rst_csr_n scan_en scan_mode}} {
    set value 1'b1
  } elseif {$base eq "scan_in"} {
    set value $signal
  } else {
    set value 1'b0
  }
  dict lappend hookup $base [list $port $bit $value]
}

# A bus port whose bits are not escaped is connected as one vector
set lines {}
dict for {base bits} $hookup {
  lassign [lindex $bits 0] port bit value
  if {[string match "\\\\*" $port] || $bit eq ""} {
    foreach item $bits {
      lassign $item port bit value
      lappend lines "    .$port ($value)"
    }
  } elseif {$base in {scan_in scan_out}} {
    lappend lines "    .$base ($base)"
  } elseif {$value eq ""} {
    lappend lines "    .$base ()"
  } else {
    lappend lines "    .$base ({[llength $bits]{$value}})"
  }
}
set channel [open $work/dut_ports.vh w]
puts $channel [join $lines ",\n"]
close $channel

# MASTERS IN USE
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
set channel [open $work/masters.txt w]
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $channel "$name $signals"
}
close $channel
