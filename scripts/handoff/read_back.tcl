# Usage: env DESIGN=staysail_top MODE=func CORNER=SS NETLIST=.. SPEF=.. LIB_DIR=.. MACRO_LIBS=".." SDC=..
#   SDC_CORNER=SS CORNER_SDC=.. ENDPOINTS=.. REPORT=report.json TOLERANCE_PS=0.1
#   sta -no_init -exit scripts/handoff/read_back.tcl
# Reads one level's hand-off views in a session that knows nothing of the sign-off installation, and holds its
# slack to sign-off's figures and to the project SDC's slack at every endpoint.
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
set faults {}
proc fail {text} { lappend ::faults $text }
proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }
proc finish {} {
  if {[llength $::faults]} {
    puts "HANDOFF SDC FAIL: $::design $::mode $::corner: [join $::faults {; }]"
    exit 1
  }
  puts "HANDOFF SDC PASS: $::design $::mode $::corner"
  exit 0
}

# INPUTS
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
set files [concat [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(CORNER_SDC) $::env(ENDPOINTS) $::env(REPORT)] \
  $::env(MACRO_LIBS)]
if {[llength $libraries] != 15} { fail "found [llength $libraries] cell libraries for $corner in $::env(LIB_DIR), not 15" }
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing file $file" }
}
puts "read back: $design, mode $mode, corner $corner, SDC resolved at $::env(SDC_CORNER)"
foreach file $files { puts "  read $file" }
if {[llength $faults]} finish

# The hand-off SDC must carry its numbers itself.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
foreach line [split $constraints \n] {
  if {[regexp {^\s*source\s|/opt/signoff|mean_clock_arrival|at_mean_arrival} $line]} {
    fail "the SDC holds '[string trim $line]'"
  }
}

# The register that the port delays count from, in the hand-off SDC and in the project SDC resolved at this corner.
proc reference_pins {file} {
  set channel [open $file]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
  close $channel
  if {[llength $pins] > 1} { fail "$file counts its port delays from [llength $pins] registers, not one" }
  lindex [regexp -inline {\{([^\}]*)\}} [lindex $pins 0]] 1
}
set handoff_reference [reference_pins $::env(SDC)]
set corner_reference [reference_pins $::env(CORNER_SDC)]

# Sign-off's worst slack of this mode and corner.
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
foreach check {setup hold} {
  if {![regexp "\"${check}_slack_${mode}_${corner}_ns\": (-?\[0-9.eE+-\]+)" $report -> value]} {
    fail "$::env(REPORT) gives no ${check}_slack_${mode}_${corner}_ns"
    set value NaN
  }
  set signoff($check) [expr {$value eq "NaN" ? "NaN" : $value * 1000.0}]
}
if {[llength $faults]} finish

# DESIGN
suppress_msg 1212
foreach library $libraries { read_liberty $library }
foreach library $::env(MACRO_LIBS) { read_liberty $library }
if {[catch { read_verilog $::env(NETLIST); link_design $design } message]} {
  fail "cannot link $design from $::env(NETLIST): $message"
  finish
}

# CONSTRAINTS
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(SDC) } message]
set said [sta::redirect_string_end]
if {$read_error} { fail "read_sdc stopped: $message" }
set warnings [lsearch -all -inline -regexp [split $said \n] {^(Warning|Error)}]
if {[llength $warnings]} { fail "read_sdc gave [llength $warnings] warnings, first '[lindex $warnings 0]'" }
puts "read_sdc: [llength $warnings] warnings"
if {[catch { read_spef $::env(SPEF) } message]} {
  fail "read_spef stopped: $message"
  finish
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the annotation report"
} elseif {$unannotated || $partial} {
  # A driver without a load (the tree's dummy loads, outputs left open) has nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listed [sta::redirect_string_end]
  set open 0
  set section none
  foreach line [split $listed \n] {
    set name [string trim $line]
    if {[string match "Found * unannotated*" $name]} { set section whole }
    if {[string match "Found * partially*" $name]} { set section partial }
    if {$name eq "" || [string match Found* $name] || $section ne "whole"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open
    }
  }
  if {$unannotated != $open || $partial} {
    fail "[expr {$unannotated - $open}] unannotated and $partial partially unannotated drivers with a load"
  }
  puts "annotation: $unannotated drivers unannotated, $open of them without a load, $partial partially"
} else {
  puts "annotation: every driver annotated"
}

# CHECK_SETUP
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  fail "check_setup reports [lindex [split $setup_report \n] 0]"
  puts $setup_report
} else {
  puts "check_setup: clean"
}

