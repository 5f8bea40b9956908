# Usage: env DESIGN=staysail_top MODE=func CORNER=SS DB=.. SPEF=.. LIB_DIR=.. MACRO_LIBS=".." SDC=.. [OUT_SDC=..]
#   [ENDPOINTS=..] openroad -no_init -exit scripts/handoff/resolve_sdc.tcl
# Times a level on the project SDC as sign-off does, writes the constraints out resolved, and lists the slack at
# every endpoint for the read-back to compare against.
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
set files [concat [list $::env(DB) $::env(SPEF) $::env(SDC)] $::env(MACRO_LIBS)]
set faults {}
if {[llength $libraries] != 15} { lappend faults "found [llength $libraries] cell libraries for $corner in $::env(LIB_DIR), not 15" }
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} { lappend faults "missing file $file" }
}
puts "resolve: $design, mode $mode, corner $corner"
foreach file $files { puts "  read $file" }
if {[llength $faults]} {
  puts "RESOLVE FAIL: [join $faults {; }]"
  exit 1
}

# DESIGN
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
foreach library $::env(MACRO_LIBS) { read_liberty $library }
read_db $::env(DB)
if {[[ord::get_db_block] getName] ne $design} {
  puts "RESOLVE FAIL: $::env(DB) holds [[ord::get_db_block] getName], not $design"
  exit 1
}
read_spef $::env(SPEF)

# CONSTRAINTS
# As at sign-off: the tree is built, every clock is propagated, and the parasitics are read again after the SDC,
# whose arrival queries leave each net's reduced model behind.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# RESOLVED SDC
# write_sdc leaves out the analysis type, which the derates need, so it is added at the end.
if {[info exists ::env(OUT_SDC)] && $::env(OUT_SDC) ne ""} {
  set written $::env(OUT_SDC).tmp
  write_sdc -no_timestamp $written
  set channel [open $written]
  set constraints [read $channel]
  close $channel
  file delete $written
  if {[regexp -line {^\s*source\s} $constraints]} {
    puts "RESOLVE FAIL: the written SDC still sources a file"
    exit 1
  }
  set channel [open $::env(OUT_SDC) w]
  puts $channel "# $design in mode $mode, resolved at $corner from [file tail $::env(SDC)] on [file tail $::env(DB)]"
  puts $channel "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
  puts -nonewline $channel $constraints
  puts $channel "set_operating_conditions -analysis_type on_chip_variation"
  close $channel
  puts "wrote $::env(OUT_SDC)"
}

# ENDPOINTS
# One row for each endpoint, check and side, with the worst slack of its paths and that path's startpoint.
proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }
set table [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : ""}]
foreach side {max min} {
  puts "FIGURE resolve_[dict get {max setup min hold} $side]_${mode}_${corner}_ps [ps [sta::worst_slack_cmd $side]]"
}
if {$table eq ""} {
  puts "RESOLVE DONE: $design, mode $mode, corner $corner"
  exit 0
}
set channel [open $table w]
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set key [list $side [get_full_name [$end pin]] [string map {" " _} [$end check_role]]]
    set slack [$end slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  dict for {key found} $worst { puts $channel [join [concat $key [ps [lindex $found 0]] [lindex $found 1]] \t] }
  puts "  [dict size $worst] endpoint checks on the $side side"
}
close $channel
puts "RESOLVE DONE: $design, mode $mode, corner $corner"
