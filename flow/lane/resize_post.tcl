# Input port buffers beside their pins, ahead of the setup repair on the global placement.
#
# Global placement pulls each port's buffer towards the logic that it feeds: 17 merge-chain inputs on the
# west edge were joined to their buffers by 97 to 115 um of wire. The timing model written from the
# routed lane then misjudged those inputs' setup by up to 6 ps at a 160 ps input slew, since it treats
# the slew at the pin as the slew at the buffer. With the buffer at the pin, the port net is a short stub,
# and the long wire lies behind a cell, where the model follows it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set placed 0
set skipped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  # Clock, scan enable and the other fanned-out inputs have no port buffer of their own
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    lappend skipped [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr placed
}
puts "Port buffers: $placed input buffers placed beside their pins"
if {[llength $skipped]} { puts "Port buffers: single loads that are no buffer, left in place: $skipped" }

source $::env(PROJECT_DIR)/flow/repair_place.tcl
