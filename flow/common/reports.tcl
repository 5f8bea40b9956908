# STAGE FIGURES
# Setup at the slow corner and hold at the fast one, area, utilization and the SLVT share, one line each, so that
# runs can be compared by grep. Cells and cell area leave out taps, utilization counts them as sign-off does.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} { continue }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "FIGURES %s setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" $stage \
    [expr {1e12 * [sta::worst_slack_scene $ss max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}] \
    [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
  puts [format "FIGURES %s cells %d cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" \
    $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / max($cells, 1)}]]
}
