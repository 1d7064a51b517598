# Picture of a saved stage, drawn by OpenROAD from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# Cells and pins show better without the supply straps and rails over them
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDE_LAYERS)]} { set hidden $::env(HIDE_LAYERS) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(AREA)]} { lappend options -area $::env(AREA) }
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
