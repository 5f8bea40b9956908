# u_part5 left out of the top. Its nets are dont_touch, which would stop the delete.
set partition [$block findInst u_part5]
foreach iterm [$partition getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $partition
puts "case: u_part5 deleted"
