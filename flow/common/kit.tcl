# Usage: tclsh kit.tcl PLATFORM_DIR KIT_DIR
lassign $argv platform kit
file mkdir $kit/lef $kit/lib $kit/gds

# VIEWS
foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] \
               [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] \
               [glob $platform/lef/fakeregfile_{128x64,64x64}.lef]] {
  file copy -force $lef $kit/lef/
}
foreach gds [glob $platform/gds/asap7sc7p5t_28_{L,SL,R}_*.gds] {
  file copy -force $gds $kit/gds/
}

# LIBERTY
# The compressed files are unpacked once, because Yosys and ABC read only plain Liberty.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_{SS,TT,FF}_nldm_*.lib*] {
  set name [file tail $lib]
  if {[string match *_250407.* $name]} { continue }
  if {[file extension $name] eq ".gz"} {
    exec gzip -dc $lib > $kit/lib/[file rootname $name]
  } else {
    file copy -force $lib $kit/lib/
  }
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_{128x64,64x64}.lib] {
  file copy -force $lib $kit/lib/
}
