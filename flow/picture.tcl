proc write_picture {png title {heat {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set scale [expr {1200.0 / $width}]
  set margin 30

  set colours {u_intake #1b9e77 g_bank #7570b3 u_sched #d95f02 u_pacer #e7298a u_overcommit #66a61e u_csr #e6ab02}

  set svg [open [file rootname $png].svg w]
  puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" font-family="DejaVu Sans">} \
    [expr {round($width * $scale) + 2 * $margin}] [expr {round($height * $scale) + 2 * $margin + 30}]]
  puts $svg {<rect width="100%" height="100%" fill="white"/>}
  puts $svg [format {<text x="%d" y="%d" font-size="16">%s</text>} $margin 22 $title]
  puts $svg [format {<g transform="translate(%d %d) scale(%g -%g) translate(0 %g)">} \
    $margin [expr {$margin + 30}] $scale $scale [expr {-$height}]]
  puts $svg [format {<rect width="%g" height="%g" fill="#f4f4f4" stroke="black" stroke-width="0.3"/>} $width $height]

  # Cells are left out under a heat map. Only registers show their unit, because the gates lose
  # their unit names in synthesis.
  foreach inst [expr {[llength $heat] ? {} : [$block getInsts]}] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set colour #b0b0b0
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isSequential]} {
      foreach {unit unit_colour} $colours {
        if {[string first $unit $name] == 0} {
          set colour $unit_colour
          break
        }
      }
    }
    set box [$inst getBBox]
    puts $svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="%s"/>} \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]] $colour]
  }

  # heat map, {x0 y0 x1 y1 value} in um with 1 at full use
  foreach bin $heat {
    lassign $bin x0 y0 x1 y1 value
    set value [expr {min($value, 1.2) / 1.2}]
    set red [expr {round(255 * min(1.0, 2.0 * $value))}]
    set green [expr {round(255 * min(1.0, 2.0 * (1.0 - $value)))}]
    puts $svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="rgb(%d,%d,0)"/>} \
      $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $red $green]
  }

  # keep-out, from its placement blockage
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    puts $svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="#c0392b" fill-opacity="0.25" stroke="#c0392b" stroke-width="0.5"/>} \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  }

  # macros, with a bar on the pin edge
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set w [ord::dbu_to_microns [$box getDX]]
    set h [ord::dbu_to_microns [$box getDY]]
    puts $svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="#34495e" fill-opacity="0.85"/>} $x $y $w $h]
    set pin_x [expr {[$inst getOrient] eq "MY" ? $x + $w - 0.8 : $x}]
    puts $svg [format {<rect x="%.3f" y="%.3f" width="0.8" height="%.3f" fill="#f1c40f"/>} $pin_x $y $h]
  }

  # pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="black"/>} \
          [expr {[ord::dbu_to_microns [$box xMin]] - 0.3}] [expr {[ord::dbu_to_microns [$box yMin]] - 0.3}] \
          [expr {[ord::dbu_to_microns [$box getDX]] + 0.6}] [expr {[ord::dbu_to_microns [$box getDY]] + 0.6}]]
      }
    }
  }
  puts $svg {</g>}

  # legend
  set x $margin
  set y [expr {round($height * $scale) + $margin + 52}]
  if {[llength $heat]} {
    set legend {}
    foreach share {0.0 0.25 0.5 0.75 1.0} {
      set value [expr {$share / 1.2}]
      lappend legend "[expr {round(100 * $share)}]%" [format "rgb(%d,%d,0)" \
        [expr {round(255 * min(1.0, 2.0 * $value))}] [expr {round(255 * min(1.0, 2.0 * (1.0 - $value)))}]]
    }
  } else {
    set legend $colours
  }
  foreach {label colour} [concat $legend {macro #34495e keep-out #c0392b}] {
    puts $svg [format {<rect x="%d" y="%d" width="12" height="12" fill="%s"/><text x="%d" y="%d" font-size="13">%s</text>} \
      $x [expr {$y - 11}] $colour [expr {$x + 16}] $y $label]
    incr x 120
  }
  puts $svg {</svg>}
  close $svg

  exec convert [file rootname $png].svg $png
}
