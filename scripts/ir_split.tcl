# Static drop of one top supply net fed at the bumps, with chosen layers' resistance taken out, to
# split the drop between the layers of the path from the bumps to the lanes
#   ODB        the routed top (a sign-off layout database), or
#   DEF, LEFS  the top's DEF and the LEFs it needs
#   NET        VDD_LANE or VSS
#   SOURCES    file with one "x y" a line: feed points on M9, in um
#   LANE_MW    power of each lane instance
#   OHMS       layer and resistance pairs (ohm per square, ohm per cut), the kit's figures
#   SHORT      layers whose resistance is set to 1 uohm (may be empty)
#   OUT        voltage report

if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} { error "no net $::env(NET)" }

# Kit resistances, then the shorted layers
foreach {layer ohms} $::env(OHMS) { [$tech findLayer $layer] setResistance $ohms }
foreach layer $::env(SHORT) { [$tech findLayer $layer] setResistance 1e-6 }

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0.0 }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmh_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_MW) / 1000.0}]
  }
}

# The net's own pins become wire, and the bump feed points its only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} { set term [odb::dbBTerm_create $net bumps] }
set pin [odb::dbBPin_create $term]
set m9 [$tech findLayer M9]
set half [expr {int(0.8 * $dbu)}]
set count 0
set file [open $::env(SOURCES)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 2} { error "sources: bad line '$line'" }
  lassign $line x y
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr count
}
close $file
if {$count == 0} { error "no sources" }
$pin setPlacementStatus FIRM
puts "sources: $count"

if {[info exists ::env(CURRENTS)]} {
  analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT) -enable_em -em_outfile $::env(CURRENTS)
} else {
  analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
}
