# ROUTER RETRY ON A PIN WITHOUT ACCESS POINT
# An ECO's detailed route can stop with DRT-1231, a pin without access point, on a net that the round did not
# touch: a cell that the round placed beside that pin's cell leaves it no access that the net's old wire fits.
# The first version of top-r23's fifth round stopped so in its third pass, at the scan enable pin of a merge-stage register
# beside a new hold buffer. Sourced by a round's file of edits, this wraps the router: before the first
# attempt every signal net of the cells in eco_route_clear_cells loses its wires, and when an attempt stops on
# DRT-1231, every signal net of the named pin's cell loses its wires and the route runs again, at most
# eco_route_retries times. Any other error, or one more stop than that, stands.
set eco_route_retries 3

proc eco_clear_cell_nets {inst} {
  set cleared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

if {[info commands eco_detailed_route_once] eq ""} {
  rename detailed_route eco_detailed_route_once
}

proc detailed_route {args} {
  foreach name $::eco_route_clear_cells {
    set cleared [eco_clear_cell_nets [eco_find_inst $name]]
    puts "route retry: before the route, [llength $cleared] nets of $name lose their wires: $cleared"
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    if {$attempt > $::eco_route_retries
        || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      return -options $options $message
    }
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set cleared [eco_clear_cell_nets [eco_find_inst [string map {\\ {}} $cell]]]
    puts "route retry: attempt $attempt stopped at $pin without access point; [llength $cleared] nets of its cell\
 lose their wires ($cleared), and the route runs again"
  }
}
