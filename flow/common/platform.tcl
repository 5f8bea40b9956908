source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set kit $::env(KIT)
set vt_tags $::env(VT_TAGS)
array set corner_tag {ss SS tt TT ff FF}
if {![info exists corners]} { set corners {ss ff} }

# LAYOUT VIEWS
read_lef [glob $kit/lef/asap7_tech_1x_*.lef]
foreach tag $vt_tags {
  read_lef [glob $kit/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach name $::env(MACRO_NAMES) {
  read_lef $kit/lef/$name.lef
}

# TIMING VIEWS
# The register file has one typical view, which serves every corner under its own derate.
define_corners {*}$corners
foreach corner $corners {
  foreach tag $vt_tags {
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${tag}VT_$corner_tag($corner)_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach name $::env(MACRO_NAMES) {
    read_liberty -corner $corner $kit/lib/$name.lib
  }
}
