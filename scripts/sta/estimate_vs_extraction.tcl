# Usage: env DB=.. SPEF=.. LIB_DIR=.. PART_LIB=.. MACRO_LIB=.. SDC=.. [ESTIMATE_RC=..] [MODE=func] [PATHS=30]
#   [LIMIT_PS=10] [NETS_REPORT=..] openroad -no_init -exit scripts/sta/estimate_vs_extraction.tcl
# Times the global-route database twice in one session, first on the extracted SPEF of the routed top and then
# on the flow's global-route estimate, and compares the worst extracted setup paths point by point.
set faults {}
proc fail {text} { lappend ::faults $text }
proc ps {seconds} { expr {$seconds * 1e12} }
proc fmt {value} { if {$value eq ""} { return - } else { format %.1f $value } }

# INPUTS
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 30}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 10.0}]
set rc_file [expr {[info exists ::env(ESTIMATE_RC)] ? $::env(ESTIMATE_RC) : ""}]
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib]]
set files [list $::env(DB) $::env(SPEF) $::env(PART_LIB) $::env(MACRO_LIB) $::env(SDC)]
if {$rc_file ne ""} { lappend files $rc_file }
if {[llength $libraries] != 15} { fail "found [llength $libraries] cell libraries for SS in $::env(LIB_DIR), not 15" }
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing file $file" }
}
puts "estimate against extraction: SS, mode $mode, $path_count paths, limit $limit ps"
foreach file $files { puts "  read $file" }
if {$rc_file eq ""} { puts "  estimate with the platform's setRC.tcl and clock wires on M5, as the flow's stages" }
if {[llength $faults]} {
  puts "ESTIMATE VS EXTRACTION FAIL: [join $faults {; }]"
  exit 1
}

# DESIGN AND CONSTRAINTS
# The setup follows sign-off's timing session, so that the extracted side reads sign-off's slack.
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(PART_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(DB)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PATH POINTS
# report_checks writes each path as JSON. Every point is a flat object, so one pattern reads them all.
set point_pattern {\{\s*"instance": "[^"]*",\s*"cell": "([^"]*)",\s*"verilog_src": "[^"]*",\s*"pin": "([^"]*)",(?:\s*"net": "([^"]*)",)?\s*"x": [^,]*,\s*"y": [^,]*,\s*"arrival": ([-0-9.e+]+),(?:\s*"capacitance": ([-0-9.e+]+),)?\s*"slew": ([-0-9.e+]+)\s*\}}

proc read_points {text} {
  set points {}
  foreach {all cell pin net arrival cap slew} [regexp -all -inline $::point_pattern $text] {
    lappend points [list [string map {\\\\ \\} $pin] $cell $net [ps $arrival] [expr {$cap eq "" ? "" : $cap * 1e15}]]
  }
  return $points
}

# One check of the JSON report as a dictionary: the three point lists and the headline times.
proc read_check {text} {
  set check {}
  foreach key {startpoint endpoint} {
    if {![regexp "\"$key\": \"(\[^\"\]*)\"" $text -> value]} { return {} }
    dict set check $key [string map {\\\\ \\} $value]
  }
  foreach key {data_arrival_time required_time slack} {
    if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} { return {} }
    dict set check $key [ps $value]
  }
  foreach section {source_clock_path source_path target_clock_path} {
    set points {}
    if {[regexp -indices "\"$section\": \\\[" $text at]} {
      set rest [string range $text [lindex $at 1] end]
      set stop [regexp -indices -inline {\n  \]} $rest]
      set points [read_points [string range $rest 0 [lindex $stop 0 0]]]
    }
    dict set check $section $points
  }
  if {![llength [dict get $check source_path]]} { return {} }
  return $check
}

proc json_checks {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -format json {*}$args
  set text [sta::redirect_string_end]
  set checks {}
  foreach piece [lrange [split [string map [list "\n\{\n  \"type\"" \x01] $text] \x01] 1 end] {
    set check [read_check $piece]
    if {![llength $check]} {
      fail "cannot read a path of report_checks [join $args]"
      continue
    }
    lappend checks $check
  }
  return $checks
}

proc last_arrival {points} { if {[llength $points]} { lindex $points end 3 } }

proc path_times {check} {
  set launch [last_arrival [dict get $check source_clock_path]]
  if {$launch eq ""} { set launch [lindex [dict get $check source_path] 0 3] }
  list $launch [dict get $check data_arrival_time] [last_arrival [dict get $check target_clock_path]] \
    [dict get $check slack]
}

# Wire cap, wire delay and stage delay of every net along a path, keyed by its load pin.
proc net_stages {check} {
  set stages {}
  foreach section {source_clock_path source_path target_clock_path} {
    set previous ""
    set driver ""
    foreach point [dict get $check $section] {
      lassign $point pin cell net arrival cap
      if {$cap ne ""} {
        set driver $point
        continue
      }
      if {$driver ne "" && $net ne "" && $net eq [lindex $driver 2]} {
        set wire_cap ""
        set object [get_nets -quiet $net]
        if {$object ne ""} {
          set wire_cap [expr {[sta::Net_wire_capacitance $object [sta::cmd_scene] max] * 1e15}]
        }
        set stage [expr {$previous eq "" ? "" : $arrival - $previous}]
        dict set stages $section/$pin [list $net $wire_cap [expr {$arrival - [lindex $driver 3]}] $stage]
      }
      set previous $arrival
      set driver ""
    }
  }
  return $stages
}

# Late arrival of the rising clock edge at the clock pins of the clock gates and the reset synchronizers.
proc clock_arrivals {} {
  set arrivals {}
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
  foreach pattern {u_rst_sync.* u_vdds_rst_sync.*} {
    set pins [concat $pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"]]
  }
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      dict set arrivals [get_full_name $pin] ""
    } else {
      dict set arrivals [get_full_name $pin] [ps [$path arrival]]
    }
  }
  return $arrivals
}

proc worst_slack {} {
  list [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]]
}

