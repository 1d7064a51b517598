# The loader's registers on a clock branch of their own from the clock root. The tree clocked them
# about 30 ps after the mean arrival of the top's registers at FF and as far before it at SS (top route
# 7, first build), the worst way round for the hidden-state inputs, whose budgets count from that mean:
# their hold at FF then took eight hold buffers, and those buffers their setup at SS.
#
# A trunk buffer beside the registers drives a leaf buffer for each group of up to 20 of them, and a
# chain of repeaters brings the clock to the trunk. Each net on the way up the tree from the registers'
# old leaves is tried as the chain's source, with repeaters of a few sizes and spacings, since the mix of
# cell and wire delay sets how the branch moves at SS against FF. The branch kept is the one earliest at
# FF and latest at SS (the FF lead counting more than the SS lag) that stays within
# LOADER_CLOCK_SPREAD_PS of the mean at both corners, inside the 5% of the period that sign-off allows
# registers on port paths.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spread [expr {$::env(LOADER_CLOCK_SPREAD_PS)}]

# The loader's registers beside the west pins: the first registers of the hidden-state inputs and the
# stages behind them, so that the branch adds no skew inside the loader. A few that placement put further
# east (the beat count, hs_tready) keep their leaves in the tree, where a leaf beside them serves them
# better.
set west [expr {[[$block getCoreArea] xMin] + 40 * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  if {![string match {u_hs_loader.*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  if {[[$inst getMaster] isBlock] || [lindex [$inst getLocation] 0] > $west} continue
  lappend registers $inst
}
if {[llength $registers] < 500} { error "expected some 540 of the loader's registers beside the west pins, found [llength $registers]" }

# Candidate sources: the nets up the tree from the registers' old leaf nets, those behind an even number
# of the tree's inverters, since the others carry the other clock edge
set ancestors {}
set sources {}
foreach inst $registers {
  set net [[[$inst findITerm CLK] getNet] getFirstOutput]
  set inverted 0
  while {$net ne "NULL"} {
    set input [[$net getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    if {[string match {*INV*} [[[$net getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set up [$input getNet]
    if {$up ni $ancestors} { lappend ancestors $up }
    if {!$inverted && $up ni $sources} { lappend sources $up }
    set net [$up getFirstOutput]
  }
}

# Mean clock arrival of the top's registers, late at SS and early at FF, as the 2-corner session gives it
proc mean_arrivals {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq ""} continue
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  list [expr {$late / $count}] [expr {$early / $count}]
}
proc branch_arrivals {registers} {
  set late 0.0
  set early 0.0
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $registers]}] [expr {$early / [llength $registers]}]
}

# Leaf groups of up to 20 registers, in order up the west edge
set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $registers]
set groups [expr {([llength $sorted] + 19) / 20}]
set per_group [expr {([llength $sorted] + $groups - 1) / $groups}]

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set trunk [odb::dbInst_create $block $trunk_master loader_clock_trunk]
set trunk_net [odb::dbNet_create $block loader_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
set sum_x 0
set sum_y 0
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set leaf [odb::dbInst_create $block $leaf_master loader_clock_leaf_$group]
  set leaf_net [odb::dbNet_create $block loader_clock_leaf_net_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  set x 0
  set y 0
  foreach inst $members {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $leaf_net
    lassign [$inst getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  incr sum_x $x
  incr sum_y $y
}
$trunk setLocation [expr {$sum_x / $groups}] [expr {$sum_y / $groups}]

set source_names [lmap net $sources { $net getName }]

# Old leaves left with no register
foreach name [lmap net $ancestors { $net getName }] {
  set source [$block findNet $name]
  if {$source eq "NULL"} continue
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    set output [$buffer findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "Loader clock: [$buffer getName] drives nothing now and is removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}

# Drop the sources that went with them
set sources [lmap name $source_names { expr {[set net [$block findNet $name]] ne "NULL" ? $net : [continue]} }]
$trunk setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# Try each source, with repeaters of a few sizes and spacings between the source's driver and the trunk.
# The mix of cell and wire delay sets how the branch moves at SS against FF.
set trunk_input [$trunk findITerm A]
proc build_branch {source trunk_input repeater_master spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    set start [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
    set from [list [expr {([$start xMin] + [$start xMax]) / 2}] [expr {([$start yMin] + [$start yMax]) / 2}]]
  } else {
    set from [[$driver getInst] getLocation]
  }
  set to [[$trunk_input getInst] getLocation]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int($length / ($spacing * $dbu))}]
  set repeaters {}
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {int([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {int([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
    set repeater [odb::dbInst_create $block $repeater_master loader_clock_repeater_$index]
    set out [odb::dbNet_create $block loader_clock_repeater_net_$index]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set net $out
  }
  $trunk_input connect $net
  estimate_parasitics -placement
  return $repeaters
}
proc remove_branch {repeaters trunk_input} {
  $trunk_input disconnect
  foreach repeater [lreverse $repeaters] {
    set out [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
}

set best {}
foreach source $sources {
  foreach {master spacing} {BUFx24_ASAP7_75t_R 150 BUFx16f_ASAP7_75t_R 120 BUFx16f_ASAP7_75t_R 80 BUFx12f_ASAP7_75t_R 120
    BUFx12f_ASAP7_75t_R 100 BUFx12f_ASAP7_75t_R 80 BUFx8_ASAP7_75t_R 150 BUFx8_ASAP7_75t_R 100 BUFx6f_ASAP7_75t_R 160
    BUFx6f_ASAP7_75t_R 140 BUFx6f_ASAP7_75t_R 120 BUFx5_ASAP7_75t_R 160 BUFx4_ASAP7_75t_R 200} {
    set repeaters [build_branch $source $trunk_input [[ord::get_db] findMaster $master] $spacing]
    lassign [mean_arrivals] mean_late mean_early
    lassign [branch_arrivals $registers] late early
    set ss [expr {$late - $mean_late}]
    set ff [expr {$early - $mean_early}]
    set fits [expr {abs($ss) <= $spread && abs($ff) <= $spread}]
    puts [format "Loader clock from %s through %d %s: %+.1f ps at SS, %+.1f ps at FF against the mean%s" \
      [$source getName] [llength $repeaters] $master $ss $ff [expr {$fits ? "" : " (too far)"}]]
    set score [expr {$ff - 0.4 * $ss}]
    if {$fits && ($best eq "" || $score < [lindex $best 0])} { set best [list $score $source $master $spacing $ss $ff] }
    remove_branch $repeaters $trunk_input
    if {[llength $repeaters] == 0} break
  }
}
if {$best eq ""} { error "no net of the tree clocks the loader within $spread ps of the mean" }
lassign $best miss source master spacing ss ff
set repeaters [build_branch $source $trunk_input [[ord::get_db] findMaster $master] $spacing]
detailed_placement
estimate_parasitics -placement
lassign [mean_arrivals] mean_late mean_early
lassign [branch_arrivals $registers] late early
puts [format "Loader clock: %d registers on %d leaves from %s through %d repeaters and a trunk, %+.1f ps at SS and %+.1f ps at FF against the mean" \
  [llength $registers] $groups [$source getName] [llength $repeaters] [expr {$late - $mean_late}] [expr {$early - $mean_early}]]
