# Usage: env TOP_DB=.. SPEF=.. CORNER=SS LIB_DIR=.. PARTITION_LIB=.. SDC=.. [SIGNOFF_TSV=..] [CHECK_EDIT=..]
#   openroad -no_init -exit scripts/sta/clock_groups.tcl
# Measures the top's clock tree by sink group at one corner in func. CHECK_EDIT is sourced with block set,
# which is how the test cases plant faults.
set faults {}
proc fail {text} { lappend ::faults $text }
proc finish {} {
  if {[llength $::faults]} {
    puts "CLOCK GROUPS FAIL: [join $::faults {; }]"
    exit 1
  }
}
proc ps {value} { format %.1f $value }

# INPUTS
set corner $::env(CORNER)
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
set files [list $::env(TOP_DB) $::env(SPEF) $::env(PARTITION_LIB) $::env(SDC)]
set reference ""
if {[info exists ::env(SIGNOFF_TSV)] && $::env(SIGNOFF_TSV) ne ""} {
  set reference $::env(SIGNOFF_TSV)
  lappend files $reference
}
if {[llength $libraries] != 15} { fail "found [llength $libraries] cell libraries for $corner in $::env(LIB_DIR), not 15" }
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing file $file" }
}
puts "clock groups: corner $corner, mode func"
foreach file $files { puts "  read $file" }
finish

# DESIGN
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(PARTITION_LIB)
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# The partition's own insertion delay, from its view at this corner.
set channel [open $::env(PARTITION_LIB)]
set text [read $channel]
close $channel
set partition_latency ""
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> partition_latency]} {
  fail "$::env(PARTITION_LIB) gives no max_clock_tree_path for clk"
}
finish

# CONSTRAINTS AND PARASITICS
# As in sign-off: the committed SDC in func, clocks propagated, on-chip variation, parasitics read after the SDC.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { fail "cannot read the annotation report" }
set unannotated {}
foreach line [split $annotation \n] { dict set unannotated [string map {\\ {}} [string trim $line]] 1 }
finish

# CLOCK TREE
# Every pin from the clk port to the sinks is a node, with its parent one pin nearer the port. Buffers and clock
# gates are the tree's cells. Any other load of a clock net must be a register's clock pin or a partition's.
proc tree_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICGx* $master]} { return gate }
  if {![regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(L|SL|R)$} $master]} { return "" }
  foreach {prefix kind} {clkbuf_ clkbuf delaybuf_ delaybuf clock_balance_ balance} {
    if {[string match $prefix* [$inst getName]]} { return $kind }
  }
  return repair
}

set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [string map {\\ {}} [get_full_name $pin]] 1 }

set parent [dict create clk ""]
set iterm_of [dict create]
set kind [dict create clk source]
set children [dict create]
set sinks {}
set queue [list clk [$block findNet clk]]
while {[llength $queue]} {
  set queue [lassign $queue driver net]
  if {[dict exists $unannotated $driver]} { fail "clock net [$net getName] has no parasitics" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$iterm getName]]
    set cell [tree_kind $inst]
    dict set parent $name $driver
    dict set iterm_of $name $iterm
    dict set kind $name wire
    dict lappend children $driver $name
    if {$cell eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $name
      set output [$inst findITerm GCLK]
    } elseif {$cell ne "" && $cell ne "gate"} {
      set output [$inst findITerm Y]
    } elseif {[[$inst getMaster] isBlock] || [dict exists $registers $name]} {
      lappend sinks $name
      continue
    } else {
      fail "clock reaches $name, which is neither a tree cell nor a clock pin"
      continue
    }
    set output_name [string map {\\ {}} [$output getName]]
    dict set parent $output_name $name
    dict set iterm_of $output_name $output
    dict set kind $output_name $cell
    dict lappend children $name $output_name
    if {[$output getNet] ne "NULL"} { lappend queue $output_name [$output getNet] }
  }
}
set reached 0
foreach sink $sinks { if {[dict exists $registers $sink]} { incr reached } }
if {$reached != [dict size $registers]} {
  fail "the tree reaches $reached of [dict size $registers] register clock pins"
}
finish

