# Usage: tclsh power_saif_window.tcl IN OUT BENCH_LOG
# Verilator's SAIF counts toggles from $dumpvars on but spans the whole run, charging the time before the
# window to T0. This copy spans the window alone, so that toggle rates and duty are those of the window.
# The testbench's workload run is dumped from its start, and its window is the whole run.

lassign $argv in_file out_file bench_log
set period_ps 1000

set handle [open $bench_log]
set text [read $handle]
close $handle
if {![regexp -line {window of (\d+) cycles} $text -> cycles] && ![regexp -line {^test workload: (\d+) cycles} $text -> cycles]} {
  puts stderr "power_saif_window: $bench_log has no window line"
  exit 1
}
set window [expr {$cycles * $period_ps}]

set in [open $in_file]
set out [open $out_file w]
set offset -1
set nets 0
set rising 0
while {[gets $in line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    set offset [expr {$duration - $window}]
    if {$offset < 0} {
      puts stderr "power_saif_window: the run is shorter than its window"
      exit 1
    }
    set line "(DURATION $window)"
  } elseif {[regexp {^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (.*) \(TC (\d+)\)(.*)$} $line -> indent name t0 t1 middle tc rest]} {
    if {$offset < 0} {
      puts stderr "power_saif_window: a net comes ahead of DURATION"
      exit 1
    }
    set t0 [expr {$t0 - $offset}]
    if {$t0 < 0} {
      puts stderr "power_saif_window: $name was high before the window"
      exit 1
    }
    # A net that is high through the window was counted rising at the first dump.
    if {$t1 == $window && $tc == 1} {
      set tc 0
      incr rising
    }
    set line "$indent\($name (T0 $t0) (T1 $t1) $middle (TC $tc)$rest"
    incr nets
  }
  puts $out $line
}
close $in
close $out
if {$offset < 0} {
  puts stderr "power_saif_window: $in_file has no DURATION"
  exit 1
}
puts "power_saif_window: $nets nets over a window of $cycles cycles, $rising dump-start transitions removed"
