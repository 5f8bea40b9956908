set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set block [[$top_db getChip] getBlock]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(UNITS) w]

proc microns {box} {
  global scale
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value * $scale}]]
  }
  return $values
}

# DIE, FENCES AND PARTITIONS
puts $out "die [microns [$block getDieArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "fence [$region getName] [microns $box]"
  }
}
# Each macro of a block as a line of its kind, with its orientation if asked for; a block with none is an error.
proc write_macros {out block kind source {orient 0}} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set line "$kind [$inst getName] [microns [$inst getBBox]]"
    if {$orient} { append line " [$inst getOrient]" }
    puts $out $line
    incr count
  }
  if {$count == 0} { error "no $kind placed in $source" }
}
write_macros $out $block partition $::env(TOP_DB) 1

# REGISTER FILES OF THE PARTITION
# Given in the partition's own coordinates, from its routed database, since the top reads only its abstract.
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(PART_DB)
set part_block [[$part_db getChip] getBlock]
puts $out "part_die [microns [$part_block getDieArea]]"
write_macros $out $part_block register_file $::env(PART_DB)

# UNITS BY NAME
# Flops keep their register names, and the filter, table master, drain engine and sample merge keep their
# hierarchy. The other units are flattened, so only their flops and library cells carry the unit's name.
set unit_patterns {
  filter        {^u_filter/}
  table_master  {^u_table_master/}
  drain_engine  {^u_drain_engine/}
  sample_merge  {^u_sample_merge/}
  clock_reset   {^(u_cg_[a-z]+|gen_part_gate\\?\[[0-9]+\\?\]\.u_cg_part|gen_merge\\?\[[0-9]+\\?\]\.u_cg_merge)\.u_icg$|^u_(vdds_)?rst_sync\.}
  merge_chain   {^gen_merge\\?\[[0-9]+\\?\]\.}
  clamps        {^(gen_clamp\\?\[[0-9]+\\?\]|u_clamp_cfg)\.}
  home_port     {^(u_home_port\.|home_wr_|home_ready\$)}
  table_bus     {^(tbl_(line|slot|cmd)\\?\[|tbl_clear\$|fnc_release\\?\[)}
  configuration {^(u_config\.|enable\$|sample_interval\\?\[|install_threshold\\?\[|age_tick\$)}
}
set glue_pattern {^_[0-9]+_$}

set cells {}
set unit_of [dict create]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  set name [$inst getName]
  set unit other
  foreach {candidate pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      set unit $candidate
      break
    }
  }
  if {$unit eq "other" && [regexp $glue_pattern $name]} {
    set unit glue
  }
  dict set unit_of $inst $unit
  lappend cells $inst
}

# UNNAMED GATES
# A gate of a flattened unit has lost its name. It is given the unit of the nearest named cells that it
# drives, through other unnamed gates and buffers, and stays in other where it drives only ports, partition
# pins or cells without a unit.
proc nearest_unit {start} {
  global unit_of
  set frontier [list $start]
  set seen [dict create $start 1]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set found [dict create]
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set sink [$load getInst]
          if {[dict exists $seen $sink] || ![dict exists $unit_of $sink]} {
            continue
          }
          dict set seen $sink 1
          set unit [dict get $unit_of $sink]
          if {$unit in {glue other}} {
            lappend next $sink
          } else {
            dict incr found $unit
          }
        }
      }
    }
    if {[dict size $found]} {
      set best {}
      set most 0
      foreach unit [lsort [dict keys $found]] {
        if {[dict get $found $unit] > $most} {
          set best $unit
          set most [dict get $found $unit]
        }
      }
      return $best
    }
    set frontier $next
  }
  return other
}

set traced [dict create]
foreach inst $cells {
  if {[dict get $unit_of $inst] eq "glue"} {
    dict set traced $inst [nearest_unit $inst]
  }
}
dict for {inst unit} $traced {
  dict set unit_of $inst $unit
}

# CELLS AND COUNTS
set counts [dict create]
set other_groups [dict create]
foreach inst $cells {
  set unit [dict get $unit_of $inst]
  dict incr counts $unit
  if {$unit eq "other"} {
    regexp {^[A-Za-z]*(_[A-Za-z]+)*} [$inst getName] group
    dict incr other_groups [expr {$group eq "" ? "unnamed gate" : $group}]
  }
  set origin [expr {[dict exists $traced $inst] ? "traced" : "named"}]
  puts $out "cell $unit [microns [$inst getBBox]] $origin"
}
close $out

set glue_total [dict size $traced]
set glue_other [llength [lsearch -all [dict values $traced] other]]
puts "physical-only cells (filler, decap, tap): $physical"
puts "unnamed gates: $glue_total, left in other: $glue_other"
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-14s %6d" $unit [dict get $counts $unit]]
}
puts "other by name:"
dict for {group count} [lsort -stride 2 -index 1 -integer -decreasing $other_groups] {
  puts [format "  %-20s %6d" $group $count]
}

# A unit that no cell matches would drop out of the picture unnoticed, so it stops the run.
foreach {unit pattern} $unit_patterns {
  if {![dict exists $counts $unit]} {
    error "no cell of unit $unit (pattern $pattern)"
  }
}
