# Functional ECO of the power sequencer on the routed top, sourced by eco.tcl inside its routed edits,
# which place the new cells and route the changed nets.
#
# The top's layout is built from its base netlist (flow/top/base), the synthesis of the top with the
# power sequencer of release 1.2. Since then lmh_power_seq takes UP_WAIT with power-good high and the
# lanes no longer wanted (go_down) straight to DOWN_WAIT, where the base goes to UP_RESET. A new
# synthesis of that RTL, placed and routed anew, gave a different layout that missed setup by 70.7 ps
# at global route (the sequencer fix trial), so the change is made here on the released layout.
#
# In the RTL every register that the change reaches reads state_next:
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
# The result is proved against the new synthesis by sign-off's equivalence and against the RTL by its
# rtl check; runs/sequencer-eco.rst has the record. The flow sources this inside a procedure, so the
# names that the procedures share are global.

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
