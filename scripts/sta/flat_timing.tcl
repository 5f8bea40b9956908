# Usage: env CORNER=SS MODE=func CHECKS="setup" TOP_NETLIST=.. TOP_SPEF=.. PART_NETLIST=.. PART_SPEF=.. LIB_DIR=..
#   MACRO_LIB=.. SDC=.. [SDC_OVERLAY=..] [INPUT_NOTE=..] sta -no_init -exit scripts/sta/flat_timing.tcl
# Times the top with every partition copy read as its netlist and parasitics, one corner and mode a session.
source [file join [file dirname [info script]] flat_read.tcl]

# ANNOTATION
# A driver whose output has no net (the tree's dummy loads) has nothing to annotate and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the annotation report"
  set listed 0
  set partial 0
}
# The report lists the unannotated drivers first and then the partially unannotated ones.
set unannotated {}
set floating 0
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * unannotated drivers*" $name]} { set section whole }
  if {[string match "Found * partially unannotated drivers*" $name]} { set section partial }
  if {$name eq "" || [string match Found* $name] || $section ne "whole"} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
puts "annotation: $listed drivers listed unannotated, $floating of them drive no net, $partial partially unannotated"
if {[llength $unannotated] + $floating != $listed} {
  fail "read [expr {[llength $unannotated] + $floating}] of the $listed unannotated drivers in the annotation report"
}
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] unannotated and $partial partially unannotated drivers, first [lrange $unannotated 0 4]"
}

elapsed "annotation"

# SLACK
# Paths through the pins of a partition copy cross the boundary, and are reported ahead of the rest.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_full_name $pin] ne "$partition/clk"} { lappend boundary $pin }
  }
}
proc path_table {ends} {
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "    %9s  %-60s  %s" [ps [$end slack]] $start $finish]
  }
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
# The path ends of a search are freed by the next one, so each list is printed before the next search.
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  set negative [sta::endpoint_violation_count $side]
  puts "$check: worst slack [ps $worst] ps, $negative endpoints negative"
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
  set crossing_worst [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
  puts "  across the partition boundary, worst $crossing_worst ps (slack ps, startpoint, endpoint):"
  path_table [lrange $ends 0 9]
  sta::report_path_ends [lrange $ends 0 0]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
  puts "  all paths, the worst five of each path group:"
  path_table $ends
  if {[llength $ends]} {
    sta::report_path_ends [list [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]]
  }
  puts [format "FIGURE flat_%s_%s_%s_ps %s" $check $mode $corner [ps $worst]]
  puts [format "FIGURE flat_%s_boundary_%s_%s_ps %s" $check $mode $corner $crossing_worst]
  if {$worst < 0} { fail "$check slack [ps $worst] ps at $corner in $mode" }
}

elapsed "slack"