# ARRIVALS
# Each pin's insertion delay is midway between its early and late rising arrival, as sign-off takes it, and
# its spread (late less early) is what the derate adds to it. A partition adds its own tree, derated likewise.
set derate_late 1.05
set derate_early 0.95
set insertion [dict create clk 0.0]
set spread [dict create clk 0.0]
dict for {name up} $parent {
  if {$name eq "clk"} continue
  set pin [get_pins -quiet [[dict get $iterm_of $name] getName]]
  if {$pin eq ""} {
    fail "no timing pin $name"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "no clock arrival at $name"
    continue
  }
  dict set insertion $name [expr {($late + $early) / 2.0}]
  dict set spread $name [expr {$late - $early}]
}
finish
set partition_pins {}
foreach sink $sinks {
  if {[[[[dict get $iterm_of $sink] getInst] getMaster] isBlock]} {
    lappend partition_pins $sink
    dict set insertion $sink [expr {[dict get $insertion $sink] + $partition_latency}]
    dict set spread $sink [expr {[dict get $spread $sink] + ($derate_late - $derate_early) * $partition_latency}]
  }
}

# GROUPS
# Every sink has one role and one place, and the two sets of groups are reported apart. A sink takes the
# first role that fits, in the order listed. Places come from the partitions' outlines: the band below them,
# a spine row between the columns at each partition row (up to the next row), the strips outside the columns,
# and the channels between partition rows.
proc gated {pin} {
  while {$pin ne ""} {
    if {[dict get $::kind $pin] eq "gate"} { return 1 }
    set pin [dict get $::parent $pin]
  }
  return 0
}

# Registers whose D comes from an input port, or whose output reaches an output port, through buffers.
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
          } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            dict set found [string map {\\ {}} [[$inst findITerm CLK] getName]] 1
          }
        }
      }
      continue
    }
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [string map {\\ {}} [[$inst findITerm CLK] getName]] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} break
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  return $found
}
set ports [port_registers $block]

set left {}
set right {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend left [expr {[$box xMin] / double($dbu)}]
  lappend right [expr {[$box xMax] / double($dbu)}]
  dict lappend rows [expr {[$box yMin] / double($dbu)}] [$inst getName]
}
if {[llength $left] != 8} { fail "the top holds [llength $left] partitions, not 8" }
finish
set west [tcl::mathfunc::min {*}$left]
set east [tcl::mathfunc::max {*}$right]
set spine_west [tcl::mathfunc::min {*}$right]
set spine_east [tcl::mathfunc::max {*}$left]
set row_floors [lsort -real [dict keys $rows]]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set spine_rows {}
foreach floor $row_floors ceiling [concat [lrange $row_floors 1 end] $die_top] {
  lappend spine_rows [list "spine [join [lsort [dict get $rows $floor]] /]" $floor $ceiling]
}
puts [format "spine x %.3f to %.3f um, columns x %.3f to %.3f um, band below y %.3f um" \
  $spine_west $spine_east $west $east [lindex $row_floors 0]]

set roles {partitions "root gates" "reset synchronizers" "isolation flops" "other root flops" "port registers" \
  "gated registers"}
set places [concat {partitions band} [lmap row $spine_rows { lindex $row 0 }] {strips channels}]
set optional {channels}
set members [dict create]
foreach group [lsort -unique [concat $roles $places]] { dict set members $group {} }
set role_of [dict create]
set place_of [dict create]
foreach sink $sinks {
  set inst [[dict get $iterm_of $sink] getInst]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set role partitions
  } elseif {[dict exists $children $sink]} {
    set role "root gates"
  } elseif {[gated $sink]} {
    set role [expr {[dict exists $ports $sink] ? "port registers" : "gated registers"}]
  } elseif {[string match *rst_sync* $name]} {
    set role "reset synchronizers"
  } elseif {[string match *clamp*iso* $name]} {
    set role "isolation flops"
  } elseif {[dict exists $ports $sink]} {
    set role "port registers"
  } else {
    set role "other root flops"
  }
  if {$role eq "partitions"} {
    set place partitions
  } elseif {$y < [lindex $row_floors 0]} {
    set place band
  } elseif {$x < $west || $x > $east} {
    set place strips
  } else {
    set place channels
    foreach row $spine_rows {
      lassign $row label floor ceiling
      if {$x >= $spine_west && $x <= $spine_east && $y >= $floor && $y < $ceiling} { set place $label }
    }
  }
  dict set role_of $sink $role
  dict set place_of $sink $place
  dict lappend members $role $sink
  if {$place ne $role} { dict lappend members $place $sink }
}
foreach group [lsort -unique [concat $roles $places]] {
  if {$group ni $optional && [llength [dict get $members $group]] == 0} { fail "group $group is empty" }
}
if {[llength [dict get $members partitions]] != 8} {
  fail "[llength [dict get $members partitions]] partition clock pins in the tree, not 8"
}
finish
set all_registers [lmap sink $sinks { if {![dict exists $registers $sink] || $sink in $partition_pins} continue; set sink }]
dict set members "all registers" $all_registers

