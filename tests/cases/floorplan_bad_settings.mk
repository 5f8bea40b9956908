# Partition settings that break the floorplan targets: routes on M7 and a denser core.
DESIGN = staysail_part
CORE_UTILIZATION = 60
MACRO_KEEPOUT_UM = 1.0
PIN_LAYER = M4
POWER_NET = VDDS
GROUND_NET = VSS
SUPPLY_PIN_LAYER = M6
MAX_ROUTING_LAYER = M7
SCAN_CHAINS = 4
