# HOLD REPAIR IN BOUNDED CALLS
# Within one call, hold repair can stall on a single pin: after the tree it added 651 buffers in 730 passes at
# drain_request's scan input without moving the worst or the total slack, and a new call on the same database
# lifted that pin above -17.4 ps within ten passes (top-r22). Repair therefore runs in up to `calls` calls, each
# capped at `percent` of the cells in buffers.
# Each call ends with a legalization of its own, at the placer's default reach of 500 sites and 100 rows. The
# spine's foot is full, and on top-r23 two new buffers there found no site within that reach (DPL-0036), so
# the caller's wider legalization runs after such a call and the next call goes on. Any other error stops.
proc repair_hold_in_calls {calls margin_ps percent legalize} {
  for {set call 1} {$call <= $calls} {incr call} {
    if {![catch {repair_timing -hold -hold_margin $margin_ps -verbose -max_buffer_percent $percent} message]} {
      puts "hold repair finished in call $call"
      return $call
    }
    if {[string match *DPL-0036* $message]} {
      puts "hold repair call $call: its legalization failed, legalizing further"
      uplevel #0 $legalize
    } elseif {[string match *RSZ-0060* $message]} {
      puts "hold repair call $call stopped at its buffer cap"
    } else {
      error $message
    }
  }
  return $calls
}
