# Abstract of the placed partition for the top: one Liberty per corner, each from a session with that corner alone,
# and the LEF from the typical session. The constraints are read without driving cells, which write_timing_model
# would otherwise count into every arc.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/common/open.tcl

read_db $results/4_place.odb
source flow/common/design_setup.tcl
set ::sdc_mode func
set ::sdc_no_driver 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set views $results/views
file mkdir $views
set tag [string toupper $view_corner]
write_timing_model -library_name staysail_part_$tag -cell_name staysail_part $views/staysail_part_$tag.lib
if {$view_corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/staysail_part.lef
}
