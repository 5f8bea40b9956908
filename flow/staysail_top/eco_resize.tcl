# RESIZES BY NAME
# The ECO rounds' files of edits list pairs of an instance and its new master (top-r23's fifth and eighth
# rounds); each instance takes that master where it stands, and the round's legalization moves it if it must.
proc apply_resizes {pairs} {
  if {[llength $pairs] % 2 || [llength $pairs] == 0} { error "resize: a list of pairs of an instance and a master" }
  foreach {name master} $pairs {
    set inst [eco_find_inst $name]
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { error "resize: no master $master" }
    set old [[$inst getMaster] getName]
    $inst swapMaster $new
    puts "resize: $name from $old to $master"
  }
  return [expr {[llength $pairs] / 2}]
}
