source flow/common/settings.tcl
source flow/common/platform.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set ::sdc_mode implement
