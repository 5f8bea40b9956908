yosys -import
source flow/common/settings.tcl
set top $::env(DESIGN)
set kit $::env(KIT)
set vt [lindex $::env(VT_TAGS) 0]
set synth_libs [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib]]
set dff_lib [glob $kit/lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
set partition_lib [string map {%CORNER% SS} $::env(PARTITION_LIB)]
set reports $::env(REPORT_DIR)
file mkdir $reports

# CELLS AND PARTITIONS
# Kit cells and the partition are black boxes here. The partition comes from its slow-corner Liberty, so the
# top never reads the partition's RTL.
foreach lib [concat $synth_libs [list $partition_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ISOLATION FLOPS
# Every strip and spine clamp group has its own isolation flop, placed beside it. They all sample the same
# input, so they are split into single bits and kept, or synthesis merges them into one flop for the die.
simplemap {staysail_top_iso_ctrl*/t:$dff}
setattr -set keep 1 {staysail_top_iso_ctrl*/t:$_DFF_P_}

# COARSE SYNTHESIS
# The named units keep their hierarchy, so that placement can find their cells by name.
foreach pattern $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Each flop takes the name of the register it holds, which keeps equivalence and scan reports readable.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $dff_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set abc_libs {}
foreach lib $synth_libs {
  lappend abc_libs -liberty $lib
}
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
set channel [open flow/common/abc_delay.script]
set script +[string map {" " ,} [join [split [string trim [read $channel]] \n] {;}]]
close $channel
abc -script $script {*}$abc_libs {*}$dont_use -constr $constraints -D $::env(ABC_TARGET_PS)
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

# REPORTS AND NETLIST
set stat_libs {}
foreach lib $synth_libs {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
tee -o $reports/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
