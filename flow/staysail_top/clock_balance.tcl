# ROOT SINK BALANCING
# The tree builder balances each gated net on its own and leaves the root net's sinks (the clock gates, the
# isolation flops and the reset synchronizers) hundreds of picoseconds apart. These procs measure, for each root
# sink, the slow-corner arrival at the registers that it clocks, and put a chain of buffers in front of every
# root sink that is early, until all of them meet the latest one. A partition counts with the insertion delay of
# its view, so that its registers arrive with the top's.

set ::clock_balance_count 0

# The reset synchronizers feed the clock-gate enables, which are captured at the gates near the root, so they stay
# on the early branch and are never lengthened.
proc clock_balance_exempt {name} {
  foreach pattern $::env(CLOCK_BALANCE_EXEMPT) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc clock_is_buffer {inst} {
  return [regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]
}

# Clock pins reached from a net through buffers.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[clock_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Insertion delay inside the partition at the slow corner, from its view.
proc partition_clock_latency {} {
  set lib [string map {%CORNER% SS} $::env(PARTITION_LIB)]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "$lib gives no max_clock_tree_path for clk"
  }
  return $latency
}

# Each root sink with the mean arrival at the registers behind it.
proc clock_root_sinks {} {
  set block [ord::get_db_block]
  set partition_latency [partition_clock_latency]
  set sinks {}
  foreach iterm [clock_loads [$block findNet clk]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [clock_loads [[$inst findITerm GCLK] getNet]]
    } else {
      set registers [list $iterm]
    }
    set total 0.0
    foreach register $registers {
      set arrival [clock_arrival $register]
      if {[[[$register getInst] getMaster] isBlock]} {
        set arrival [expr {$arrival + $partition_latency}]
      }
      set total [expr {$total + $arrival}]
    }
    lappend sinks [list $iterm [expr {$total / max([llength $registers], 1)}] [llength $registers]]
  }
  return $sinks
}

proc report_root_sinks {label} {
  set sinks [lsort -real -index 1 [clock_root_sinks]]
  puts [format "root sinks %s: %d, register arrival %.1f to %.1f ps" $label [llength $sinks] \
    [lindex $sinks 0 1] [lindex $sinks end 1]]
  foreach sink $sinks {
    lassign $sink iterm arrival count
    puts [format "  %-60s %7.1f ps  %5d registers" [$iterm getName] $arrival $count]
  }
  return $sinks
}

# One round: every root sink more than the tolerance short of the target gets a chain of buffers at its clock
# pin, long enough for the given share of what it lacks at its own stage delay (the default for a sink not yet
# measured). The result gives each lengthened sink's name with its new buffers, the one at the pin last.
proc balance_root_sinks {target tolerance share stage_delays default_delay buffer {direct 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  foreach sink [clock_root_sinks] {
    lassign $sink iterm arrival
    set name [$iterm getName]
    if {[clock_balance_exempt $name]} continue
    set delay $default_delay
    if {[dict exists $stage_delays $name]} { set delay [dict get $stage_delays $name] }
    set stages [expr {int($share * ($target - $arrival) / $delay)}]
    if {$target - $arrival <= $tolerance || $stages < 1} continue
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr ::clock_balance_count
      if {$direct} {
        lappend buffers [insert_clock_buffer $iterm $buffer $x $y]
        continue
      }
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -location $location \
        -buffer_name clock_balance_$::clock_balance_count -net_name clock_balance_net_$::clock_balance_count
      lappend buffers [[[[$iterm getNet] getFirstOutput] getInst] getName]
    }
    dict set added $name $buffers
  }
  return $added
}

