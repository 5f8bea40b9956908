# Standard-cell power of the whole unit from one activity file, at the typical corner.
# Environment: POWER_LIBS, POWER_MACRO_LIBS, POWER_TOP_NETLIST, POWER_PART_NETLIST, POWER_TOP_SPEF (empty: no top
# parasitics), POWER_PART_SPEF, POWER_SAIF, POWER_SCOPE, POWER_NAME.

proc fail {text} {
  puts "POWER ERROR: $text"
  exit 1
}

foreach name {POWER_LIBS POWER_MACRO_LIBS POWER_TOP_NETLIST POWER_PART_NETLIST POWER_TOP_SPEF POWER_PART_SPEF
              POWER_SAIF POWER_SCOPE POWER_NAME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set name $::env(POWER_NAME)
foreach file [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS) $::env(POWER_TOP_NETLIST) $::env(POWER_PART_NETLIST) \
                $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF) $::env(POWER_SAIF)] {
  if {![file readable $file]} { fail "$name: cannot read $file" }
}
if {[llength $::env(POWER_LIBS)] == 0} { fail "$name: no Liberty files" }

# DESIGN
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design staysail_top
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# PARASITICS
set parts {}
foreach inst [get_cells -quiet u_part*] {
  if {[get_property $inst ref_name] eq "staysail_part"} { lappend parts [get_full_name $inst] }
}
if {[llength $parts] != 8} { fail "$name: [llength $parts] partition instances, 8 expected" }
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
} else {
  puts "note: $name: no top parasitics were read, so the top's wire load is left out and its power is an estimate"
}
foreach part $parts {
  read_spef -path $part $::env(POWER_PART_SPEF)
}

# ACTIVITY
# OpenSTA's own SAIF reader stops at the slashes that the flat netlists keep in their names, so the file is
# read here. Each leaf instance lists its pins, and the outputs among them and the top's input ports are
# annotated with the toggle density and duty of the window.
set saif [open $::env(POWER_SAIF)]
set scope [split $::env(POWER_SCOPE) /]
set duration 0
set stack {}
set in_net 0
set pins_set 0
set ports_set 0
while {[gets $saif line] >= 0} {
  if {[regexp {^\s*\(INSTANCE (\S+)} $line -> instance]} {
    lappend stack $instance
  } elseif {[regexp {^\s*\(NET\s*$} $line]} {
    set in_net 1
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    if {$in_net} {
      set in_net 0
    } else {
      set stack [lrange $stack 0 end-1]
    }
  } elseif {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)} $line -> net t0 t1 toggles]} {
    if {[lrange $stack 0 [llength $scope]-1] ne $scope} { continue }
    set path [lrange $stack [llength $scope] end]
    set signal [string map {\\\[ \[ \\\] \]} $net]
    set density [expr {$toggles / ($duration * 1e-12)}]
    set duty [expr {double($t1) / $duration}]
    if {[llength $path] == 0} {
      set port [get_ports -quiet $signal]
      if {$port ne "" && [get_property $port direction] eq "input" && $signal ne "clk"} {
        sta::set_power_input_port_activity $port $density $duty
        incr ports_set
      }
    } elseif {[regexp {^(Y|QN|Q|GCLK|H|L|CON|SN|rdata_out\[\d+\])$} $signal]} {
      set names {}
      foreach level $path {
        lappend names [string map {/ \\/ \\\[ \[ \\\] \]} $level]
      }
      set pin [sta::find_pin "[join $names /]/$signal"]
      if {$pin ne "NULL" && $pin ne "" && [get_property $pin direction] eq "output"} {
        sta::set_power_pin_activity $pin $density $duty
        incr pins_set
      }
    }
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    if {$duration <= 0} { fail "$name: $::env(POWER_SAIF) spans no time" }
  } elseif {[regexp {^\(TIMESCALE (\S+)\)} $line -> timescale] && $timescale ne "1ps"} {
    fail "$name: $::env(POWER_SAIF) has timescale $timescale, 1ps expected"
  }
}
close $saif
if {$duration == 0} { fail "$name: $::env(POWER_SAIF) has no DURATION" }
puts "activity: $name: [expr {$duration / 1000}] ns, $pins_set cell outputs and $ports_set input ports annotated"

# Pins that the activity file annotated, counted apart for the top's own cells and for each partition
set counts [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} { continue }
  set level [expr {[regexp {^(u_part[0-7])/} [get_full_name $inst] -> part] ? "partitions" : "top"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} { continue }
    dict incr counts "$level total"
    if {[lindex [get_property $pin activity] 2] eq "user"} { dict incr counts "$level annotated" }
  }
}
foreach level {top partitions} {
  set total [expr {[dict exists $counts "$level total"] ? [dict get $counts "$level total"] : 0}]
  set annotated [expr {[dict exists $counts "$level annotated"] ? [dict get $counts "$level annotated"] : 0}]
  if {$total == 0} { fail "$name: no cell outputs in the $level netlist" }
  puts [format "annotation: %s: %s netlist, %d of %d cell outputs annotated from the activity file (%.1f%%)" \
          $name $level $annotated $total [expr {100.0 * $annotated / $total}]]
  if {$annotated == 0} { fail "$name: the activity file annotated nothing in the $level netlist" }
}

# POWER
set macro_watts 0.0
set cell_watts 0.0
set part_watts [dict create]
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} { continue }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match fakeregfile* [get_property $inst ref_name]]} {
    set macro_watts [expr {$macro_watts + $watts}]
    incr macros
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
    if {[regexp {^(u_part[0-7])/} [get_full_name $inst] -> part]} {
      set before [expr {[dict exists $part_watts $part] ? [dict get $part_watts $part] : 0.0}]
      dict set part_watts $part [expr {$before + $watts}]
    }
  }
}
if {$macros != 32} { fail "$name: $macros register files found, 32 expected" }
report_power
puts [format "power: %s: standard cells %.3f mW, register files %.3f mW (%d, not counted)" \
        $name [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] $macros]
set parts_total 0.0
set each {}
foreach part [lsort [dict keys $part_watts]] {
  set parts_total [expr {$parts_total + [dict get $part_watts $part]}]
  lappend each [format "%s %.3f" $part [expr {[dict get $part_watts $part] * 1e3}]]
}
puts [format "power: %s: standard cells %.3f mW in the top, %.3f mW in the eight partitions (%s)" \
        $name [expr {($cell_watts - $parts_total) * 1e3}] [expr {$parts_total * 1e3}] [join $each ", "]]
