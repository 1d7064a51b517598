# Lane views for the top: the LEF abstract and one corner's Liberty, from the routed lane.
# Each corner is written in a session of its own, from an SDC without set_driving_cell, because a
# driving cell on the clock port would be counted into every arc of the model.

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set lib_dir $platform/lib/NLDM
foreach flavour {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

write_timing_model -library_name lmh_lane_$corner -cell_name lmh_lane $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
