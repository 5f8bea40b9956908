# Usage: env DB=.. OUT=.. openroad -no_init -exit scripts/sta/guide_lengths.tcl
read_db $::env(DB)
set channel [open $::env(OUT) w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A guide is one gcell wide across its direction, so its length along the route is the difference of its sides.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
    dict incr lengths [[$guide getLayer] getName] $length
  }
  set fields [list [$net getName] [$net getSigType] [expr {[$net getNonDefaultRule] ne "NULL"}]]
  dict for {layer length} $lengths { lappend fields $layer [expr {double($length) / $dbu}] }
  puts $channel [join $fields \t]
}
close $channel
