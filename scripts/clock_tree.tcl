# Lane clock tree at one corner: insertion delay and skew at the registers, and each SRAM's clock against
# the registers that drive it. Fails on a clock pin that no built tree reaches, or on an SRAM clocked later
# than one of its drivers.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach flavour {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout is routed, else estimates with the clock on M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set failures {}
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# Latency of a clock pin, midway between its early and late arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2.0}
}

# A clock pin behind at least one buffer of the tree, not on the clock port's own net
proc tree_reaches {pin port_net} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  expr {$net ne "NULL" && $net ne $port_net}
}

# Registers
set times {}
set latencies {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend srams $pin
    continue
  }
  set time [latency $pin]
  if {$time eq "" || ![tree_reaches $pin $clock_port_net]} {
    lappend failures "register $name has no clock through a built tree"
    continue
  }
  lappend times $time
  dict set latencies $name $time
}
if {![llength $times]} { lappend failures "no register is clocked" }

set out [open $::env(REPORT) w]
if {[llength $times]} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "corner %s: %d registers, insertion %.1f / %.1f / %.1f ps (least / mean / most), skew %.1f ps" \
    $corner [llength $times] $least $mean $most [expr {$most - $least}]]
}

# SRAMs against the registers that drive their inputs
if {[llength $srams] != 5} { lappend failures "[llength $srams] SRAMs are clocked, not 5" }
foreach pin $srams {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set time [latency $pin]
  if {$time eq "" || ![tree_reaches $pin $clock_port_net]} {
    lappend failures "SRAM $name has no clock through a built tree"
    continue
  }
  set drivers {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
                   -startpoints_only -only_cells] {
    set driver [get_full_name $start]
    if {[dict exists $latencies $driver]} { lappend drivers [dict get $latencies $driver] }
  }
  if {![llength $drivers]} {
    lappend failures "SRAM $name has no register driving it"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$drivers]
  puts $out [format "sram %s: clock %.1f ps, %d driving registers, earliest %.1f ps, lead %.1f ps" \
    $name $time [llength $drivers] $earliest [expr {$earliest - $time}]]
  if {$time > $earliest} {
    lappend failures [format "SRAM %s is clocked %.1f ps after a register that drives it" $name [expr {$time - $earliest}]]
  }
}

foreach failure $failures { puts $out "FAIL $failure" }
puts $out "clock_tree $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $out
if {[llength $failures]} { error "clock tree at $corner: [llength $failures] failures, see $::env(REPORT)" }
