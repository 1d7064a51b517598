# Static drop of the routed lane at TT, fed at its M7 pins. Every net toggles at TOGGLE_RATE per cycle
# and each SRAM draws its Liberty power plus the specified figure (SRAM_MW: master milliwatts ..).
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach flavour {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

set_power_activity -global -activity $::env(TOGGLE_RATE) -duty 0.5
report_power

# SRAM power: the Liberty's own and the specified figure on top
foreach {master milliwatts} $::env(SRAM_MW) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    sta::with_output_to_variable text { report_power -instances [get_cells [$inst getName]] -format json }
    if {![regexp {"total":\s*([0-9.eE+-]+)} $text -> liberty]} { error "no power for [$inst getName]" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $milliwatts / 1000.0}]
    puts [format "%s: %.2f mW" [$inst getName] [expr {1000 * $liberty + $milliwatts}]]
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(OUT_DIR)/$net.csv
}
