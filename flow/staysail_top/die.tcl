# DIE SIZE
# The die follows the partition's abstract, so a new partition size moves every margin with it.
set channel [open $::env(PARTITION_LEF)]
set lef [read $channel]
close $channel
set pattern "MACRO $::env(PARTITION)\\M"
append pattern {.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;}
if {![regexp $pattern $lef -> part_width part_height]} {
  error "no size of $::env(PARTITION) in $::env(PARTITION_LEF)"
}
set site_width 0.054
set row_height 0.27
set die_width [expr {2 * $::env(STRIP_UM) + 2 * $part_width + $::env(SPINE_UM)}]
set die_width [format %.3f [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]]
set die_height [expr {$::env(NORTH_UM) + 4 * $part_height + 3 * $::env(CHANNEL_UM) + $::env(BAND_UM)}]
set die_height [format %.3f [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]]
