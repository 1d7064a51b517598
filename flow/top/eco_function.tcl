# Functional ECO of the routed top, sourced by eco.tcl inside its routed edits, which place the new
# cells and route the changed nets. It makes the RTL's changes since the base netlist (flow/top/base),
# the synthesis of the top with the power sequencer, weight spine and register block of release 1.2.
# A new synthesis of the RTL, placed and routed anew, gives another layout, which missed setup by
# 70.7 ps at global route (the sequencer fix trial), so the changes are made here on the released
# layout. The result is proved against the new synthesis by sign-off's equivalence and against the
# RTL by its rtl check. The flow sources this inside a procedure, so the names that the procedures
# share are global.
#
# 1. Power sequencer. lmh_power_seq takes UP_WAIT with power-good high and the lanes no longer wanted
# (go_down) straight to DOWN_WAIT, where the base goes to UP_RESET. In the RTL every register that the
# change reaches reads state_next:
#   state             DOWN_WAIT (4'b1000) in place of UP_RESET
#   count, count_zero the count of DOWN_WAIT (0, zero flag 1) in place of UP_RESET's 15
#   request           0, since DOWN_WAIT is not among the requesting states
#   lane_clock_enable 0, since DOWN_WAIT is not among the clocked states
# clamp_enable (1) and lane_reset_n (0) read the same for both states, and no other register reads
# state_next. So with
#   turn = (state == UP_WAIT) & good & !keep_on & !step_waiting & !step_active
# (go_down is !(keep_on | step_waiting) & !step_active) each of those registers' D gets its base value
# ANDed with !turn where the new value is 0 and ORed with turn where it is 1. Under the synchronous
# reset the base values are the reset values, which these gates leave alone: state resets to
# DOWN_WAIT, count to 0 and count_zero to 1. Every input of turn is a register's output; the registers
# have only QN, so state == UP_WAIT is QN[3:1] all high and QN[0] low.
#
# 2. Lane clamps' power-good (section below). 3. ERROR.CONFIG with BUSY (at the end).

set ::function_eco_registers {
  state0 {u_power_seq.state[0]$_SDFF_PP0_}
  state1 {u_power_seq.state[1]$_SDFF_PP0_}
  state2 {u_power_seq.state[2]$_SDFF_PP0_}
  state3 {u_power_seq.state[3]$_SDFF_PP1_}
  count0 {u_power_seq.count[0]$_SDFFE_PP0P_}
  count1 {u_power_seq.count[1]$_SDFFE_PP0P_}
  count2 {u_power_seq.count[2]$_SDFFE_PP0P_}
  count3 {u_power_seq.count[3]$_SDFFE_PP0P_}
  count_zero {u_power_seq.count_zero$_SDFFE_PP1P_}
  request {u_power_seq.request$_SDFF_PP0_}
  lane_clock_enable {u_power_seq.lane_clock_enable$_SDFF_PP0_}
  keep_on {u_power_seq.keep_on$_SDFFE_PP0P_}
  good {u_power_good_sync.q$_DFF_P_}
  step_waiting {u_step_seq.step_waiting$_SDFF_PP0_}
  step_active {u_step_seq.step_active$_SDFF_PP0_}
}

proc function_eco_pin {key pin} {
  set inst [dict get $::function_eco_registers $key]
  set found [get_pins -quiet [list "$inst/$pin"]]
  if {[llength $found] != 1} { error "function ECO: no pin $pin on $inst" }
  return $found
}

proc function_eco_net {key} {
  set net [get_nets -quiet -of_objects [function_eco_pin $key QN]]
  if {[llength $net] != 1} { error "function ECO: the output of [dict get $::function_eco_registers $key] has no net" }
  return $net
}

