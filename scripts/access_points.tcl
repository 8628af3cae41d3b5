# Access points of a routed database, as stored and as the router finds them again.
#
# Reads ODB and writes REPORT. For every instance pin on a signal or clock net it takes the
# preferred access points stored in the database (the ones that the last router session wrote),
# then runs the router's pin access in this session, as the ECO stage's router does before it
# routes, and takes them again. It counts the pins whose preferred points changed and, for the
# nets named in NETS (space-separated, may be empty), lists each pin with its shapes, its points
# before and after, and the vias of the net's wire that land on the pin.
#
# REMOVE_FILLERS=1 takes fill out first, as the ECO stage does. A run that cannot read a file or
# finds a named net missing stops with an error.
#
# Run: ODB=... REPORT=... NETS="..." openroad -no_init -exit scripts/access_points.tcl
source flow/settings.tcl

foreach name {ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set named_nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}]
set remove_fill [expr {[info exists ::env(REMOVE_FILLERS)] && $::env(REMOVE_FILLERS)}]

read_db $::env(ODB)
set block [ord::get_db_block]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

source flow/access_points.tcl

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Via places of a net's wire, in block coordinates with their lower metal layer.
proc wire_vias {net} {
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $vias
  }
  set decoder [odb::dbWireDecoder]
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set last [$decoder getPoint]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend vias [list {*}[lrange $last 0 1] [[$via getBottomLayer] getName] [$via getName]]
      }
      default {
        if {$opcode in {4 5}} {
          set last [$decoder getPoint]
        }
      }
    }
  }
  return $vias
}

set before [preferred_access_points]
set stored [llength [dict keys $before]]
set without 0
dict for {pin entry} $before {
  if {![llength [lindex $entry 1]]} {
    incr without
  }
}
puts $report "database: $::env(ODB)"
puts $report "instance pins on signal and clock nets: $stored, of which $without have no stored preferred point"

if {$remove_fill} {
  remove_fillers
  puts $report "fill removed before pin access"
}
pin_access
set after [preferred_access_points]

dict for {pin entry} $before {
  if {![dict exists $after $pin]} {
    error "pin $pin lost after pin access"
  }
}
set changed [changed_access_points $before $after]
puts $report "pins whose preferred points differ after pin access in this session: [llength $changed]"
foreach pin [lrange $changed 0 19] {
  puts $report "  $pin stored [format_access_points [dict get $before $pin]] now [format_access_points [dict get $after $pin]]"
}
if {[llength $changed] > 20} {
  puts $report "  ... [expr {[llength $changed] - 20}] more"
}

foreach name $named_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  puts $report "net $name:"
  set vias [wire_vias $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    puts $report "  $pin ([[$inst getMaster] getName]) box ([um [$box xMin]], [um [$box yMin]]) - ([um [$box xMax]], [um [$box yMax]])"
    if {[dict exists $before $pin]} {
      puts $report "    stored [format_access_points [dict get $before $pin]]"
      puts $report "    now    [format_access_points [dict get $after $pin]]"
    }
    foreach via $vias {
      lassign $via x y layer via_name
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        puts $report "    wire via $via_name at ([um $x], [um $y]) from $layer"
      }
    }
  }
}
close $report
