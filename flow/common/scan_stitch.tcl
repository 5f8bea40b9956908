# CHAINS
# The scan flops are split by height into equal bands, one chain each. Within a band the chain runs a serpentine
# over 5 um strips, from scan_in to scan_out, so that each hop is short. SDFH has only QN, so data inverts at
# every flop along a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set strip [expr {5.0 * $dbu}]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set top [lindex $band 0 2]
  set ordered {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {int(($top - $y) / $strip)}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # The first flop shifts from scan_in, every other one from its predecessor's QN.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} { error "scan_in\[$chain\] has no net" }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out leaves its tie cell for the QN net of the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "scan chain $chain: [llength $ordered] flops"
}
