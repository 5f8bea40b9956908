# Usage: tclsh power_ratio.tcl LIMIT_PERCENT IDLE_BENCH_LOG IDLE_POWER_LOG LOAD_BENCH_LOG LOAD_POWER_LOG
# Compares idle with full-load standard-cell power and fails above the limit.

lassign $argv limit idle_bench idle_power load_bench load_power
set failures {}

proc read_text {file} {
  if {![file readable $file]} {
    puts "FAIL idle power: cannot read $file"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# BENCH RUNS
set text [read_text $idle_bench]
if {![regexp -line {^idle bench: mode (\S+), window of (\d+) cycles from cycle (\d+), (\d+) requests offered, ([0-9.]+) word updates per cycle$} \
        $text line mode window start offered speed]} {
  puts "FAIL idle power: $idle_bench has no window line"
  exit 1
}
puts "idle run: $line"
if {$offered != 0} {
  lappend failures "the idle window offers $offered requests"
}

# Full load is the testbench's workload run, which must pass its own checks.
set text [read_text $load_bench]
if {![regexp -line {^test workload: (\d+) cycles, .* (\d+) words accepted$} $text line cycles words]} {
  puts "FAIL idle power: $load_bench has no workload line"
  exit 1
}
if {![regexp -line {^BENCH PASS$} $text]} {
  puts "FAIL idle power: the workload run in $load_bench did not pass"
  exit 1
}
puts "load run: $line"
set load_rate [expr {double($words) / $cycles}]

# POWER RUNS
foreach {name file} [list idle $idle_power load $load_power] {
  set text [read_text $file]
  foreach line [regexp -all -inline -line {^(?:annotation|note|POWER ERROR):.*$|^power: .* in the top, .*$} $text] {
    puts $line
  }
  if {![regexp -line {^power: \S+: standard cells ([0-9.]+) mW, register files ([0-9.]+) mW} $text -> cells macros]} {
    puts "FAIL idle power: $file has no power line"
    exit 1
  }
  set power($name) $cells
  set macro($name) $macros
}
if {$power(load) <= 0.0} {
  puts "FAIL idle power: full-load standard-cell power is $power(load) mW"
  exit 1
}

# VERDICT
set ratio [expr {100.0 * $power(idle) / $power(load)}]
puts [format "idle standard-cell power %.3f mW, full load %.3f mW (%.2f word updates per cycle over the run), ratio %.2f%%, limit %s%%" \
        $power(idle) $power(load) $load_rate $ratio $limit]
puts [format "register files, not counted: idle %.3f mW, full load %.3f mW" $macro(idle) $macro(load)]
if {$ratio > $limit} {
  lappend failures [format "idle power is %.2f%% of full load, above %s%%" $ratio $limit]
}
foreach failure $failures {
  puts "FAIL idle power: $failure"
}
if {[llength $failures] != 0} { exit 1 }
puts "own-idle-power: PASS"
