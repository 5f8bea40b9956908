source flow/staysail_top/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# SCAN FLOPS
# The isolation flops go back to plain flops after the swap: they stay out of scan, so that a shift never
# moves a clamp.
source flow/common/scan_swap.tcl
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_clamp\\?\[[0-9]+\\?\]\.u_clamp_\w+\.iso\$_DFF_P_$} [$inst getName]]} continue
  if {![regexp {^SDFHx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr restored
}
if {$restored != 16} {
  error "expected 16 isolation flops, restored $restored"
}

source flow/staysail_top/die.tcl
puts "die $die_width x $die_height um, partition $part_width x $part_height um"

# The committed bump map must be the one for this die.
set channel [open $::env(BUMP_MAP)]
set header [read $channel 400]
close $channel
if {![regexp {for a die of ([0-9.]+) x ([0-9.]+) um} $header -> bump_width bump_height]
    || abs($bump_width - $die_width) > 0.001 || abs($bump_height - $die_height) > 0.001} {
  error "$::env(BUMP_MAP) is not for a die of $die_width x $die_height um: run make top-bumps"
}

# The core stops one row short of the north and south die edges, so the outer rails keep their vias.
set core_top [expr {$die_height - $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row_height $die_width $core_top" \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# PARTITIONS
# Rows 0 to 3 run north to south. The left column is R0 and the right column MY, so that every
# subpartition port faces its own die edge and the inner edges face the spine.
set left_x [expr {$::env(STRIP_UM)}]
set right_x [expr {$::env(STRIP_UM) + $part_width + $::env(SPINE_UM)}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$::env(BAND_UM) + (3 - $row) * ($part_height + $::env(CHANNEL_UM))}]
  place_macro -macro_name u_part$row -location [list $left_x $y] -orientation R0
  place_macro -macro_name u_part[expr {$row + 4}] -location [list $right_x $y] -orientation MY
}

proc partition_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [partition_box u_part3] left_x0 band_top left_x1
lassign [partition_box u_part7] right_x0 - right_x1
foreach name {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([lindex [partition_box $name] 0]) / $dbu}] [expr {double([lindex [partition_box $name] 1]) / $dbu}]]
}

# PARTITION EDGE KEEPOUTS
# A partition's abstract blocks M1 to M6 up to its edge, and the router takes that blockage for wide metal,
# which wants 72 nm of space on M4. On top-r22 its vias on the first M3 and M5 tracks outside an edge left
# their M2 and M4 ends 13 to 61 nm from it, and the seven markers that the route could not clear stood
# there. No top via therefore stands on M3 or M5 within 0.1 um of a partition's east or west edge. The pins
# are on M4, so their wires still reach them, and no shape of these keepouts is streamed.
set keepout [expr {round(0.1 * $dbu)}]
set keepouts 0
foreach name {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
  lassign [partition_box $name] x0 y0 x1 y1
  foreach layer_name {M3 M5} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {$x0 - $keepout}] $y0 $x0 $y1
    odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $keepout}] $y1
    incr keepouts 2
  }
}
puts "partition edge keepouts: $keepouts"

