include = ["signoff/staysail_top.limits.toml", "signoff/staysail_top.bumps.toml"]
design = "designs/staysail_top.json"
patience = 4

[files]
synth = "build/staysail_top/1_synth.v"
odb = "build/staysail_top/6_final.odb"
gds = "build/staysail_top/6_final.gds"

# HARDENED PARTITION AND ITS MEMORY
[[macro]]
name = "staysail_part"
lef = "build/staysail_part/views/staysail_part.lef"
gds = "build/staysail_part/views/staysail_part.gds"
lib = { slow = "build/staysail_part/views/staysail_part_SS.lib", typical = "build/staysail_part/views/staysail_part_TT.lib", fast = "build/staysail_part/views/staysail_part_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = "model/fakeregfile_128x64.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/staysail_top.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/staysail_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/staysail_top.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "vdds_rst_n"]
modes = ["func", "func_iso"]
reason = "both resets assert asynchronously and leave through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "vdds_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test"

# POWER
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 3.0
