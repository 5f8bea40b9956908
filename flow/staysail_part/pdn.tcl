source flow/common/open.tcl
source flow/common/checks.tcl

read_db $results/2_floorplan.odb
source flow/common/design_setup.tcl

# DOMAIN
set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
set_voltage_domain -name CORE -power $power -ground $ground

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 and M6. The M6 straps are the partition's supply pins, which
# the top joins from M7. Both pitches are tighter than the platform's because the partition's share of the static
# drop is 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their supply rails run on M4 across the whole macro. M5 straps over each macro pick them up and reach the
# core's M6 straps. At 3 mW a register file draws most of the partition's current, so its straps are twice as
# dense as the core's.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# CHECKS
check_supplies
check_power_grid -net $power
check_power_grid -net $ground

write_db $results/3_pdn.odb