# CLOCK ARRIVAL
# Latency of the rising edge at every flop of both levels, midway between its early and late arrival. The
# register files are left out, as sign-off leaves out macros.
set clock_pins {}
set latency {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile_* $cell]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  dict set latency $name [expr {($early + $late) / 2.0}]
  set level top
  regexp {^(u_part[0-7])/} $name -> level
  dict lappend clock_pins $level $name
  dict lappend clock_pins all $name
  dict set instance_pin [get_full_name [get_cells -of_objects $pin]] $name
}
proc spread {names} {
  set values [lmap name $names { dict get $::latency $name }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}
puts "clock arrival at $corner in $mode ($unclocked flops reached by no clock edge):"
puts [format "    %-8s  %9s  %9s  %9s  %9s  %9s" level flops min_ps mean_ps max_ps skew_ps]
foreach level [concat top $partitions all] {
  if {![dict exists $clock_pins $level]} {
    puts [format "    %-8s  %9d" $level 0]
    continue
  }
  lassign [spread [dict get $clock_pins $level]] low mean high
  puts [format "    %-8s  %9d  %9.1f  %9.1f  %9.1f  %9.1f" $level [llength [dict get $clock_pins $level]] \
    $low $mean $high [expr {$high - $low}]]
}
if {[dict exists $clock_pins all]} {
  lassign [spread [dict get $clock_pins all]] low flat_mean high
  puts [format "FIGURE flat_clock_latency_%s_%s_ps %.1f" $mode $corner $flat_mean]
  puts [format "FIGURE flat_clock_skew_%s_%s_ps %.1f" $mode $corner [expr {$high - $low}]]
} else {
  fail "no flop is reached by the clock"
}

elapsed "clock arrival"

# INSIDE ONE COPY
# Paths from a flop of u_part0 to a flop of u_part0, for comparison with the partition's own sign-off. Every copy
# has the same netlist and parasitics, and only its clock arrives at its own depth.
if {[dict exists $clock_pins u_part0]} {
  set inside_starts [get_pins [dict get $clock_pins u_part0]]
  set inside_ends [get_cells -of_objects $inside_starts]
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $side -from $inside_starts -to $inside_ends -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts [format "inside u_part0, %s: worst %s ps, %s to %s" $check [ps [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      puts [format "FIGURE flat_%s_inside_%s_%s_ps %s" $check $mode $corner [ps [$end slack]]]
    } else {
      puts "inside u_part0, $check: no path"
    }
  }
}

elapsed "inside one copy"

# PORT REGISTERS
# The flops that capture from an input port or launch to an output port on a timed path of this mode, with
# their latency against the mean of every flop of both levels.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk" || [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set on_ports {}
proc port_group {name} {
  foreach {pattern group} {sp* subpartition home_* home pc_* controller scan_* scan *rst_n reset} {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}
proc note_register {pin port} {
  set instance [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $::instance_pin $instance]} {
    dict set ::on_ports [dict get $::instance_pin $instance] [port_group $port]
  }
}
foreach end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  note_register [get_property $end endpoint] [get_full_name [get_property $end startpoint]]
}
set truncated 0
foreach port $outputs {
  set ends [find_timing_paths -to $port -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint]
  if {[llength $ends] >= 200} { incr truncated }
  foreach end $ends { note_register [get_property $end startpoint] [get_full_name $port] }
}
if {[dict exists $clock_pins all] && [dict size $on_ports]} {
  puts "flops on port paths against the flat mean of [format %.1f $flat_mean] ps ($truncated outputs cut at 200 paths):"
  puts [format "    %-12s  %9s  %12s  %12s" ports flops low_off_ps high_off_ps]
  set offsets {}
  dict for {name group} $on_ports {
    set offset [expr {[dict get $latency $name] - $flat_mean}]
    dict lappend offsets $group $offset
    dict lappend offsets all $offset
    lappend ranked [list $offset $name $group]
  }
  foreach group {subpartition home controller scan reset other all} {
    if {![dict exists $offsets $group]} continue
    set values [dict get $offsets $group]
    puts [format "    %-12s  %9d  %+12.1f  %+12.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set ranked [lsort -real -decreasing -index 0 [lmap item $ranked { lset item 0 [expr {abs([lindex $item 0])}]; set item }]]
  puts "  farthest from the mean:"
  foreach item [lrange $ranked 0 9] {
    lassign $item offset name group
    puts [format "    %+9.1f  %-12s  %s" [expr {[dict get $latency $name] - $flat_mean}] $group $name]
  }
  puts [format "FIGURE flat_port_skew_%s_%s_ps %.1f" $mode $corner [lindex $ranked 0 0]]
} else {
  puts "flops on port paths: none found"
}

elapsed "port registers"

# RESULT
puts "time: [expr {[clock seconds] - $started}] s"
if {[llength $faults]} {
  puts "FLAT TIMING FAIL: [join $faults {; }]"
  exit 1
}
puts "FLAT TIMING PASS: corner $corner, mode $mode, checks $checks"
exit 0
