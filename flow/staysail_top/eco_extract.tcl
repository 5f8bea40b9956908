source flow/staysail_top/open.tcl

# PARASITICS OF THE ROUTED TOP
# Extraction rewrites the wire of every net in place (it orders each one into a single path and drops the
# router's patches), and the detailed router reads those wires back as open (top-r21). It therefore runs in a
# session of its own, and the ECO reads only the SPEF written here. The kit's setRC.tcl gives the cut
# resistances in kilohms.
set tech [ord::get_db_tech]
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} { error "no cut resistance found in the kit's setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/7_eco_input.spef.tmp
file rename -force $results/7_eco_input.spef.tmp $results/7_eco_input.spef
