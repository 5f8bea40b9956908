# SYNTHESIS
# The partitions are black boxes from their Liberty.
DESIGN = staysail_top
CLOCK_PERIOD_PS = 1000
# ABC maps for 700 ps, which leaves the wires of the band about 300 ps of the period.
ABC_TARGET_PS = 700
KEEP_MODULES = staysail_top_filter* staysail_top_table_master* staysail_top_drain_engine* staysail_top_sample_merge*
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
# The die follows the partition's abstract. At 93.1 x 93.15 um its width is 2 x 6 + 2 x 93.1 + 12 = 210.2 um
# and its height 4 + 4 x 93.15 + 3 x 4 + 40 = 428.6 um, 428.8 on the row grid. The band takes the filter, table
# master, drain engine and home port, about 3,300 um2 of cells, at about 40% density, so that none of them spills
# into the spine.
STRIP_UM = 6
SPINE_UM = 12
CHANNEL_UM = 4
NORTH_UM = 4
BAND_UM = 40
PIN_LAYER = M4
# About 1,750 um2 of filter cells with scan at 60% across the band's 40 um.
FILTER_FENCE_UM = 76
# About 560 um2 of table master and drain engine cells at 50% across the band's 35 um of fenced rows.
BAND_LOGIC_FENCE_UM = 34
TAP_DISTANCE_UM = 25

# POWER GRID
POWER_NET = VDD
PARTITION_POWER_NET = VDDS
GROUND_NET = VSS
BUMP_MAP = signoff/staysail_top.bumps.toml

# PLACEMENT AND ROUTING
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.75
MAX_FANOUT = 24
ROUTING_ADJUSTMENT = 0.10
FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
SCAN_CHAINS = 4
SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# CLOCK TREE AND REPAIR
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
# Root sinks within this of the latest one keep their arrival.
CLOCK_BALANCE_TOLERANCE_PS = 10
CLOCK_BALANCE_EXEMPT = u_rst_sync.stage* u_vdds_rst_sync.stage*
CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
# A stage of that buffer into the next one is no faster than this at the slow corner.
CLOCK_BALANCE_MIN_STAGE_PS = 12
SETUP_MARGIN_PS = 20
# Clock-pin slew at the slow corner above which a pin gets its own buffer, and above which its leaf buffer
# becomes the strong one. The limit is 60 ps at TT.
CLOCK_SLEW_BUFFER_PS = 100
CLOCK_SLEW_STRONG_PS = 70
CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_SLEW_STRONG = BUFx16f_ASAP7_75t_L
# Port registers more than this before their mean arrival at SS are lengthened to within the target of it
# (sign-off allows 50 ps). Inputs that every sign-off mode but shift holds constant do not make a port register.
PORT_SKEW_EARLY_PS = 35
PORT_SKEW_TARGET_PS = 20
PORT_SKEW_FREE_INPUTS = scan_en scan_mode

# MACHINE
THREADS = 12
CPUS = 0-11
