# Synthesis at the slow corner with gatesyn.
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS [HARDENED_MODULE LIBERTY]..
lassign $argv top file_list sdc out_dir threads
set hardened [lrange $argv 5 end]

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# SS Liberty: LVT first, so registers and clock buffers come from LVT
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros last: their Liberty is in ns, and the first file sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
foreach {module lib} $hardened {
  if {$lib ne "-"} { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# DFFHQx4 has no scan twin, and the rest is what the platform keeps out of placement
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DFFASR* DHL* DLL*}

# Registers stay as written, one flop per bit, storing the true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
set boxes {}
foreach {module lib} $hardened { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes {*}$files

read_sdc -read_dir /opt/signoff $sdc

# Synthesis margin: the build stops at a met clock by its own layout estimate, so a level whose placed
# paths fall short is built against extra setup uncertainty (SYNTH_MARGIN_PS, ps).
if {[info exists ::env(SYNTH_MARGIN_PS)] && $::env(SYNTH_MARGIN_PS) > 0} {
  set_clock_uncertainty -setup [expr {25 + $::env(SYNTH_MARGIN_PS)}] [all_clocks]
}

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
