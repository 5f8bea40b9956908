# PORT REGISTER SKEW
# Sign-off holds each port register's clock arrival at every corner within 50 ps of the mean arrival at all
# registers, both without the derate. On top-r22, balanced on route estimates, three isolation flops stood
# 57.5 ps early at SS once extracted. The port registers here are the top's registers with a path from an
# input port or to an output port; clock gates and the reset synchronizers, which stay early, are not among
# them. One that arrives more than early_ps before the mean gets buffers at its clock pin, one stage_ps each,
# up to the mean less target_ps. A late one is reported, since a buffer cannot bring it earlier.
proc nominal_arrival {pin corner} {
  # The mean of the early and late arrival at one corner, as the SDC's helper measures it for the port delays.
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} { error "no arrival of clk at [get_full_name $pin] at $corner" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::env(PORT_SKEW_FREE_INPUTS)} { lappend inputs $port }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[sta::object_type $pin] ne "Pin"} continue
    set iterm [sta::sta_to_db_pin $pin]
    # An output port among the endpoints has no instance pin.
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[clock_balance_exempt [[$iterm getInst] getName]]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  if {[dict size $registers] == 0} { error "no port registers found" }
  return $registers
}

proc balance_port_registers {corner early_ps target_ps stage_ps buffer} {
  set registers [port_registers]
  set mean [mean_clock_arrival clk $corner]
  set buffered 0
  set late 0
  set spread 0.0
  dict for {name pin} $registers {
    set arrival [nominal_arrival $pin $corner]
    set spread [expr {max($spread, abs($arrival - $mean))}]
    if {$arrival - $mean > $early_ps} {
      puts [format "port register %s late at %.1f ps against a mean of %.1f ps" $name $arrival $mean]
      incr late
      continue
    }
    if {$mean - $arrival <= $early_ps} continue
    set stages [expr {max(1, int(round(($mean - $arrival - $target_ps) / $stage_ps)))}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr ::clock_balance_count
      insert_clock_buffer $iterm $buffer $x $y port_skew
    }
    puts [format "port register %s at %.1f ps against a mean of %.1f ps: %d buffers" $name $arrival $mean $stages]
    incr buffered $stages
  }
  puts [format "port registers: %d, mean arrival at all registers %.1f ps, worst %.1f ps from it;\
 %d buffers added, %d late" [dict size $registers] $mean $spread $buffered $late]
  return $buffered
}
