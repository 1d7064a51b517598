# Flat timing of the top with its eight lanes, in one mode at one corner

set started [clock milliseconds]
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
file delete $report
if {$corner ni {SS FF}} { error "flat timing: corner $corner is neither SS nor FF" }
foreach input {SDC TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  if {![info exists ::env($input)] || ![file isfile $::env($input)]} {
    error "flat timing: $input names no file ([expr {[info exists ::env($input)] ? $::env($input) : {unset}}])"
  }
}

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

# Both netlists, with the lanes kept as modules
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier lmh_top

# The layout tool gives each lane instance a module of its own (lmh_lane_u_lane1 and so on).
set lanes [get_cells * -filter "is_hierarchical == 1 && ref_name =~ lmh_lane*"]
set lanes [lsort -dictionary [lmap cell $lanes { get_full_name $cell }]]
if {[llength $lanes] != 8} { error "flat timing: lmh_top holds [llength $lanes] lanes, not 8 ($lanes)" }
foreach lane $lanes {
  if {![llength [get_cells $lane/*]]} { error "flat timing: $lane is linked as a black box" }
}

# Parasitics: the top's own, then the lane's once for every instance
read_spef $::env(TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(LANE_SPEF) }

# The SDC places its port delays at the mean arrival of the built tree, so the tree must count as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "Flat timing of lmh_top with [llength $lanes] lanes, mode $mode, corner $corner (ps)"
puts $out "SDC [file normalize $::env(SDC)]"
puts $out "top [file normalize $::env(TOP_NETLIST)], [file normalize $::env(TOP_SPEF)]"
puts $out "lane [file normalize $::env(LANE_NETLIST)], [file normalize $::env(LANE_SPEF)]"
puts $out ""
set failures {}

# Every driver with a load needs parasitics, stitched across the lanes' pins where its net crosses them
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set whole [expr {$partial eq ""}]
    puts $out $line
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {!$whole || [llength [get_pins -of_objects $net -filter "direction == input"]]} { lappend bare $name }
  }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] drivers with loads lack parasitics"
  puts $out "Drivers with loads that lack parasitics: [lrange $bare 0 19][expr {[llength $bare] > 20 ? { ...} : {}}]"
}
puts $out ""

# Slack of the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

foreach {side slack} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend failures "no $side check is timed"
  } elseif {$slack < 0} {
    lappend failures [format "%s misses by %.1f ps" $side [expr {-$slack}]]
  }
}

# Worst paths
foreach {side delay} {Setup max Hold min} {
  puts $out "== $side, worst endpoints"
  with_output_to_variable text { report_checks -path_delay $delay -group_path_count 10 -format end -digits 1 }
  puts $out $text
  puts $out "== $side, worst path of each group"
  with_output_to_variable text {
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance} -digits 1
  }
  puts $out $text
}

# Paths between the top and the lanes, and from lane to lane
set lane_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
set crossings {}
foreach {label pins} [list "into the lanes" $lane_inputs "out of the lanes" $lane_outputs] {
  foreach {side delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend crossings "$label, $side [expr {$worst eq {} ? {no path} : [format {%.1f ps} $worst]}]"
    puts $out "== Paths $label, $side"
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1
    }
    puts $out $text
  }
}

# Clock latency of the top's registers against the lanes' registers
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e20} { return "" }
  }
  expr {($early + $late) / 2.0}
}

puts $out "== Clock latency at the registers (midway between early and late; SRAMs left out)"
puts $out [format "%-12s %-10s %9s %9s %9s %9s %9s" clock group registers unclocked least mean most]
set skews {}
set means {}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  set times {}
  set unclocked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set name [get_full_name $pin]
    set group top
    foreach lane $lanes {
      if {[string first $lane/ $name] == 0} { set group $lane }
    }
    set time [latency $pin]
    if {$time eq ""} {
      dict incr unclocked $group
      if {$group ne "top"} { dict incr unclocked lanes }
      continue
    }
    dict lappend times $group $time
    if {$group ne "top"} { dict lappend times lanes $time }
  }
  foreach group [concat top $lanes lanes] {
    set values [expr {[dict exists $times $group] ? [dict get $times $group] : {}}]
    set missing [expr {[dict exists $unclocked $group] ? [dict get $unclocked $group] : 0}]
    if {![llength $values]} {
      if {$missing} { puts $out [format "%-12s %-10s %9d %9d" $clock $group 0 $missing] }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $group $mean
    puts $out [format "%-12s %-10s %9d %9d %9.1f %9.1f %9.1f" $clock $group [llength $values] $missing \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  if {[dict exists $times top] && [dict exists $times lanes]} {
    set all [concat [dict get $times top] [dict get $times lanes]]
    lappend skews [format "%s lanes' mean %+.1f ps from the top's, spread %.1f ps over both" $clock \
      [expr {[dict get $means $clock lanes] - [dict get $means $clock top]}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}
puts $out ""
foreach line $skews { puts $out $line }
puts $out ""
puts $out "== Skew between launching and capturing registers"
with_output_to_variable text { report_clock_skew -setup -digits 1 }
puts $out $text
with_output_to_variable text { report_clock_skew -hold -digits 1 }
puts $out $text

# Summary
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set peak ""
if {![catch {open /proc/self/status} status]} {
  regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
  close $status
}
puts $out "== Summary"
foreach line $crossings { puts $out "crossing $line" }
foreach line $skews { puts $out "latency $line" }
puts $out [format "session %.0f s, peak memory %s" $seconds [expr {$peak eq "" ? "unknown" : [format "%.1f GB" [expr {$peak / 1048576.0}]]}]]
foreach failure $failures { puts $out "FAIL $failure" }
puts $out "$summary, [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $out

puts "$summary, [expr {[llength $failures] ? {FAIL} : {PASS}}]"
foreach line $crossings { puts "crossing $line" }
foreach line $skews { puts "latency $line" }
if {[llength $failures]} { error "flat timing $mode $corner: [join $failures {, }]; see $report" }
