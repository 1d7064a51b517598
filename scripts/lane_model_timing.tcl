# Port timing of the routed lane at one corner, as its timing model should give it

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set table $::env(TABLE)
file delete $table
if {$corner ni {SS TT FF}} { error "lane model timing: corner $corner is none of SS, TT, FF" }
foreach input {NETLIST SPEF SDC} {
  if {![info exists ::env($input)] || ![file isfile $::env($input)]} {
    error "lane model timing: $input names no file ([expr {[info exists ::env($input)] ? $::env($input) : {unset}}])"
  }
}

# Each point is a clock slew, a data slew and an outside load
set points {}
foreach {clock_slew data_slew load} $::env(POINTS) {
  foreach value [list $clock_slew $data_slew $load] {
    if {![string is double -strict $value] || $value < 0} { error "lane model timing: bad point value '$value'" }
  }
  lappend points [list $clock_slew $data_slew $load]
}
if {![llength $points]} { error "lane model timing: no points given" }

# Libraries of the corner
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

# The routed lane with the corner's parasitics and the constraints its views are written from
read_verilog $::env(NETLIST)
link_design lmh_lane
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clocks [all_clocks]
if {[llength $clocks] != 1} { error "lane model timing: [llength $clocks] clocks, where the model has one" }
set period [get_property [lindex $clocks 0] period]
set clock_name [get_full_name [lindex $clocks 0]]
set clock_ports [get_ports [get_property [lindex $clocks 0] sources]]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# The model's checks leave the clock uncertainty to the parent, and its ports are timed from the ideal
# edge at the clock pin, so the SDC's budgets at the mean tree arrival are replaced by zero delays.
set_clock_uncertainty -setup 0 $clocks
set_clock_uncertainty -hold 0 $clocks
unset_input_delay -clock $clock_name $data_inputs
unset_output_delay -clock $clock_name $outputs
set_input_delay 0 -clock $clock_name $data_inputs
set_output_delay 0 -clock $clock_name $outputs

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  format %.3f $value
}

proc set_point {point} {
  lassign $point clock_slew data_slew load
  set_input_transition $clock_slew $::clock_ports
  set_input_transition $data_slew $::data_inputs
  set_load $load $::outputs
}

set out [open $table w]
puts $out "lane_model_timing corner $corner clock $clock_name period [number $period]"
set clock_names [lmap port $clock_ports { get_full_name $port }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $out "port $name [expr {$name in $clock_names ? {clock} : [get_property $port direction]}]"
}

# Setup and hold of the inputs, with the SDC's derates as the model carries them
set index 0
foreach point $points {
  incr index
  puts $out "point $index [join $point { }]"
  set_point $point
  foreach port [get_ports $data_inputs] {
    set name [get_full_name $port]
    set setup {}
    set hold {}
    foreach edge {rise fall} {
      set late [number [get_property $port slack_max_$edge]]
      lappend setup [expr {$late eq "none" ? "none" : [number [expr {$period - $late}]]}]
      set early [number [get_property $port slack_min_$edge]]
      lappend hold [expr {$early eq "none" ? "none" : [number [expr {-$early}]]}]
    }
    puts $out "$index setup $name [join $setup { }]"
    puts $out "$index hold $name [join $hold { }]"
  }
}

# Clock to output without derates, which the parent puts on the model's delay arcs
unset_timing_derate
set index 0
foreach point $points {
  incr index
  set_point $point
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    set late [lmap edge {rise fall} { number [get_property $port arrival_max_$edge] }]
    set early [lmap edge {rise fall} { number [get_property $port arrival_min_$edge] }]
    puts $out "$index late $name [join $late { }]"
    puts $out "$index early $name [join $early { }]"
  }
}
puts $out "end ports [llength [get_ports *]] points [llength $points]"
close $out
