# HOLD REPAIR IN BOUNDED CALLS
# Within one call, hold repair can stall on a single pin: after the tree it added 651 buffers in 730 passes at
# drain_request's scan input without moving the worst or the total slack, and a new call on the same database
# lifted that pin above -17.4 ps within ten passes (top-r22). Repair therefore runs in up to `calls` calls, each
# capped at `percent` of the cells in buffers. A call that stops for any reason but its cap is an error.
proc repair_hold_in_calls {calls margin_ps percent} {
  for {set call 1} {$call <= $calls} {incr call} {
    if {![catch {repair_timing -hold -hold_margin $margin_ps -verbose -max_buffer_percent $percent} message]} {
      puts "hold repair finished in call $call"
      return $call
    }
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "hold repair call $call stopped at its buffer cap"
  }
  return $calls
}
