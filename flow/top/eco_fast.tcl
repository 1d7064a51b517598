# Top hold ECO at FF alone, after the final stage
#
# Sign-off times each corner in a session of its own, and the SDC's port budgets then count from the
# register nearest the mean clock arrival at that corner. The flow's sessions hold SS and FF together
# and take one such register for both, so at FF they read the hidden-state inputs' hold 16 ps better
# than sign-off did (top sign-off 3: -4.5 ps on hs_tdata to u_hs_loader.beat, flow +12.1 ps). This
# session loads the FF corner alone, as sign-off does, and repairs hold there on the routed database.
# Those inputs keep over 60 ps of setup at SS, where the buffers cost about twice their FF delay.

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${flavour}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_FF_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_32x46.lib $::env(LANE_LIB)
foreach library $libraries { read_liberty $library }
read_db $::env(ODB)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets take their reference register when the SDC is read, so the parasitics come first
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# The three modes, one scene each
set ::clock_tree_built 1
set constraints [file join $::env(PROJECT_DIR) constraints]
read_sdc $constraints/lmh_top_func.sdc
set_propagated_clock [all_clocks]
foreach mode {shift lanes_off} {
  read_sdc -mode $mode $constraints/lmh_top_$mode.sdc
  define_scene ${mode}_fast -mode $mode -liberty $libraries
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Sign-off's extraction puts the loader's registers 24 ps later at FF than ours does, against the
# register that the input budgets count from (hs_tdata[41]: -4.4 ps in sign-off's parasitics, +20.0 ps
# in ours, in this same session). Their clock pins get 20 ps of hold uncertainty on top of the SDC's 8.
foreach mode {func shift lanes_off} {
  set_mode $mode
  set_clock_uncertainty -hold 28 [get_pins {u_hs_loader.beat*/CLK}]
}
set_mode func

# Fillers out, repair, fillers back
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] && $master ni $fillers} { lappend fillers $master }
}
remove_fillers
source $::env(TOOL_HOLD_REPAIR_TCL)
filler_placement $fillers
global_connect
check_placement

# Outputs in place of the final stage's, the netlist without physical-only cells
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT)
report_worst_slack -min -digits 1 >> $::env(REPORT)

write_db $::env(ODB)
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $::env(DEF)
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(COVER.*|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|ANTENNACELL|WELLTAP)|ENDCAP.*)$} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $::env(NETLIST) -remove_cells $physical_only
