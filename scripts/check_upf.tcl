# Load the top's UPF on its netlist, and fail on any name in it that does not exist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*]] {
  read_liberty $library
}
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design lmh_top

set errors 0
proc fail {text} {
  incr ::errors
  puts "ERROR: $text"
}

proc options {command arguments flags} {
  set found {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments key]
    if {$key in $flags} {
      dict set found $key 1
    } elseif {[string match -* $key] && [llength $arguments]} {
      set arguments [lassign $arguments value]
      dict lappend found $key $value
    } else {
      fail "$command: cannot read '$key'"
    }
  }
  return $found
}

proc given {found key {default {}}} {
  expr {[dict exists $found $key] ? [join [dict get $found $key]] : $default}
}

# Supply network and power states. read_upf has none of these commands, so they are kept and checked here.
set supply_ports {}
set supply_nets {}
set port_states {}
set tables {}
set domain_nets {}

proc upf_version {version} {
  puts "UPF $version"
}

proc create_supply_port {name args} {
  options create_supply_port $args {}
  lappend ::supply_ports $name
}

proc create_supply_net {name args} {
  options create_supply_net $args {}
  lappend ::supply_nets $name
}

proc connect_supply_net {net args} {
  if {$net ni $::supply_nets} { fail "connect_supply_net: no supply net $net" }
  foreach port [given [options connect_supply_net $args {}] -ports] {
    if {![string match */* $port]} {
      if {$port ni $::supply_ports} { fail "connect_supply_net: no supply port $port" }
      continue
    }
    set instance [[ord::get_db_block] findInst [file dirname $port]]
    if {$instance eq "NULL"} {
      fail "connect_supply_net: no instance [file dirname $port]"
      continue
    }
    set terminal [[$instance getMaster] findMTerm [file tail $port]]
    if {$terminal eq "NULL" || [$terminal getSigType] ni {POWER GROUND}} {
      fail "connect_supply_net: [file dirname $port] ([[$instance getMaster] getName]) has no supply pin [file tail $port]"
    }
  }
}

proc set_domain_supply_net {domain args} {
  set found [options set_domain_supply_net $args {}]
  if {![dict exists $::domains $domain]} { fail "set_domain_supply_net: no domain $domain" }
  foreach key {-primary_power_net -primary_ground_net} {
    set net [given $found $key]
    if {$net ni $::supply_nets} { fail "set_domain_supply_net: no supply net $net" }
    dict set ::domain_nets $domain $key $net
  }
}

proc add_port_state {port args} {
  if {$port ni $::supply_ports} { fail "add_port_state: no supply port $port" }
  set found [options add_port_state $args {}]
  if {![dict exists $found -state]} { fail "add_port_state $port: no state" }
  foreach state [expr {[dict exists $found -state] ? [dict get $found -state] : {}}] {
    dict lappend ::port_states $port [lindex $state 0]
  }
}

proc create_pst {name args} {
  set supplies [given [options create_pst $args {}] -supplies]
  foreach supply $supplies {
    if {$supply ni $::supply_ports && $supply ni $::supply_nets} { fail "create_pst: no supply $supply" }
  }
  dict set ::tables $name $supplies
}

proc add_pst_state {name args} {
  set found [options add_pst_state $args {}]
  set table [given $found -pst]
  if {![dict exists $::tables $table]} {
    fail "add_pst_state: no table $table"
    return
  }
  set states [given $found -state]
  if {[llength $states] != [llength [dict get $::tables $table]]} { fail "add_pst_state $name: [llength $states] states" }
  foreach supply [dict get $::tables $table] state $states {
    if {![dict exists $::port_states $supply] || $state ni [dict get $::port_states $supply]} {
      fail "add_pst_state $name: $supply has no state $state"
    }
  }
  puts "Power state $name: [join [lmap supply [dict get $::tables $table] state $states { list $supply $state }] {, }]"
}

# Domains and isolation: the names are checked here, and what read_upf takes goes on to OpenROAD
set domains {}
set isolated {}

rename create_power_domain openroad_create_power_domain
proc create_power_domain {name args} {
  set elements [given [options create_power_domain $args {}] -elements]
  foreach element $elements {
    if {$element ne "." && [llength [get_cells -quiet $element]] != 1} { fail "create_power_domain $name: no instance $element" }
  }
  dict set ::domains $name $elements
  openroad_create_power_domain $name -elements $elements
}

rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
  set found [options set_isolation $args {-update}]
  set domain [given $found -domain]
  if {![dict exists $::domains $domain]} { fail "set_isolation $name: no domain $domain" }

  set elements [given $found -elements]
  foreach element $elements {
    set pin [get_pins -quiet $element]
    if {[llength $pin] != 1} {
      fail "set_isolation $name: no pin $element"
    } elseif {[file dirname $element] ni [dict get $::domains $domain]} {
      fail "set_isolation $name: $element is not on the boundary of $domain"
    } elseif {[given $found -applies_to] eq "outputs" && [get_property $pin direction] ne "output"} {
      fail "set_isolation $name: $element is not an output"
    }
  }

  set signal [given $found -isolation_signal]
  if {[llength [get_nets -quiet $signal]] + [llength [get_pins -quiet $signal]] + [llength [get_ports -quiet $signal]] != 1} {
    fail "set_isolation $name: no net, pin or port $signal"
  }

  set supply [given $found -isolation_supply_set]
  if {![regexp {^(\w+)\.primary$} $supply -> owner] || ![dict exists $::domain_nets $owner]} {
    fail "set_isolation $name: no supply set $supply"
  }

  set covered {}
  foreach pair [given $found -instance] {
    lassign $pair instance port
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      fail "set_isolation $name: no clamp instance $instance"
    } elseif {![string match AND2x* [get_property $cell ref_name]]} {
      fail "set_isolation $name: $instance is a [get_property $cell ref_name], not an AND clamp"
    }
    if {$port ni $elements} { fail "set_isolation $name: $instance isolates $port, which the strategy does not name" }
    if {$port in $covered} { fail "set_isolation $name: $port has two clamp instances" }
    lappend covered $port
    lappend ::isolated $instance
  }
  foreach element $elements {
    if {$element ni $covered} { fail "set_isolation $name: no clamp instance for $element" }
  }

  # read_upf takes neither -elements, -isolation_supply_set nor -instance
  set kept [dict remove $found -elements -isolation_supply_set -instance]
  set arguments {}
  dict for {key value} $kept {
    if {$key eq "-update"} {
      lappend arguments $key
    } else {
      lappend arguments $key [join $value]
    }
  }
  openroad_set_isolation $name {*}$arguments
  puts "Isolation $name: [llength $elements] lane outputs held at [given $found -clamp_value] by [llength $covered] clamps while $signal is [given $found -isolation_sense]"
}

if {[catch { read_upf -file $::env(UPF) } message]} {
  fail "read_upf: $message"
}

# Every lane on the lane rail, and every clamp gate named in the isolation
set lane_elements {}
dict for {domain nets} $domain_nets {
  if {[dict get $nets -primary_power_net] eq "VDD_LANE"} { lappend lane_elements {*}[dict get $domains $domain] }
}
foreach instance [get_cells -quiet *] {
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  if {$master eq "lmh_lane" && $name ni $lane_elements} {
    fail "$name is in no domain on VDD_LANE"
  } elseif {[string match u_clamp_* $name] && [string match AND2x* $master] && $name ni $isolated} {
    fail "clamp gate $name is named by no isolation strategy"
  }
}

set block [ord::get_db_block]
puts "OpenROAD holds [llength [$block getPowerDomains]] power domains and [llength [$block getIsolations]] isolation strategies"
if {[info exists ::env(UPF_OUT)]} {
  write_upf $::env(UPF_OUT)
}
if {$errors} {
  puts "check_upf: FAIL, $errors errors"
  exit 1
}
puts "check_upf: PASS"