# Location of a register, in microns, for a new gate beside it
proc function_eco_location {key} {
  set block [ord::get_db_block]
  set inst [$block findInst [dict get $::function_eco_registers $key]]
  if {$inst eq "NULL"} { error "function ECO: no instance [dict get $::function_eco_registers $key]" }
  set box [$inst getBBox]
  set dbu [$block getDefUnits]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

# A gate with its inputs on the given nets and its output on a new net, placed beside a register
proc function_eco_gate {name master inputs near} {
  make_instance $name $master
  place_inst -name $name -location [function_eco_location $near] -status PLACED
  foreach {pin net} $inputs {
    connect_pin $net [get_pins [list "$name/$pin"]]
  }
  set out [make_net ${name}_net]
  connect_pin $out [get_pins [list "$name/Y"]]
  return $out
}

set function_eco_count 0
foreach key [dict keys $::function_eco_registers] { function_eco_pin $key QN }

# turn and its complement
set up_wait_high [function_eco_gate function_eco_up_wait AND3x1_ASAP7_75t_R \
  [list A [function_eco_net state1] B [function_eco_net state2] C [function_eco_net state3]] state1]
set not_wanted [function_eco_gate function_eco_not_wanted AND3x1_ASAP7_75t_R \
  [list A [function_eco_net keep_on] B [function_eco_net step_waiting] C [function_eco_net step_active]] keep_on]
set up_wait_good [function_eco_gate function_eco_up_wait_good NOR2x1_ASAP7_75t_R \
  [list A [function_eco_net state0] B [function_eco_net good]] state0]
set turn [function_eco_gate function_eco_turn AND3x1_ASAP7_75t_R \
  [list A $up_wait_high B $not_wanted C $up_wait_good] state0]
set no_turn [function_eco_gate function_eco_no_turn NAND3x1_ASAP7_75t_R \
  [list A $up_wait_high B $not_wanted C $up_wait_good] state0]
incr function_eco_count 5

# Each register's D moves from its base net to the gate's output
foreach {key kind} {state0 and state1 and state2 and state3 or count0 and count1 and count2 and count3 and
                    count_zero or request and lane_clock_enable and} {
  set d_pin [function_eco_pin $key D]
  set base [get_nets -of_objects $d_pin]
  if {[llength $base] != 1} { error "function ECO: D of [dict get $::function_eco_registers $key] has no net" }
  disconnect_pin $base $d_pin
  if {$kind eq "and"} {
    set out [function_eco_gate function_eco_$key AND2x2_ASAP7_75t_R [list A $base B $no_turn] $key]
  } else {
    set out [function_eco_gate function_eco_$key OR2x2_ASAP7_75t_R [list A $base B $turn] $key]
  }
  connect_pin $out $d_pin
  incr function_eco_count
  puts "Function ECO: [dict get $::function_eco_registers $key]/D now [get_full_name $out], $kind of [get_full_name $base]"
}
puts "Function ECO: $function_eco_count cells added in the power sequencer's next state"

# 2. Lane clamps' power-good. The base synchronizes pwr_lane_good in each lane's spine stage
# (g_lane[i].u_good_sync: stage1, then q, whose QN feeds the clamp register). The RTL has one register
# a lane, good_stage[i], loaded from the sequencer's synchronizer u_power_good_sync.q. In the base, q's
# D is an inverter of stage1's QN; that inverter now takes u_power_good_sync.q's QN instead, so q holds
# the sequencer's power-good one cycle later and is renamed good_stage[i] as the new synthesis names it.
# stage1 goes, and the scan chain that ran through it closes over the gap: the flop that read its QN
# as scan input reads stage1's own scan input instead.

proc function_eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "function ECO: no instance $name" }
  return $inst
}

proc function_eco_iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "function ECO: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