# On route estimates the resizer's insert_buffer leaves the estimator in a state that it then refuses (EST-0104),
# so the chains after global route are built in the database directly. The caller counts the buffer in
# ::clock_balance_count, which numbers its name.
proc insert_clock_buffer {iterm buffer x y {prefix clock_balance_route}} {
  set block [ord::get_db_block]
  # A later session counts from zero again, so a name that an earlier stage took is passed over.
  while {[$block findInst ${prefix}_$::clock_balance_count] ne "NULL"
         || [$block findNet ${prefix}_net_$::clock_balance_count] ne "NULL"} {
    incr ::clock_balance_count
  }
  set name ${prefix}_$::clock_balance_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set output [odb::dbNet_create $block ${prefix}_net_$::clock_balance_count]
  $output setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

proc root_sink_arrivals {} {
  set arrivals {}
  foreach sink [clock_root_sinks] {
    dict set arrivals [[lindex $sink 0] getName] [lindex $sink 1]
  }
  return $arrivals
}

# A sink that passed the target by more than the tolerance loses buffers from its last round, one stage delay
# each, and its remaining buffers are reported.
proc trim_root_sinks {target tolerance added stage_delays} {
  set removed {}
  foreach sink [clock_root_sinks] {
    lassign $sink iterm arrival
    set name [$iterm getName]
    if {$arrival - $target <= $tolerance || ![dict exists $added $name]} continue
    set count [expr {min(int(($arrival - $target) / [dict get $stage_delays $name]), [llength [dict get $added $name]])}]
    if {$count > 0} {
      lappend removed {*}[lrange [dict get $added $name] end-[expr {$count - 1}] end]
    }
  }
  set block [ord::get_db_block]
  foreach name $removed {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL" || ![clock_is_buffer $buffer]} { error "no balancing buffer $name" }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return [llength $removed]
}

# The balancing chain in front of a root sink, from the sink's pin back toward the root.
proc root_sink_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match clock_balance_* [$buffer getName]] || [llength [$net getITerms]] != 2} break
    lappend chain [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# REBALANCING ON ROUTE ESTIMATES
# Each root sink's arrival without its chain is what its branch gives on its own. The latest of these is the new
# target: chains that now overshoot it lose buffers from the sink's end, one measured stage delay each, and the
# rounds then lengthen what falls short.
proc rebalance_root_sinks {tolerance buffer {fixed_target ""}} {
  set block [ord::get_db_block]
  set target 0.0
  set trims {}
  set exempt {}
  foreach sink [clock_root_sinks] {
    lassign $sink iterm arrival
    set chain [root_sink_chain $iterm]
    set natural $arrival
    set stage_delay $::env(CLOCK_BALANCE_MIN_STAGE_PS)
    if {[llength $chain] > 0} {
      set first [$block findInst [lindex $chain end]]
      set chain_delay [expr {([get_property [get_pins [$iterm getName]] arrival_max_rise] - \
        [get_property [get_pins [$first getName]/A] arrival_max_rise])}]
      set natural [expr {$arrival - $chain_delay}]
      set stage_delay [expr {max($stage_delay, $chain_delay / [llength $chain])}]
    }
    if {[clock_balance_exempt [$iterm getName]]} {
      lappend exempt {*}$chain
      continue
    }
    set target [expr {max($target, $natural)}]
    lappend trims [list $iterm $arrival $chain $stage_delay]
  }
  if {$fixed_target ne ""} { set target $fixed_target }
  set removed $exempt
  set stage_delays {}
  foreach trim $trims {
    lassign $trim iterm arrival chain stage_delay
    dict set stage_delays [$iterm getName] $stage_delay
    set count [expr {min(round(($arrival - $target) / $stage_delay), [llength $chain])}]
    if {$arrival - $target > $tolerance && $count > 0} {
      lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
    }
  }
  foreach name $removed {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts [format "rebalance: target %.1f ps, %d chain buffers removed" $target [llength $removed]]
  return [list $target $stage_delays]
}

# CLOCK PIN SLEW
# A register's clock pin may see 60 ps of slew at TT. After the rebalancing, trimmed chains left the reset
# synchronizers and sample_valid at the ends of long clock wires, with up to 172 ps at TT, and sixteen sample-merge
# registers just over the limit on two weak leaves (top-r22). A pin whose slew at the slow corner passes
# buffer_ps gets a buffer beside it, and a leaf buffer that drives a pin over strong_ps becomes the strong cell.
proc repair_clock_pin_slew {buffer_ps strong_ps buffer strong} {
  set buffered 0
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $strong_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for [get_full_name $pin]" }
    if {$slew > $buffer_ps} {
      incr ::clock_balance_count
      lassign [[$iterm getInst] getLocation] x y
      insert_clock_buffer $iterm $buffer $x $y clock_slew
      incr buffered
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[regexp {^BUFx(2|3|4|5|6f|8)_ASAP7_75t_(L|SL|R)$} [[$leaf getMaster] getName]]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  set master [[ord::get_db] findMaster $strong]
  foreach leaf [dict values $leaves] {
    $leaf swapMaster $master
  }
  puts "clock pin slew: $buffered buffers added, [dict size $leaves] leaf buffers made $strong"
  return [expr {$buffered + [dict size $leaves]}]
}