# PAIR STATISTICS
# For a path from sink A to sink B, the late derate on A's clock path and the early one on B's cost half of
# each one's spread, and reconvergence pessimism removal gives back the spread at their last common pin C:
# cost = (spread(A) + spread(B)) / 2 - spread(C). Walking the tree from the leaves, each pin keeps the count of
# sinks and their largest spread per group for each branch below it, which gives the mean and worst cost for
# every pair of groups without listing the pairs.
set order {}
set frontier {clk}
while {[llength $frontier]} {
  set next {}
  foreach pin $frontier {
    lappend order $pin
    if {[dict exists $children $pin]} { lappend next {*}[dict get $children $pin] }
  }
  set frontier $next
}
set order [lreverse $order]

proc pair_costs {group_of} {
  set below [dict create]
  set costs [dict create]
  foreach pin $::order {
    set parts {}
    if {[dict exists $group_of $pin]} {
      lappend parts [dict create [dict get $group_of $pin] [list 1 [dict get $::spread $pin]]]
    }
    if {[dict exists $::children $pin]} {
      foreach child [dict get $::children $pin] {
        if {[dict size [dict get $below $child]]} { lappend parts [dict get $below $child] }
        dict unset below $child
      }
    }
    set total [dict create]
    foreach part $parts {
      dict for {group figures} $part {
        lassign $figures number top
        if {[dict exists $total $group]} {
          lassign [dict get $total $group] old_number old_top
          set number [expr {$old_number + $number}]
          set top [expr {max($old_top, $top)}]
        }
        dict set total $group [list $number $top]
      }
    }
    dict set below $pin $total
    if {[llength $parts] < 2} continue
    set common [dict get $::spread $pin]
    foreach first [dict keys $total] {
      foreach second [dict keys $total] {
        set pairs [expr {[lindex [dict get $total $first] 0] * [lindex [dict get $total $second] 0]}]
        set worst ""
        set index 0
        foreach part $parts {
          incr index
          if {![dict exists $part $first]} continue
          if {[dict exists $part $second]} {
            set pairs [expr {$pairs - [lindex [dict get $part $first] 0] * [lindex [dict get $part $second] 0]}]
          }
          set other_index 0
          foreach other $parts {
            incr other_index
            if {$other_index == $index || ![dict exists $other $second]} continue
            set cost [expr {([lindex [dict get $part $first] 1] + [lindex [dict get $other $second] 1]) / 2.0 - $common}]
            if {$worst eq "" || $cost > $worst} { set worst $cost }
          }
        }
        if {$pairs == 0} continue
        set key [list $first $second]
        if {![dict exists $costs $key]} { dict set costs $key [list 0 0.0 $worst] }
        lassign [dict get $costs $key] count sum old_worst
        dict set costs $key [list [expr {$count + $pairs}] [expr {$sum + $pairs * $common}] [expr {max($old_worst, $worst)}]]
      }
    }
  }
  return $costs
}
set role_costs [pair_costs $role_of]
set place_costs [pair_costs $place_of]

