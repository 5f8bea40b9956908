# TARGETED EDITS OF AN ECO ROUND
# Two kinds, which a round's file of edits (ECO_EDITS) lists: clock-gate enables whose clamp gates take their
# isolation input from the head of its buffer chain (eco_chain_taps), and shifts of clock branches
# (eco_clock_skew, with eco_clock_stage_ps). Instance names are written without the database's escapes.

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { return $inst }
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $name} { return $candidate }
  }
  error "ECO edits: no instance $name"
}

# USEFUL SKEW BY CLOCK BRANCH
# The tree stage balances every root sink to the latest one, so a branch whose registers launch into a
# branch that captures early has its whole path squeezed by the difference (top-r23: the sample merge, 60 ps
# after the counting filter, launches into it at -43.3 ps). scripts/sta/skew_windows.tcl measures, for each
# branch, the slack of the paths that it launches and captures across branches; the shifts that it allows are
# listed in eco_clock_skew as pairs of a sink and a slow-corner delta in ps. A sink is a clock
# gate's instance, which moves the gate's enable with its branch, or a register. A negative delta removes
# balancing buffers in front of the sink's clock pin, from the pin back, as far as the chain reaches; a positive
# one adds buffers of CLOCK_BALANCE_BUFFER there. The timing repair that follows sees the new arrivals. Each
# removal and insertion changes the pins of a clock net, so the ECO reroutes it.

# The slow-corner delay of a buffer, input to output, rising.
proc clock_skew_stage_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc clock_skew_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Returns the delta achieved at the slow corner, as the removed or added stages measure or estimate it.
proc shift_clock_sink {name delta buffer stage_estimate} {
  set block [ord::get_db_block]
  set inst [eco_find_inst $name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { error "clock skew: $name has no CLK pin" }
  if {$delta < 0} {
    set achieved 0.0
    foreach buffer_name [root_sink_chain $iterm] {
      set chain_inst [$block findInst $buffer_name]
      set stage [clock_skew_stage_delay $chain_inst]
      # A stage goes if the shift comes closer to the target with it than without it.
      if {abs($achieved - $stage - $delta) >= abs($achieved - $delta)} break
      clock_skew_remove_buffer $chain_inst
      set achieved [expr {$achieved - $stage}]
      puts [format "clock skew: %s loses %s (%.1f ps)" $name $buffer_name $stage]
    }
    if {$achieved - $delta > $stage_estimate} {
      puts [format "clock skew: %s reached %.1f ps of %.1f, its chain being shorter" $name $achieved $delta]
    }
    return $achieved
  }
  set stages [expr {int(round($delta / $stage_estimate))}]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr ::clock_balance_count
    set added [insert_clock_buffer $iterm $buffer $x $y clock_skew]
    puts "clock skew: $name gains $added"
  }
  return [expr {$stages * $stage_estimate}]
}

proc apply_clock_skew {shifts buffer stage_estimate} {
  if {[llength $shifts] % 2} { error "clock skew: eco_clock_skew needs pairs of a sink and a delta" }
  set total 0
  foreach {name delta} $shifts {
    set achieved [shift_clock_sink $name $delta $buffer $stage_estimate]
    puts [format "clock skew: %s asked %+.1f ps, got %+.1f ps" $name $delta $achieved]
    if {$achieved == 0} { error "clock skew: nothing could move $name" }
    incr total
  }
  return $total
}

# ISOLATION CHAIN TAPS
# Each partition's isolation flop drives its clamp gates through a chain of buffers that repair strung along the
# partition's edge, each buffer driving some twenty gates and the next buffer (top-r23: up to nine BUFx10
# stages, about 300 ps at SS). The clamp gates on the paths into a root clock gate's enable, which is captured at
# the gate's early clock pin, sit at the chains' far ends. eco_chain_taps names such enable pins: every clamp gate
# in an enable's fan-in takes its isolation input from the head of its chain instead, one buffer after the flop.
# The buffers are non-inverting, so each gate sees the same value.
proc tap_chain_head {inst} {
  set tapped 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # The chain from the gate back to its source: nets n0 (the gate's input) to nk, and the buffer driving each.
    set nets [list $net]
    set cells {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![regexp {^(BUFx|HB)} [[$cell getMaster] getName]]} break
      lappend cells $cell
      set net [[$cell findITerm A] getNet]
      lappend nets $net
    }
    if {[llength $cells] < 2} continue
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL" || ![string match *iso* [[$driver getInst] getName]]} continue
    # The tap is the output of the first buffer after the flop, or of the hold buffer nearest the gate, whose
    # delay a hold check needed and which every tapped gate keeps.
    set tap [expr {[llength $cells] - 1}]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      if {[string match HB* [[[lindex $cells $index] getMaster] getName]]} {
        set tap $index
        break
      }
    }
    if {$tap < 1} continue
    set head [lindex $nets $tap]
    $iterm disconnect
    $iterm connect $head
    puts "chain tap: [$iterm getName] moves to [$head getName], $tap of [llength $cells] buffers fewer, from\
 [[$driver getInst] getName]"
    incr tapped
  }
  return $tapped
}

# The combinational cells in the fan-in of a pin, back to registers, partitions and ports.
proc combinational_fanin {iterm} {
  set seen [dict create]
  set nets [list [$iterm getNet]]
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    dict set seen [$inst getName] 1
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cells
}

proc apply_chain_taps {pins} {
  set total 0
  foreach pin_name $pins {
    lassign [split $pin_name /] inst_name mterm
    set iterm [[eco_find_inst $inst_name] findITerm $mterm]
    set tapped 0
    foreach inst [combinational_fanin $iterm] {
      if {![string match gen_clamp*u_and [string map {\\ {}} [$inst getName]]]} continue
      incr tapped [tap_chain_head $inst]
    }
    puts "chain tap: $tapped clamp gates in the fan-in of $pin_name tapped"
    if {$tapped == 0} { error "chain tap: no clamp gate in the fan-in of $pin_name comes through an isolation chain" }
    incr total $tapped
  }
  return $total
}
