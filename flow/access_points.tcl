# Preferred access points of instance pins, as the router stores them in the database.
# A pin's entry is its instance's pin access index and its points in block coordinates with their
# layers. The stored point is in the master's frame, so the instance's transform places it.

proc access_point_place {inst point} {
  lassign $point x y
  set place [odb::Point x $x $y]
  [$inst getTransform] apply $place
  return [list [$place getX] [$place getY]]
}

# Every instance pin of a standard cell on a signal or clock net: "inst/pin" -> {index points}.
proc preferred_access_points {} {
  set points [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set list {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend list [list {*}[access_point_place $inst [$point getPoint]] [[$point getLayer] getName]]
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" [list [$inst getPinAccessIdx] $list]
    }
  }
  return $points
}

# Pins in both sets whose points differ.
proc changed_access_points {before after} {
  set changed {}
  dict for {pin entry} $before {
    if {[dict exists $after $pin] && [lindex $entry 1] ne [lindex [dict get $after $pin] 1]} {
      lappend changed $pin
    }
  }
  return $changed
}

proc format_access_points {entry} {
  lassign $entry index list
  set text "index $index:"
  foreach point $list {
    lassign $point x y layer
    append text [format " (%.3f, %.3f) %s" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $layer]
  }
  if {![llength $list]} {
    append text " none"
  }
  return $text
}