# Last common pin of a group's sinks.
proc common_pin {pins} {
  set path {}
  set pin [lindex $pins 0]
  while {$pin ne ""} {
    set path [linsert $path 0 $pin]
    set pin [dict get $::parent $pin]
  }
  foreach pin [lrange $pins 1 end] {
    set own {}
    while {$pin ne ""} {
      dict set own $pin 1
      set pin [dict get $::parent $pin]
    }
    set keep 0
    foreach step $path {
      if {![dict exists $own $step]} break
      incr keep
    }
    set path [lrange $path 0 [expr {$keep - 1}]]
  }
  return [lindex $path end]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# SINK GROUPS
set report_groups [concat $roles [lrange $places 1 end] {"all registers"}]
puts ""
puts "SINK GROUPS (ps, corner $corner)"
puts [format "%-24s %6s %7s %7s %7s %7s %8s %7s" group sinks min mean max spread common common%]
foreach group $report_groups {
  set pins [dict get $members $group]
  if {![llength $pins]} {
    puts [format "%-24s %6d" $group 0]
    continue
  }
  set values [lmap pin $pins { dict get $insertion $pin }]
  lassign [statistics $values] low mean high
  set common [dict get $insertion [common_pin $pins]]
  dict set means $group $mean
  dict set mean_spreads $group [lindex [statistics [lmap pin $pins { dict get $spread $pin }]] 1]
  puts [format "%-24s %6d %7s %7s %7s %7s %8s %7.1f" $group [llength $pins] [ps $low] [ps $mean] [ps $high] \
    [ps [expr {$high - $low}]] [ps $common] [expr {100.0 * $common / $mean}]]
}

# DERATE COST
proc mean_cost {costs first second} {
  lassign [dict get $costs [list $first $second]] count sum
  expr {([dict get $::mean_spreads $first] + [dict get $::mean_spreads $second]) / 2.0 - $sum / $count}
}

puts ""
puts "DERATE COST WITHIN GROUPS (ps, 5% late on launch and early on capture, less reconvergence credit)"
puts [format "%-24s %10s %7s %7s %7s" group pairs mean worst window]
set within {}
foreach role $roles { lappend within $role role_costs }
foreach place [lrange $places 1 end] { lappend within $place place_costs }
foreach {group table} $within {
  set costs [set $table]
  set key [list $group $group]
  if {![dict exists $costs $key]} {
    if {[llength [dict get $members $group]]} {
      puts [format "%-24s %10d %7s %7s %7s" $group 0 - - [ps [dict get $mean_spreads $group]]]
    }
    continue
  }
  lassign [dict get $costs $key] count sum worst
  puts [format "%-24s %10d %7s %7s %7s" $group $count [ps [mean_cost $costs $group $group]] [ps $worst] \
    [ps [dict get $mean_spreads $group]]]
}

foreach {title groups costs} [list ROLES $roles $role_costs PLACES $places $place_costs] {
  set shown [lmap group $groups { if {![llength [dict get $members $group]]} continue; set group }]
  puts ""
  puts "DERATE COST BETWEEN $title (ps, mean/worst over pairs, launch by row)"
  puts [format "%-20s%s" "" [join [lmap group $shown { format %12s [string range [lindex $group end] 0 10] }] ""]]
  foreach first $shown {
    set line [format "%-20s" [string range $first 0 19]]
    foreach second $shown {
      if {![dict exists $costs [list $first $second]]} {
        append line [format %12s -]
        continue
      }
      append line [format %12s "[ps [mean_cost $costs $first $second]]/[ps [lindex [dict get $costs [list $first $second]] 2]]"]
    }
    puts $line
  }
}

# CLOCK CELLS
# A cell's delay runs from its input pin to its output pin, and a wire's from its driver to the load.
set kinds {clkbuf delaybuf balance repair gate}
set cell_count [dict create]
foreach cell $kinds { dict set cell_count $cell 0 }
dict for {pin cell} $kind {
  if {$cell in $kinds} { dict incr cell_count $cell }
}
puts ""
puts "CLOCK CELLS (instances in the tree)"
foreach cell $kinds { puts [format "%-10s %5d" $cell [dict get $cell_count $cell]] }
if {[dict get $cell_count clkbuf] == 0} { fail "the tree holds no clock buffer" }

puts ""
puts "DELAY SHARE BY GROUP (% of the group's mean insertion delay; buffers on its paths)"
set columns [concat $kinds {wire source partition}]
puts [format "%-24s%s%10s%10s%10s" group [join [lmap column $columns { format %10s $column }] ""] clkbuf delaybuf balance]
foreach group $report_groups {
  set pins [dict get $members $group]
  if {![llength $pins]} continue
  set share [dict create]
  foreach column $columns { dict set share $column 0.0 }
  set seen [dict create clkbuf {} delaybuf {} balance {}]
  foreach sink $pins {
    set here [dict get $insertion $sink]
    if {$sink in $partition_pins} {
      set here [expr {$here - $partition_latency}]
      dict set share partition [expr {[dict get $share partition] + $partition_latency}]
    }
    set pin $sink
    while {$pin ne ""} {
      set up [dict get $parent $pin]
      set there [expr {$up eq "" ? 0.0 : [dict get $insertion $up]}]
      set cell [dict get $kind $pin]
      dict set share $cell [expr {[dict get $share $cell] + $here - $there}]
      if {$cell in {clkbuf delaybuf balance}} { dict set seen $cell $pin 1 }
      set pin $up
      set here $there
    }
  }
  set total [expr {[dict get $means $group] * [llength $pins]}]
  set line [format "%-24s" $group]
  foreach column $columns { append line [format %10.1f [expr {100.0 * [dict get $share $column] / $total}]] }
  foreach cell {clkbuf delaybuf balance} { append line [format %10d [dict size [dict get $seen $cell]]] }
  puts $line
}

# SIGN-OFF
# Sign-off's sink rows give each register's insertion delay in ns, measured the same way.
puts ""
puts "SIGN-OFF COMPARISON"
if {$reference eq ""} {
  puts "no sign-off table given"
} else {
  set theirs [dict create]
  set channel [open $reference]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sink"} continue
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      fail "unparsed sink row in $reference: $line"
      continue
    }
    dict set theirs [lindex $fields 2] [expr {1000.0 * [lindex $fields 3]}]
  }
  close $channel
  set ours $all_registers
  if {[dict size $theirs] == 0} {
    fail "$reference has no sink rows"
  } else {
    lassign [statistics [dict values $theirs]] their_low their_mean their_high
    lassign [statistics [lmap pin $ours { dict get $insertion $pin }]] our_low our_mean our_high
    set worst 0.0
    set missing 0
    foreach pin $ours {
      if {![dict exists $theirs $pin]} { incr missing; continue }
      set worst [expr {max($worst, abs([dict get $theirs $pin] - [dict get $insertion $pin]))}]
    }
    puts [format "%-12s %6s %7s %7s %7s" source sinks min mean max]
    puts [format "%-12s %6d %7s %7s %7s" sign-off [dict size $theirs] [ps $their_low] [ps $their_mean] [ps $their_high]]
    puts [format "%-12s %6d %7s %7s %7s" this [llength $ours] [ps $our_low] [ps $our_mean] [ps $our_high]]
    puts [format "largest difference at one register: %.2f ps, registers missing from sign-off: %d" $worst $missing]
    if {[dict size $theirs] != [llength $ours] || $missing} {
      fail "sign-off lists [dict size $theirs] sinks, this measures [llength $ours] ($missing not in sign-off)"
    }
    if {$worst > 1.0} { fail [format "a register's insertion delay differs from sign-off by %.2f ps" $worst] }
  }
}