# EXTRACTED
read_spef $::env(SPEF)
lassign [worst_slack] extracted_wns extracted_tns
set extracted [lrange [lsort -real -index 1 [lmap check [json_checks -group_path_count $path_count -endpoint_path_count 1] {
  list $check [dict get $check slack]
}]] 0 [expr {$path_count - 1}]]
set extracted [lmap item $extracted { lindex $item 0 }]
set extracted_clocks [clock_arrivals]
set extracted_stages [lmap check $extracted { net_stages $check }]
if {[llength $extracted] < $path_count} { fail "found [llength $extracted] extracted paths, not $path_count" }
if {![dict size $extracted_clocks]} { fail "found no clock gate or reset synchronizer" }

# ESTIMATED
# estimate_parasitics replaces the SPEF's networks on every net that it estimates.
if {$rc_file eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  source $rc_file
}
estimate_parasitics -global_routing
lassign [worst_slack] estimated_wns estimated_tns
set estimated_clocks [clock_arrivals]

# The same path is found again by its start, its drivers and its end.
set estimated {}
foreach check $extracted {
  set start [lindex [dict get $check source_path] 0 0]
  set through {}
  foreach point [lrange [dict get $check source_path] 1 end-1] {
    if {[lindex $point 4] ne ""} { lappend through -through [get_pins [lindex $point 0]] }
  }
  set from [expr {[get_ports -quiet $start] ne "" ? [get_ports $start] : [get_pins $start]}]
  set end [dict get $check endpoint]
  set to [expr {[get_ports -quiet $end] ne "" ? [get_ports $end] : [get_pins $end]}]
  set found [json_checks -from $from {*}$through -to $to]
  if {[llength $found] != 1} {
    fail "path $start to $end not found on the estimate"
    lappend estimated {}
  } else {
    lappend estimated [lindex $found 0]
  }
}
set estimated_stages [lmap check $estimated { expr {[llength $check] ? [net_stages $check] : {}} }]

