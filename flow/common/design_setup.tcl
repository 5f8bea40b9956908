# CELLS KEPT OUT
# Weak xp cells stay barred as on the platform, apart from the HB delay cells that hold repair wants.
# DFFHQx4 has no scan twin.
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*} {
  set_dont_use [get_lib_cells $pattern]
}
foreach pattern {HB*xp*_ASAP7*} {
  unset_dont_use [get_lib_cells $pattern]
}

# PARASITIC ESTIMATES
# Clock nets are estimated on M5, which the tree uses, in place of the platform's 51 ohm/um average.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# BUFFERING
# A fanout bound makes repair build trees for wide nets such as scan_en and the resets. It is a flow setting and
# not part of the constraints.
set_max_fanout $::env(MAX_FANOUT) [current_design]