set sequencer_good [function_eco_iterm_net [function_eco_inst {u_power_good_sync.q$_DFF_P_}] QN]
set removed 0
for {set lane 0} {$lane < 8} {incr lane} {
  set first [function_eco_inst "u_weight_spine.g_lane\[$lane\].u_good_sync.stage1\$_DFF_P_"]
  set second [function_eco_inst "u_weight_spine.g_lane\[$lane\].u_good_sync.q\$_DFF_P_"]
  set first_out [function_eco_iterm_net $first QN]
  set scan_in [function_eco_iterm_net $first SI]

  # The inverter ahead of the second flop's D, fed by the first flop alone
  set inverter [[[function_eco_iterm_net $second D] getFirstOutput] getInst]
  if {![string match INVx* [[$inverter getMaster] getName]] || [function_eco_iterm_net $inverter A] ne $first_out} {
    error "function ECO: lane $lane: [$second getName]/D is not an inverter of [$first getName]/QN"
  }
  set inverter_a [get_pins [list "[$inverter getName]/A"]]
  disconnect_pin [get_nets [list [$first_out getName]]] $inverter_a
  connect_pin [get_nets [list [$sequencer_good getName]]] $inverter_a

  # Scan chain over the gap; the first flop's output must then be free
  foreach iterm [$first_out getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] ne "SI"} {
      error "function ECO: lane $lane: [$first getName]/QN still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pin [get_pins [list "[[$iterm getInst] getName]/SI"]]
    disconnect_pin [get_nets [list [$first_out getName]]] $pin
    connect_pin [get_nets [list [$scan_in getName]]] $pin
  }
  set first_name [$first getName]
  set first_out_name [$first_out getName]
  delete_instance [get_cells [list $first_name]]
  delete_net [get_nets [list $first_out_name]]
  incr removed

  # Names in the database keep the netlist's escaped brackets
  set new_name [string map [list "\[" "\\\[" "\]" "\\\]"] "u_weight_spine.good_stage\[$lane\]\$_DFF_P_"]
  $second rename $new_name
  puts "Function ECO: lane $lane: $new_name from [$sequencer_good getName] through [$inverter getName], $first_name removed"
}
puts "Function ECO: $removed synchronizer flops removed from the lane stages"

# 3. ERROR.CONFIG with BUSY. new_errors[2] is ctrl_start & !config_ok; the base has ctrl_start & !busy &
# !config_ok, an AND5 whose E input is !busy (levels[2:0] zero and busy_flag low, from their QN), on
# the set input (B2) of error_bits[2]'s AO32. An AND4 of its other four inputs takes its place.

set error_flop [function_eco_inst {u_regs.error_bits[2]$_SDFF_PP0_}]
set error_gate [[[function_eco_iterm_net $error_flop D] getFirstOutput] getInst]
if {![string match AO32x* [[$error_gate getMaster] getName]]} { error "function ECO: error_bits\[2\]/D is not an AO32" }
set set_term [[[function_eco_iterm_net $error_gate B2] getFirstOutput] getInst]
if {![string match AND5x* [[$set_term getMaster] getName]]} { error "function ECO: the set input of error_bits\[2\] is not an AND5" }
set not_busy [[[function_eco_iterm_net $set_term E] getFirstOutput] getInst]
set not_busy_inputs {}
foreach iterm [$not_busy getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend not_busy_inputs [string map {"\\" ""} [[[[$iterm getNet] getFirstOutput] getInst] getName]]
  }
}
if {[lsort $not_busy_inputs] ne [lsort [list {u_regs.busy_flag$_SDFFE_PP0P_} {u_status_crossing.levels[0]$_SDFFE_PP0P_} \
                                              {u_status_crossing.levels[1]$_SDFFE_PP0P_} {u_status_crossing.levels[2]$_SDFFE_PP0P_}]]} {
  error "function ECO: input E of [$set_term getName] is not !busy: $not_busy_inputs"
}

set set_name [$set_term getName]
set set_out [function_eco_iterm_net $set_term Y]
set set_inputs {}
foreach pin {A B C D} { lappend set_inputs $pin [get_nets [list [[function_eco_iterm_net $set_term $pin] getName]]] }
set set_location [$set_term getLocation]
set dbu [[ord::get_db_block] getDefUnits]
delete_instance [get_cells [list $set_name]]
make_instance function_eco_config_error AND4x1_ASAP7_75t_R
place_inst -name function_eco_config_error -status PLACED \
  -location [list [expr {[lindex $set_location 0] / double($dbu)}] [expr {[lindex $set_location 1] / double($dbu)}]]
foreach {pin net} $set_inputs { connect_pin $net [get_pins [list "function_eco_config_error/$pin"]] }
connect_pin [get_nets [list [$set_out getName]]] [get_pins function_eco_config_error/Y]
puts "Function ECO: [$set_out getName] of error_bits\[2\] now AND4 function_eco_config_error in place of AND5 $set_name, without !busy"