# RECONVERGENCE CHECK
# The timer's own credit on its worst register-to-register setup path must equal the spread at the last common
# pin that this script finds for the same two clock pins.
puts ""
puts "RECONVERGENCE CHECK"
set path_end [lindex [sta::find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 1] 0]
proc clock_pin {pin} {
  string map {\\ {}} [get_full_name [get_pins -of_objects [$pin instance] -filter "direction == input && is_clock"]]
}
set launch [clock_pin [get_property $path_end startpoint]]
set capture [clock_pin [get_property $path_end endpoint]]
sta::redirect_string_begin
report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
  -format full_clock_expanded -digits 3
set path [sta::redirect_string_end]
if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $path -> credit]} {
  fail "no reconvergence credit in the report of the worst setup path"
} elseif {![dict exists $parent $launch] || ![dict exists $parent $capture]} {
  fail "the worst setup path runs from $launch to $capture, not between two tree sinks"
} else {
  set common [common_pin [list $launch $capture]]
  set ours [dict get $spread $common]
  puts [format "%s to %s: timer %.1f ps, last common pin %s %.1f ps" $launch $capture $credit $common $ours]
  puts [format "insertion %.1f and %.1f ps, common %.1f ps, derate cost %.1f ps" [dict get $insertion $launch] \
    [dict get $insertion $capture] [dict get $insertion $common] \
    [expr {([dict get $spread $launch] + [dict get $spread $capture]) / 2.0 - $ours}]]
  if {abs($credit - $ours) > 1.0} { fail [format "reconvergence credit %.1f ps differs from %.1f ps" $credit $ours] }
}

puts ""
puts [format "FIGURE clock_insertion_mean_%s_ps %.1f" $corner [dict get $means "all registers"]]
finish
puts "CLOCK GROUPS PASS: [llength $sinks] sinks at $corner"
