# Reads the partition's constraints and then a file whose constraints match nothing, as a stage would.
source flow/common/open.tcl
read_db $results/4_place.odb
read_sdc $::env(SDC)
read_sdc tests/cases/sdc_unmatched.sdc
