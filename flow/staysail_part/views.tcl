# Abstract of the partition for the top: one Liberty per corner, each from a session with that corner alone,
# and the LEF from the typical session. The constraints are read without driving cells, which write_timing_model
# would otherwise count into every arc. VIEW_SOURCE names the stage: 4_place lets the top start before the
# partition has a tree, and the routed 6_final, timed on extracted parasitics, gives the latencies that the top's
# final timing needs.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/common/open.tcl

set source $::env(VIEW_SOURCE)
read_db $results/$source.odb
source flow/common/design_setup.tcl
set ::sdc_mode func
set ::sdc_no_driver 1
if {$source ne "4_place"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$source ne "4_place"} { set_propagated_clock [all_clocks] }
if {$source eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $reports/views_$view_corner.spef
  read_spef $reports/views_$view_corner.spef
} else {
  estimate_parasitics -placement
}

set views $results/views
file mkdir $views
set tag [string toupper $view_corner]
write_timing_model -library_name staysail_part_$tag -cell_name staysail_part $views/staysail_part_$tag.lib
if {$view_corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/staysail_part.lef
}
