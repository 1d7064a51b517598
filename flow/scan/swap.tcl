# Scan flops: each DFFHQNx<n> becomes SDFHx<n> of its own flavour, under its own name.
# The stock scan commands fail on this kit, so the swap is done on the database.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net to drive the scan enables" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]" }

  # Rename the flop, create its scan twin under the old name and move the nets across
  set name [$inst getName]
  set connections {}
  foreach term {CLK D QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  $inst rename ${name}__plain
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} { [$twin findITerm $term] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped flops now SDFH"
