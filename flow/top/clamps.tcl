# Each clamp gate is the first cell that its lane output meets: it is fixed in the top's rows beside the
# lane pin that drives it, and the net from the pin to the gate is kept as it is. A buffer there would be
# an always-on cell whose input floats while VDD_LANE is off (top route 5 had 352 of them). Nets from one
# lane to the next are kept too, since a top cell on them would be always-on with an unpowered driver.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Free stretches of each row, with the taps and lanes taken out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
  }
}

proc is_free {row_name left right} {
  upvar taken taken
  if {![dict exists $taken $row_name]} { return 1 }
  foreach span [dict get $taken $row_name] {
    if {$right > [lindex $span 0] && $left < [lindex $span 1]} { return 0 }
  }
  return 1
}

# Clamp gates and the lane pins that drive them
set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_clamp_*.u_gate} [$inst getName]]} { lappend gates $inst }
}
if {[llength $gates] != 96} { error "expected 96 clamp gates, found [llength $gates]" }

set kept 0
foreach gate $gates {
  set net [[$gate findITerm A] getNet]
  set pin {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lmh_lane"} { set pin $iterm }
  }
  if {$pin eq {}} { error "[$gate getName]: its input comes from no lane pin" }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest free place, by distance from the pin to the gate's centre, row by row outwards
  set width [[$gate getMaster] getWidth]
  set nearby {}
  foreach entry $rows {
    set offset [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $pin_y)}]
    if {$offset <= 30 * $dbu} { lappend nearby [list $offset {*}$entry] }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $nearby] {
    lassign $entry offset row x1 y1 x2 y2
    if {$best ne {} && $offset >= [lindex $best 0]} break
    set site [[$row getSite] getWidth]
    set start [expr {$x1 + ($pin_x - $width / 2 - $x1) / $site * $site}]
    for {set step 0} {$step * $site <= 30 * $dbu} {incr step} {
      if {$best ne {} && $offset + $step * $site >= [lindex $best 0]} break
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $x1 || $x + $width > $x2} continue
        if {[is_free [$row getName] $x [expr {$x + $width}]]} {
          set distance [expr {$offset + abs($x + $width / 2 - $pin_x)}]
          if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $row $x $y1] }
        }
      }
    }
  }
  if {$best eq {}} { error "[$gate getName]: no free site within 30 um of its lane pin" }
  lassign $best distance row x y
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
  $net setDoNotTouch 1
  incr kept
}
puts "Clamp gates fixed beside their lane pins: $kept"

# Nets from lane to lane
set lane_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set lanes 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lmh_lane"} { incr lanes } else { incr others }
  }
  if {$lanes >= 2 && $others == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr lane_nets
  }
}
puts "Nets from lane to lane kept free of top cells: $lane_nets"
