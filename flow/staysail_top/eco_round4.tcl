# EDITS OF THE FOURTH ECO ROUND (10_eco, from top-r23's 9_eco)
# Sign-off on 9_eco left setup at SS -41.2 ps on 31 endpoints, all from the reset synchronizer's second stage
# into the table bus's command registers. The third round had put a hold buffer (hold10009, HB4xp67, 112 ps) on
# the reset net ahead of its fan-out, in a session where the nets that the round itself had made carried no
# parasitics. The buffer goes, and this round's hold repair, on an extraction that holds every net, places what
# the reset's hold paths need. No clock is shifted and no chain tapped.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20

proc remove_eco_buffer {name} {
  set inst [eco_find_inst $name]
  if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} { error "ECO edits: $name is not a buffer" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "ECO edits: buffer $name removed"
}

remove_eco_buffer hold10009
