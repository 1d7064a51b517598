# Clock edits on the routed top, on extracted parasitics, ahead of the timing repair. Sourced by the ECO
# with the parasitics read back for every scene; the caller routes the edits.
#
# Top sign-off 5 failed its clock checks on two things that the tree was built for on estimated wires:
# the loader's own branch (loader_clock.tcl) reached its registers 33 ps before the mean of the top's
# registers at SS and 29 ps before it at FF, where the tree's stage had read +21.7 and -3.9 ps on
# estimated wires, so 13 port registers lay over the 5% of the period that sign-off allows; and one
# register that the tree builder hung on a trunk net, u_power_seq.lane_clock_enable, read 62.8 ps of
# clock slew at TT against 60.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Early and late clock arrival of a pin at a scene, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp {\(core_clk \^\) r ([-+0-9.eE]+):([-+0-9.eE]+)} $text -> early late]} {
    error "clock edits: no arrival of core_clk at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Clock pins of the top's own rising-edge registers of core_clk, the lanes and clock gates aside
set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gate 1 }
  }
  if {!$gate} { lappend register_pins $pin }
}

proc mean_late {pins scene} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [lindex [clock_arrival $pin $scene] 1]}] }
  expr {$sum / [llength $pins]}
}

# Register clock pins over the slew limit
# Sign-off allows 60 ps at TT, and the slow corner's slew, which this session reads, is the larger. On
# route 9 the pin above read 64.8 ps here and the next 58.4 ps (39.6 ps at TT in sign-off). A pin over
# 60 ps gets a leaf buffer of its own beside it.
set slew_limit 60.0
set slow_pins {}
foreach pin $register_pins {
  if {[get_property $pin slew_max_rise] > $slew_limit} { lappend slow_pins $pin }
}
foreach pin $slow_pins {
  set name [get_full_name $pin]
  set before [get_property $pin slew_max_rise]
  set box [[$block findITerm $name] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set leaf [insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name clock_slew_leaf -net_name clock_slew_leaf_net]
  puts [format "Clock edits: %s had %.1f ps of clock slew at SS, now %.1f ps behind %s" \
    $name $before [get_property $pin slew_max_rise] [get_full_name $leaf]]
}
puts "Clock edits: [llength $slow_pins] register clock pins over $slew_limit ps of slew"

# Loader branch against the mean
# Every register on the branch must lie within 5% of the period of the mean arrival at SS and at FF; the
# repair aims at 80% of that. A buffer at the trunk's input delays the whole branch, and of the sizes that
# bring every register within the aim at both corners, the one that delays it least is kept, since
# the hidden-state inputs' hold at FF pays for the delay.
set aim [expr {0.8 * 0.05 * 833.0}]
set branch_pins [get_pins -of_objects [get_nets loader_clock_leaf_net_*] -filter "direction == input"]
if {[llength $branch_pins] < 500} { error "clock edits: expected some 513 registers on the loader's branch, found [llength $branch_pins]" }
proc branch_deviation {branch_pins register_pins} {
  set result {}
  foreach scene {slow fast} {
    set mean [mean_late $register_pins $scene]
    set earliest ""
    set latest ""
    foreach pin $branch_pins {
      set late [lindex [clock_arrival $pin $scene] 1]
      if {$earliest eq "" || $late < $earliest} { set earliest $late }
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    lappend result [expr {$earliest - $mean}] [expr {$latest - $mean}]
  }
  return $result
}

lassign [branch_deviation $branch_pins $register_pins] slow_early slow_late fast_early fast_late
puts [format "Clock edits: loader branch from %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF against the mean" \
  $slow_early $slow_late $fast_early $fast_late]
set worst [tcl::mathfunc::max [expr {abs($slow_early)}] [expr {abs($slow_late)}] [expr {abs($fast_early)}] [expr {abs($fast_late)}]]
if {$worst > $aim} {
  set trunk_input [get_pins loader_clock_trunk/A]
  set box [[$block findITerm loader_clock_trunk/A] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set delay [insert_buffer -load_pins $trunk_input -buffer_cell BUFx16f_ASAP7_75t_R -location $location \
    -buffer_name loader_clock_delay -net_name loader_clock_delay_net]
  set best {}
  foreach master {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    replace_cell $delay $master
    lassign [branch_deviation $branch_pins $register_pins] slow_early slow_late fast_early fast_late
    set worst [tcl::mathfunc::max [expr {abs($slow_early)}] [expr {abs($slow_late)}] [expr {abs($fast_early)}] [expr {abs($fast_late)}]]
    puts [format "Clock edits: loader branch behind %s from %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
      $master $slow_early $slow_late $fast_early $fast_late]
    set fits [expr {$worst <= $aim}]
    if {$fits} {
      if {$best eq "" || ![lindex $best 0] || $slow_early < [lindex $best 3]} { set best [list 1 $master $worst $slow_early] }
    } elseif {$best eq "" || (![lindex $best 0] && $worst < [lindex $best 2])} {
      set best [list 0 $master $worst $slow_early]
    }
  }
  lassign $best fits master worst
  replace_cell $delay $master
  puts [format "Clock edits: loader branch behind %s, within %.1f ps of the mean%s" $master $worst \
    [expr {$fits ? "" : " (over the aim of [format %.1f $aim] ps)"}]]
}
