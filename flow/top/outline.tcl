# Top outline: eight lanes in one row with 10 um channels, an always-on column at each end,
# and the top's own band of rows along the north edge. Writes DIE_AREA and CORE_AREA as a make include.

set channel 10.0
set column 19.98
set band 49.95
set margin 1.08
set row 0.27
set site 0.054

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LANE_LEF)
set lane [[ord::get_db] findMaster lmh_lane]
if {$lane eq "NULL"} { error "no lmh_lane in $::env(LANE_LEF)" }
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lane_width [expr {[$lane getWidth] / $dbu}]
set lane_height [expr {[$lane getHeight] / $dbu}]

set width [expr {ceil((2 * $column + 8 * $lane_width + 7 * $channel) / $site) * $site}]
set height [expr {ceil(($lane_height + $band) / $row) * $row}]
puts [format "Outline: lanes %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" $lane_width $lane_height \
  $width $height [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set out [open $::env(OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
puts $out "export LANE_COLUMN = $column"
puts $out "export LANE_CHANNEL = $channel"
close $out
