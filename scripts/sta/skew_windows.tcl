# Usage: env TOP_DB=.. SPEF=.. CORNER=SS LIB_DIR=.. PARTITION_LIB=.. SDC=.. MODE=func CHECK=setup OUT=..tsv
#   openroad -no_init -exit scripts/sta/skew_windows.tcl
# The windows in which each clock branch of the top may move: for every branch (the sinks below one clock gate,
# with the gate itself, whose enable it captures; or root, the registers on no gate), the worst slack of the
# paths that it launches into each other branch and captures from each, at one corner, mode and check. Ports
# count as a branch of their own. Only paths within 80 ps (setup) or 60 ps (hold) of failing are read. The
# parasitics are read before the constraints, as sign-off reads them, since the port delays count from a
# register that the SDC picks by its arrival.
proc fail {text} {
  puts "SKEW WINDOWS FAIL: $text"
  exit 1
}
set corner $::env(CORNER)
set check $::env(CHECK)
if {$check ni {setup hold}} { fail "CHECK is $check, not setup or hold" }
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libraries] != 15} { fail "found [llength $libraries] cell libraries for $corner in $::env(LIB_DIR), not 15" }
foreach file [list $::env(TOP_DB) $::env(SPEF) $::env(PARTITION_LIB) $::env(SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing file $file" }
}
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(PARTITION_LIB)
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF)
source $::env(SDC)
set_propagated_clock [all_clocks]

# The branch of a clock pin: the nearest clock gate above it, through buffers and inverters.
proc branch_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return root }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICGx* $master]} { return [$inst getName] }
    if {![string match BUFx* $master] && ![string match INVx* $master]} { return "" }
    set iterm [$inst findITerm A]
  }
}

set groups [dict create]
set owner [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set clock [$inst findITerm clk] } else { set clock [$inst findITerm CLK] }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match ICGx* [$master getName]]} { set branch [$inst getName] } else { set branch [branch_of $clock] }
  if {$branch eq ""} continue
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  dict lappend groups $branch $cell
  dict set owner [get_full_name $cell] $branch
}
if {[dict size $groups] < 10} { fail "found [dict size $groups] clock branches" }

proc branch_at {pin} {
  if {[$pin is_top_level_port]} { return PORT }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::owner $cell]} { return [dict get $::owner $cell] }
  return "?"
}

set side [expr {$check eq "setup" ? "max" : "min"}]
set limit [expr {$check eq "setup" ? 80 : 60}]
set out [open $::env(OUT) w]
puts $out "check\tdirection\tbranch\tother\tslack_ps\tendpoint"
set rows 0
dict for {branch cells} $groups {
  foreach direction {from to} {
    set paths [find_timing_paths -$direction $cells -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit]
    set worst [dict create]
    foreach path $paths {
      if {$direction eq "from"} {
        set other [branch_at [$path pin]]
      } else {
        set other [branch_at [get_property $path startpoint]]
      }
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $worst $other] || $slack < [lindex [dict get $worst $other] 0]} {
        dict set worst $other [list $slack [get_full_name [$path pin]]]
      }
    }
    dict for {other value} $worst {
      puts $out [join [list $check $direction $branch $other [format %.1f [lindex $value 0]] [lindex $value 1]] \t]
      incr rows
    }
  }
}
close $out
puts "skew windows: $rows rows for [dict size $groups] branches, $check at $corner in $::env(MODE), written to $::env(OUT)"
