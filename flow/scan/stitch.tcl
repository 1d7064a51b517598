# Scan chains stitched by location after a first global placement.
# SCAN_CHAINS holds entries clock:first-last (or clock:chain). The scan flops behind that clock port fill
# chains first to last, each chain a band of the die from west to east, snaking north in rows so that each
# link is short and the chain ends near its scan output pin. A synchronizer's first stage is always
# followed by its own next stage, so that it feeds nothing else and no chain ends on it.

set block [ord::get_db_block]

# First placement, if the flow has not placed the cells yet
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The clock port behind a register, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# A net on the scan pin's port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "port [$bterm getName] is not placed"
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]__scan]
    $pin connect $net
  }
  return $net
}

set flops {}
set by_name {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  dict set by_name [$inst getName] $inst
}

# Synchronizer stages: stage1 goes with stage2 (reset synchronizers) or q (level synchronizers)
set next_stage {}
dict for {name inst} $by_name {
  if {![regexp {^(.*)\.stage1\$} $name -> prefix]} continue
  foreach candidate [dict keys $by_name] {
    # Plain prefix compare: generate-loop names hold brackets, which glob patterns read as sets
    if {[string first "$prefix.stage2\$" $candidate] == 0 || [string first "$prefix.q\$" $candidate] == 0} {
      dict set next_stage $inst [dict get $by_name $candidate]
    }
  }
  if {![dict exists $next_stage $inst]} { error "no second stage found for synchronizer $name" }
}
set second_stages [dict values $next_stage]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows 8
set stitched 0
foreach entry $::env(SCAN_CHAINS) {
  if {[regexp {^([^:]+):([0-9]+)$} $entry -> clock first]} {
    set last $first
  } elseif {![regexp {^([^:]+):([0-9]+)-([0-9]+)$} $entry -> clock first last]} {
    error "bad SCAN_CHAINS entry $entry"
  }
  if {![dict exists $flops $clock]} { error "no scan flops behind $clock" }
  set members [lmap inst [dict get $flops $clock] { expr {$inst in $second_stages ? [continue] : $inst} }]
  set count [expr {$last - $first + 1}]

  # Bands of equal count from west to east
  set by_x [lsort -integer -index 0 [lmap inst $members { list [lindex [$inst getLocation] 0] $inst }]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # Snake from south to north in rows of band_rows cell rows, in the direction that ends the chain
    # nearest its scan output pin
    set index [expr {$first + $chain}]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} { error "no port scan_out\[$index\]" }
    lassign [pin_location $out] pin_x pin_y
    set best {}
    foreach turn {0 1} {
      set keyed {}
      foreach item $band {
        set inst [lindex $item 1]
        lassign [$inst getLocation] x y
        set row [expr {$y / ($band_rows * $row_height)}]
        set along [expr {($row + $turn) % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
      }
      set order {}
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        lappend order $inst
        if {[dict exists $next_stage $inst]} { lappend order [dict get $next_stage $inst] }
      }
      lassign [[lindex $order end] getLocation] end_x end_y
      set reach [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y)}]
      if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $order] }
    }
    set order [lindex $best 1]

    # The flop nearest the scan output pin goes last, so that the chain's output wire is short in the
    # functional modes too, where it is timed against half a period. Synchronizer stages keep their place.
    # Where the chain output is a port of the design in every mode (SCAN_END_RESET), the last flop is one
    # with a synchronous reset, so that the port is known from reset on.
    set last {}
    foreach inst $order {
      if {[dict exists $next_stage $inst] || $inst in $second_stages} continue
      if {[info exists ::env(SCAN_END_RESET)] && ![string match {*$_SDFF*} [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$last eq "" || $reach < [lindex $last 0]} { set last [list $reach $inst] }
    }
    if {$last ne ""} {
      set index_last [lsearch -exact $order [lindex $last 1]]
      set order [concat [lreplace $order $index_last $index_last] [list [lindex $last 1]]]
    }

    set net [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # The RTL ties each scan output low: drop the tie and take the chain's last output
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    $out connect $net
    puts "Scan chain $index: [llength $order] flops behind $clock"
    incr stitched [llength $order]
  }
}
puts "Scan stitch: $stitched flops in [llength $::env(SCAN_CHAINS)] groups of chains"
