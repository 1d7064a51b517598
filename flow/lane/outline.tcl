# Lane outline from the synthesized netlist: (cells + macros) / core = 53%, core twice as wide as tall.
# Writes DIE_AREA and CORE_AREA for the flow as a make include.

set utilization 0.53
set margin 1.08
set row 0.27
set site 0.054

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_verilog $::env(NETLIST)
link_design lmh_lane

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set macro_area 0.0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set column_height [expr {max($column_height, [$master getHeight] / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Height in whole rows, width in whole sites
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {ceil(sqrt($core_area / 2) / $row) * $row}]
set width [expr {ceil($core_area / $height / $site) * $site}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / $width / $height}]]

# The SRAM columns need their height and a row of keep-out
if {$height < $column_height + 2 * $row} {
  error [format "core height %.2f um does not hold the %.2f um SRAM columns" $height $column_height]
}

set out [open $::env(OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
close $out