# REFERENCE REGISTER
# Away from the corner the SDC was resolved at, the port delays count from a register that this corner's own
# resolution would not have chosen, and every port path moves by the difference of their clock arrivals.
set shift 0.0
if {$handoff_reference ne $corner_reference} {
  foreach side {max min} {
    set handoff_arrival [get_property [get_pins $handoff_reference] arrival_${side}_rise]
    set corner_arrival [get_property [get_pins $corner_reference] arrival_${side}_rise]
    if {![string is double -strict $handoff_arrival] || ![string is double -strict $corner_arrival]} {
      fail "no clock arrival at $handoff_reference or $corner_reference"
      continue
    }
    set shift [expr {max($shift, abs($handoff_arrival - $corner_arrival))}]
  }
}
puts [format "reference register: %s in the hand-off SDC, %s at %s, %.3f ps apart" \
  [expr {$handoff_reference eq "" ? "none" : $handoff_reference}] \
  [expr {$corner_reference eq "" ? "none" : $corner_reference}] $corner $shift]
set allowed [expr {$tolerance + $shift}]

# WORST SLACK AGAINST SIGN-OFF
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set difference [expr {$worst - $signoff($check)}]
  puts [format "%s: worst %s ps, sign-off %.3f ps, difference %+.3f ps, allowed %.3f ps" $check $worst \
    $signoff($check) $difference $allowed]
  puts "FIGURE handoff_${check}_${mode}_${corner}_ps $worst"
  if {abs($difference) > $allowed} {
    fail [format "worst %s slack %s ps differs from sign-off's %.3f ps by more than %.3f ps" $check $worst \
      $signoff($check) $allowed]
  }
}

# EVERY ENDPOINT AGAINST THE PROJECT SDC
set channel [open $::env(ENDPOINTS)]
set reference {}
set reference_starts {}
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
    fail "unparsed line in $::env(ENDPOINTS): '$line'"
    break
  }
  dict set reference [lrange $fields 0 2] [lindex $fields 3]
  dict set reference_starts [lrange $fields 0 2] [lindex $fields 4]
}
close $channel
set here {}
set starts {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set key [list $side [get_full_name [$end pin]] [string map {" " _} [$end check_role]]]
    set slack [ps [$end slack]]
    if {![dict exists $here $key] || $slack < [dict get $here $key]} {
      dict set here $key $slack
      dict set starts $key [get_full_name [get_property $end startpoint]]
    }
  }
}

# Ports whose paths are bounded by a maximum delay, such as the resets, whose bound may hold the mean clock
# arrival of the corner the SDC was resolved at.
set bounded {}
foreach statement [split [string map [list "\\\n" " "] $constraints] \n] {
  if {![string match "set_max_delay *" $statement]} continue
  foreach {-> port} [regexp -all -inline {get_ports \{([^\}]*)\}} $statement] { dict set bounded $port 1 }
}
set missing [lmap key [dict keys $reference] { if {[dict exists $here $key]} continue; set key }]
set extra [lmap key [dict keys $here] { if {[dict exists $reference $key]} continue; set key }]
if {[llength $missing]} { fail "[llength $missing] endpoint checks of the project SDC are not timed, first [lindex $missing 0]" }
if {[llength $extra]} { fail "[llength $extra] endpoint checks are timed that the project SDC leaves out, first [lindex $extra 0]" }
# At the SDC's own corner every endpoint must agree. Elsewhere an endpoint may move by the reference register's
# shift, and by more only where the worst path of either session starts at a bounded port.
set largest 0.0
set largest_key none
set shifted 0
set on_bounded 0
set unexplained {}
dict for {key slack} $here {
  if {![dict exists $reference $key]} continue
  set difference [expr {$slack - [dict get $reference $key]}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_key $key
  }
  if {abs($difference) <= $tolerance} continue
  incr shifted
  if {abs($difference) <= $allowed} continue
  if {[dict exists $bounded [dict get $starts $key]] || [dict exists $bounded [dict get $reference_starts $key]]} {
    incr on_bounded
  } else {
    lappend unexplained [format "%s %+.3f ps" $key $difference]
  }
}
puts [format "endpoints: %d checks in both, %d differ by more than %s ps, %d of them by more than %.3f ps" \
  [dict size $reference] $shifted $tolerance [expr {$on_bounded + [llength $unexplained]}] $allowed]
puts [format "  %d of those start at a port bounded by set_max_delay ([join [dict keys $bounded] {, }])" $on_bounded]
puts [format "  largest difference %+.3f ps at %s" $largest $largest_key]
puts [format "FIGURE handoff_endpoint_difference_%s_%s_ps %.3f" $mode $corner $largest]
if {$corner eq $::env(SDC_CORNER) && $shifted} {
  fail "$shifted endpoint checks differ from the project SDC's by more than $tolerance ps at the corner the SDC was resolved at"
}
if {[llength $unexplained]} {
  fail [format "%d endpoint checks differ by more than %.3f ps on paths from unbounded ports, first %s" \
    [llength $unexplained] $allowed [lindex $unexplained 0]]
}
finish