# ROWS
# Cells go into the strips, the spine and the south band only. Rows above the band are cut at the
# two partition columns, so the channels between partition rows stay free for routing.
set halo [expr {round(0.5 * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set die_dbu [expr {round($die_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set segment 0
  foreach {start end} [list 0 [expr {$left_x0 - $halo}] [expr {$left_x1 + $halo}] [expr {$right_x0 - $halo}] \
                         [expr {$right_x1 + $halo}] $die_dbu] {
    set start [expr {(($start + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($end - $start) / $site_dbu}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$segment $site $start $y $orient HORIZONTAL $sites $site_dbu
    incr segment
  }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# FILTER FENCE
# The counting filter reads, increments and writes one of 512 counters in a cycle, so its 2,048 flops and their
# select and write trees must stay together. An exclusive region in the middle of the band holds them, below
# the spine where the samples arrive. Its lowest 3.24 um of rows stay outside, for the buffers of the south pins.
set filter [odb::dbRegion_create $block filter]
set fence_x0 [expr {round(($die_width - $::env(FILTER_FENCE_UM)) / 2 / $site_width) * $site_width}]
set fence_x1 [expr {$fence_x0 + $::env(FILTER_FENCE_UM)}]
set fence_y1 [expr {floor((double($band_top) / $dbu - 1.0) / $row_height) * $row_height}]
odb::dbBox_create $filter [expr {round($fence_x0 * $dbu)}] [expr {round(13 * $row_height * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
$filter setRegionType EXCLUSIVE
set filter_group [odb::dbGroup_create $filter filter]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_filter/* [$inst getName]]} {
    $filter_group addInst $inst
    incr members
  }
}
if {$members < 2048} {
  error "the filter fence found only $members cells"
}
puts [format "filter fence %.3f to %.3f um, %d cells" $fence_x0 $fence_x1 $members]

# TABLE MASTER AND DRAIN ENGINE FENCE
# Left free, global placement pulled the table master and the drain engine up into the spine's foot, where their
# own nets and those to the filter crossed the mouth about 250 times more than the data flow needs (top-r21). A
# second exclusive region beside the filter fence holds both units.
set units [odb::dbRegion_create $block band_logic]
set units_x0 [expr {$fence_x1 + $site_width}]
set units_x1 [expr {$units_x0 + $::env(BAND_LOGIC_FENCE_UM)}]
odb::dbBox_create $units [expr {round($units_x0 * $dbu)}] [expr {round(13 * $row_height * $dbu)}] \
  [expr {round($units_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
$units setRegionType EXCLUSIVE
set units_group [odb::dbGroup_create $units band_logic]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_table_master/* [$inst getName]] || [string match u_drain_engine/* [$inst getName]]} {
    $units_group addInst $inst
    incr members
  }
}
if {$members < 1000} {
  error "the table master and drain engine fence found only $members cells"
}
puts [format "table master and drain engine fence %.3f to %.3f um, %d cells" $units_x0 $units_x1 $members]

# SPINE FOOT FENCE
# Left free, the sample merge's output registers settled halfway up the spine (y 166 to 178 um on top-r22), and
# their hashes reached the filter's counters over about 130 um of wire. Those registers are fenced at the spine's
# foot between the two columns of clamps. The select and the one-entry buffers stay free, because with them in the
# fence the sample clock gate followed them down and its enable paths from the upper rows failed (top-r23a).
# The reset synchronizers join them beside the clock pin, on the early branch of the tree. Left free, they
# moved up the spine to y 105 to 116 um (top-r23b), and on top-r22 they hung at the far end of a 200 um root
# net, with 172 ps of clock slew at TT.
set stage {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_sample_merge/sample_} [$inst getName]]} {
    dict set stage [$inst getName] $inst
  } elseif {[regexp {^u_(vdds_)?rst_sync\.stage} [$inst getName]]} {
    dict set synchronizers [$inst getName] $inst
  }
}
if {[dict size $stage] < 50} {
  error "the spine foot fence found only [dict size $stage] sample merge output registers"
}
if {[dict size $synchronizers] < 4} {
  error "the spine foot fence found only [dict size $synchronizers] reset synchronizer stages"
}
set stage [dict merge $stage $synchronizers]
set stage_area 0.0
dict for {name inst} $stage {
  set master [$inst getMaster]
  set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The fence stands at 55% of its cells' area, in the rows from the spine's foot up.
set sample_x0 [expr {ceil(($left_x1 / double($dbu) + 3.0) / $site_width) * $site_width}]
set sample_x1 [expr {floor(($right_x0 / double($dbu) - 3.0) / $site_width) * $site_width}]
set sample_y0 [expr {ceil((double($band_top) / $dbu + 0.5) / $row_height) * $row_height}]
set sample_rows [expr {int(ceil($stage_area / 0.55 / ($sample_x1 - $sample_x0) / $row_height))}]
set sample_y1 [expr {$sample_y0 + $sample_rows * $row_height}]
set sample [odb::dbRegion_create $block spine_foot]
odb::dbBox_create $sample [expr {round($sample_x0 * $dbu)}] [expr {round($sample_y0 * $dbu)}] \
  [expr {round($sample_x1 * $dbu)}] [expr {round($sample_y1 * $dbu)}]
$sample setRegionType EXCLUSIVE
set sample_group [odb::dbGroup_create $sample spine_foot]
dict for {name inst} $stage {
  $sample_group addInst $inst
}
puts [format "spine foot fence %.3f to %.3f um by %.3f to %.3f um, %d cells of %.1f um2" \
  $sample_x0 $sample_x1 $sample_y0 $sample_y1 [dict size $stage] $stage_area]

# SUBPARTITION PINS
# Each sp port sits on the die edge straight in front of its partition pin, on the same track.
set pin_layer [$tech findLayer $::env(PIN_LAYER)]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^sp([0-7])_(.*)$} $port -> index rest]} continue
  set iterm [[$block findInst u_part$index] findITerm sp_$rest]
  if {$iterm eq "NULL"} {
    error "$port has no pin sp_$rest on u_part$index"
  }
  set box [$iterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {$index < 4 ? 0 : $die_width}]
  place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list $x $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
}

# SOUTH PINS
# The home port, the power controller, clock, resets and scan leave on the south edge. The clock pin stands at
# the spine's foot, so that the trunk runs straight up the spine.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary
set south {}
foreach bterm [$block getBTerms] {
  if {![string match sp* [$bterm getName]] && [$bterm getName] ne "clk"} {
    lappend south [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -min_distance 0.4

write_db $results/2_floorplan.odb
