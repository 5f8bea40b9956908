source flow/common/settings.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set kit $::env(KIT)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set ::sdc_mode implement
array set corner_tag {ss SS tt TT ff FF}
if {![info exists corners]} { set corners {ss ff} }

# DESIGN AND LAYOUT VIEWS
# A stage starts from the database of the one before, except synthesis to floorplan.
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef [glob $kit/lef/asap7_tech_1x_*.lef]
  foreach tag $::env(VT_TAGS) {
    read_lef [glob $kit/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
  }
  read_lef $::env(PARTITION_LEF)
}

# TIMING VIEWS
# The partition comes from its own Liberty at each corner: with an early library, the late one times late paths
# and the early one early paths.
define_corners {*}$corners
foreach corner $corners {
  foreach tag $::env(VT_TAGS) {
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${tag}VT_$corner_tag($corner)_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  set partition_lib [string map [list %CORNER% $corner_tag($corner)] $::env(PARTITION_LIB)]
  if {[info exists ::env(PARTITION_EARLY_LIB)] && $::env(PARTITION_EARLY_LIB) ne ""} {
    read_liberty -corner $corner -max $partition_lib
    read_liberty -corner $corner -min [string map [list %CORNER% $corner_tag($corner)] $::env(PARTITION_EARLY_LIB)]
  } else {
    read_liberty -corner $corner $partition_lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
source flow/common/design_setup.tcl
read_sdc $::env(SDC)

# Buffers that repair or the clock tree put inside a fence join its group before each legalization, or
# legalization would have to push them out.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "fences: $joined cells joined"
}