# PATH TABLE
set worst_gap 0.0
proc gap {a b} {
  if {$a eq "" || $b eq ""} { return "" }
  expr {$b - $a}
}
proc judge {what a b} {
  set difference [gap $a $b]
  if {$difference eq ""} {
    fail "$what has no time on one side"
    return
  }
  if {abs($difference) > abs($::worst_gap)} { set ::worst_gap $difference }
  if {abs($difference) > $::limit} { fail "$what differs by [fmt $difference] ps" }
}

puts ""
puts "setup WNS extracted [fmt $extracted_wns] ps, estimated [fmt $estimated_wns] ps"
puts "setup TNS extracted [fmt $extracted_tns] ps, estimated [fmt $estimated_tns] ps"
judge "setup WNS" $extracted_wns $estimated_wns
puts ""
puts [format "%3s  %-44s %-38s %21s %21s %21s %21s" # startpoint endpoint "launch clk ext/est" "data arr ext/est" \
  "capture clk ext/est" "slack ext/est"]
set index 0
foreach check $extracted other $estimated {
  incr index
  set times [path_times $check]
  set other_times [expr {[llength $other] ? [path_times $other] : {{} {} {} {}}}]
  set cells {}
  foreach a $times b $other_times { lappend cells [format "%10s/%-10s" [fmt $a] [fmt $b]] }
  puts [format "%3d  %-44s %-38s %s" $index [dict get $check startpoint] [dict get $check endpoint] [join $cells " "]]
  foreach what {"launch clock" "data arrival" "capture clock" "slack"} a $times b $other_times {
    judge "path $index $what" $a $b
  }
}

# CLOCK ARRIVALS
puts ""
puts [format "%-52s %10s %10s %8s" "clock pin (late arrival)" extracted estimated change]
dict for {pin arrival} $extracted_clocks {
  set other [expr {[dict exists $estimated_clocks $pin] ? [dict get $estimated_clocks $pin] : ""}]
  puts [format "%-52s %10s %10s %8s" $pin [fmt $arrival] [fmt $other] [fmt [gap $arrival $other]]]
  judge "clock arrival at $pin" $arrival $other
}

# NET TABLE
# Every net along the paths, with the extracted and estimated wire cap (fF), wire delay and stage delay (ps).
if {[info exists ::env(NETS_REPORT)] && $::env(NETS_REPORT) ne ""} {
  set channel [open $::env(NETS_REPORT) w]
  puts $channel [join {path section load net wire_cap_ext wire_cap_est wire_delay_ext wire_delay_est stage_ext stage_est} \t]
  set index 0
  foreach stages $extracted_stages other $estimated_stages {
    incr index
    dict for {key values} $stages {
      lassign $values net cap wire stage
      lassign [expr {[dict exists $other $key] ? [dict get $other $key] : {{} {} {} {}}}] - other_cap other_wire other_stage
      lassign [split $key /] section
      set load [string range $key [string length $section/] end]
      puts $channel [join [list $index $section $load $net [fmt $cap] [fmt $other_cap] [fmt $wire] [fmt $other_wire] \
        [fmt $stage] [fmt $other_stage]] \t]
    }
  }
  close $channel
  puts "\nnet table in $::env(NETS_REPORT)"
}

# VERDICT
puts ""
puts "largest difference [fmt $worst_gap] ps"
if {[llength $faults]} {
  set shown [lrange $faults 0 9]
  if {[llength $faults] > 10} { lappend shown "and [expr {[llength $faults] - 10}] more" }
  puts "ESTIMATE VS EXTRACTION FAIL: [join $shown {; }]"
  exit 1
}
puts "ESTIMATE VS EXTRACTION PASS: $path_count paths, WNS and [dict size $extracted_clocks] clock pins within $limit ps"
