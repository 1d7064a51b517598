# The eight lane clock pins at one arrival. Each lane's outputs feed the next lane's inputs with no top
# cell between them, so a lane clocked later than its western neighbour takes the whole skew out of the
# hold of those inputs (lane 4 to lane 5 missed hold by 24 ps at FF with the tree's 50 ps spread, top
# route 7, first build). A lane later than the lanes' median at FF first gets its leaf buffer resized or
# moved to a net further up the lanes' tree, whichever comes nearest the median; then, from east to west,
# a lane that is still too early for its eastern neighbour gets delay buffers beside its clock pin.
# Delaying every lane to the latest one instead had moved the lanes' registers 35 ps further behind the
# top's, which flat timing and the top's hold paid for.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lmh_lane" ? [$inst getName] : [continue]}
}]]

proc lane_arrival {lane} { get_property [get_pins $lane/clk] arrival_min_rise }

estimate_parasitics -placement
set arrivals [lsort -real [lmap lane $lanes { lane_arrival $lane }]]
set target [expr {([lindex $arrivals 3] + [lindex $arrivals 4]) / 2.0}]

# Late lanes: the leaf buffer on a net further up, in the size that comes nearest
foreach lane $lanes {
  set before [lane_arrival $lane]
  if {$before - $target <= 6.0} continue
  set leaf [[[[$block findInst $lane] findITerm clk] getNet] getFirstOutput]
  set buffer [$leaf getInst]
  set input [$buffer findITerm A]
  set home [$input getNet]
  set best [list [expr {abs($before - $target)}] $home [[$buffer getMaster] getName]]
  set candidates [list $home]
  set net $home
  set inverted 0
  while {[$net getFirstOutput] ne "NULL" && [[[$net getFirstOutput] getInst] findITerm A] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match {*INV*} [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
    # A net behind an odd number of the tree's inverters has the other clock edge
    if {!$inverted} { lappend candidates $net }
  }
  foreach net $candidates {
    foreach master {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
      $input disconnect
      $input connect $net
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([lane_arrival $lane] - $target)}]
      if {$miss < [lindex $best 0]} { set best [list $miss $net $master] }
    }
  }
  lassign $best miss net master
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts [format "Lane clock: %s from %.1f to %.1f ps at FF, its leaf %s on %s, the lanes' median %.1f" \
    $lane $before [lane_arrival $lane] $master [$net getName] $target]
}

# Then from east to west, each lane is delayed until it is at most LANE_CLOCK_EAST_LEAD_PS earlier than
# the lane east of it, whose inputs it drives
set added 0
set east_arrival ""
foreach lane [lreverse $lanes] {
  set before [lane_arrival $lane]
  if {$east_arrival ne ""} {
    set floor [expr {$east_arrival - $::env(LANE_CLOCK_EAST_LEAD_PS)}]
    set box [[[$block findInst $lane] findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set step 0} {$step < 8 && [lane_arrival $lane] < $floor - 3.0} {incr step} {
      insert_buffer -load_pins [get_pins $lane/clk] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay_net
      estimate_parasitics -placement
      incr added
    }
  }
  set east_arrival [lane_arrival $lane]
  puts [format "Lane clock: %s at %.1f ps at FF (%+.1f)" $lane $east_arrival [expr {$east_arrival - $before}]]
}
puts "Lane clock: $added delay buffers"
detailed_placement
estimate_parasitics -placement
