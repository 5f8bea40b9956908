# FLOW CHECKS
# Each stops the stage with an error, so that make stops too.

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconnected supply pins, first: [join [lrange $faults 0 9] { }]"
  }
  puts "supplies: every supply pin connected"
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { error "timing setup is not clean:\n$text" }
  puts "constraints: check_setup clean"
}
