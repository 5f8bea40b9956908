source flow/common/open.tcl
source flow/common/checks.tcl

read_verilog $results/1_synth.v
link_design $::env(DESIGN)
source flow/common/design_setup.tcl

# SCAN FLOPS
source flow/common/scan_swap.tcl

# CORE SIZE
# The core takes the synthesized cells, scan flops included, and the register files at the planned utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set row_height 0.270
set site_width 0.054
set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# REGISTER FILES
# Two columns of two in the middle third of the core. The west column is mirrored, so that the pin edges of both
# columns face the lane logic in the channel between them. Lane order follows the instance names.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} { error "expected four register files, found [llength $macros]" }
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set west_x [expr {$margin + round($core_width / 3.0 / $site_width) * $site_width}]
set east_x [expr {$margin + round((2.0 * $core_width / 3.0 - $macro_width) / $site_width) * $site_width}]
set gap [expr {($core_height - 2 * $macro_height) / 3.0}]
set south_y [expr {$margin + round($gap / $row_height) * $row_height}]
set north_y [expr {$margin + round((2 * $gap + $macro_height) / $row_height) * $row_height}]
set slots [list [list $west_x $north_y MY] [list $west_x $south_y MY] [list $east_x $north_y R0] [list $east_x $south_y R0]]
foreach name $macros slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# KEEP-OUTS AND TAPS
# Rows stop short of each register file by the keep-out. Beside the pin edge, a soft blockage keeps global
# placement out of a strip that is left for the hold buffers of the register-file inputs.
set keepout $::env(MACRO_KEEPOUT_UM)
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout -halo_width_y $keepout
set channel $::env(MACRO_PIN_CHANNEL_UM)
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] / double($dbu) + $keepout}]
    set x2 [expr {$x1 + $channel}]
  } else {
    set x2 [expr {[$box xMin] / double($dbu) - $keepout}]
    set x1 [expr {$x2 - $channel}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# PINS
# The subpartition port faces the outer edge (west for the unmirrored copy). Everything else faces the spine on
# the east edge. Buses keep their bit order from north to south, and each edge spreads its pins evenly over M4
# tracks between 2 um corner margins.
set west_buses {sp_req_valid sp_req_op sp_req_chunk sp_req_mask sp_req_addr sp_req_data
  sp_req_ready sp_dec_accept sp_dec_wait sp_release}
set east_buses {tbl_cmd tbl_slot tbl_clear tbl_line fnc_release fnc_req hrq_valid hrq_slot
  smp_interval smp_valid smp_hit smp_slot smp_line cfg_port_en cfg_valid cfg_index cfg_data
  clk rst_n scan_en scan_mode scan_in scan_out part_busy
  drn_ready drn_valid drn_last drn_fp drn_chunk drn_mask drn_data}
foreach port [get_ports *] {
  set name [get_name $port]
  dict lappend bus_pins [regsub {\[[0-9]+\]$} $name {}] $name
}
foreach bus [dict keys $bus_pins] {
  if {$bus ni [concat $west_buses $east_buses]} { error "port $bus has no edge" }
}
set track_pitch 0.048
set track_offset 0.012
set corner 2.0
foreach x [list 0.120 [expr {$die_width - 0.120}]] buses [list $west_buses $east_buses] {
  set names {}
  foreach bus $buses {
    lappend names {*}[lsort -dictionary [dict get $bus_pins $bus]]
  }
  set tracks [expr {int(($die_height - 2 * $corner) / $track_pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set track [expr {int(($die_height - $corner - $track_offset) / $track_pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -pin_size {0.240 0.024} \
      -location [list $x [expr {$track_offset + $track * $track_pitch}]]
    incr track -$step
  }
  puts [format "floorplan: %d pins at x %.3f, every %d tracks" [llength $names] $x $step]
}

# SUPPLIES
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_macros

report_design_area
write_db $results/2_floorplan.odb
