# Usage: the environment of flat_timing.tcl, with CHECKS="setup" or "hold", FROM (a regular expression of
# input ports) and OUT (a file); sta -no_init -exit scripts/sta/boundary_paths.tcl
# Flat timing of the paths from the given input ports: for each endpoint the worst path, as a line of its
# slack in ps, startpoint, endpoint and the top's cells on it (instance:master). The partition's Liberty
# model hides what these paths do inside a partition, so the top's own sessions cannot choose their cells;
# scripts/sta/boundary_resize.py reads these lines.
source [file join [file dirname [info script]] flat_read.tcl]
if {[llength $faults]} {
  puts "BOUNDARY PATHS FAIL: [join $faults {; }]"
  exit 1
}
set ports [get_ports -regexp $::env(FROM)]
if {[llength $ports] == 0} {
  puts "BOUNDARY PATHS FAIL: no port matches $::env(FROM)"
  exit 1
}
set delay [expr {$::env(CHECKS) eq "hold" ? "min" : "max"}]
set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(OUT).tmp w]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match u_part* $name] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} continue
    lappend cells "[get_full_name $cell]:[get_property $cell ref_name]"
  }
  puts $out [format "%.2f\t%s\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [join $cells " "]]
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts "BOUNDARY PATHS: [llength $paths] endpoints from [llength $ports] ports, $::env(CORNER) $::env(CHECKS), in $::env(OUT)"
