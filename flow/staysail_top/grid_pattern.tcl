# UPPER GRID PATTERN
# Shared by the bump map generator and the grid script, so that every bump
# lands on straps of its own net. One period is 50 um, the bump pitch of
# each net. M9 runs vertically in four column groups of 12.5 um (A to D),
# M8 horizontally. Each group holds four straps.

set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {8.0 8.0}

# bump lattices, offset inside one period
set bump_lattice {
  VDD  0.0  0.0
  VDDS 25.0 0.0
  VSS  12.5 25.0
}

# M9 straps by slot, 3.125 um apart, first slot centred 4.6875 um left of group A
set m9_width 1.6
set m9_slot 3.125
set m9_first -4.6875
set m9_nets {
  VDDS VDD  VDD  VSS
  VDDS VSS  VSS  VDDS
  VSS  VDDS VDDS VSS
  VDDS VSS  VSS  VDDS
}

# M8 straps by slot, 3.125 um apart over a 25 um period
set m8_width 1.6
set m8_slot 3.125
set m8_first 1.5625
set m8_period 25.0
set m8_nets {VDDS VSS VDDS VSS VDD VSS VDDS VSS}
