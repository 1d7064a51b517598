# The eight lane clock pins at one arrival. Each lane's outputs feed the next lane's inputs with no top
# cell between them, so a lane clocked later than its western neighbour takes the whole skew out of the
# hold of those inputs (lane 4 to lane 5 missed hold by 24 ps at FF with the tree's 50 ps spread, top
# route 7b). The early lanes get delay buffers beside their clock pins until they meet the latest at FF.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lmh_lane" ? [$inst getName] : [continue]}
}]]

proc lane_arrival {lane} { get_property [get_pins $lane/clk] arrival_min_rise }

estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap lane $lanes { lane_arrival $lane }]]
set added 0
foreach lane $lanes {
  set box [[[$block findInst $lane] findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set before [lane_arrival $lane]
  for {set step 0} {$step < 8 && $latest - [lane_arrival $lane] > 6.0} {incr step} {
    insert_buffer -load_pins [get_pins $lane/clk] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay_net
    estimate_parasitics -placement
    incr added
  }
  puts [format "Lane clock: %s from %.1f to %.1f ps at FF, the latest lane at %.1f" $lane $before [lane_arrival $lane] $latest]
}
puts "Lane clock: $added delay buffers"
detailed_placement
estimate_parasitics -placement
