# SYNTHESIS
# The partitions are black boxes from their Liberty.
DESIGN = staysail_top
CLOCK_PERIOD_PS = 1000
KEEP_MODULES = staysail_top_*
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
ABC_DRIVER = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 4
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L

# LIBRARIES
# LVT first: it gives the flops and the clock buffers. SLVT is for timing repair.
VT_TAGS = L SL
PARTITION = staysail_part

# FLOORPLAN
# Die width 2 x 6 + 2 x 96 + 12 = 216 um with a partition of about 96 x 95 um.
# Die height 4 + 4 x 95 + 3 x 4 + 32 = 428 um. The band takes the top's units at about 40% density.
STRIP_UM = 6
SPINE_UM = 12
CHANNEL_UM = 4
NORTH_UM = 4
BAND_UM = 32
PIN_LAYER = M4
TAP_DISTANCE_UM = 25

# POWER GRID
POWER_NET = VDD
PARTITION_POWER_NET = VDDS
GROUND_NET = VSS
BUMP_MAP = signoff/staysail_top.bumps.toml

# PLACEMENT AND ROUTING
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.65
MAX_FANOUT = 24
SCAN_CHAINS = 4

# MACHINE
THREADS = 4
