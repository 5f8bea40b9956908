include = ["signoff/staysail_top.limits.toml", "signoff/staysail_top.bumps.toml"]
design = "designs/staysail_top.json"
patience = 4

[vars]
part_views = "build/staysail_part/views"

[files]
synth = "build/staysail_top/1_synth.v"
odb = "build/staysail_top/6_final.odb"
gds = "build/staysail_top/6_final.gds"

# HARDENED PARTITION AND ITS MEMORY
[[macro]]
name = "staysail_part"
lef = "$part_views/staysail_part.lef"
gds = "build/staysail_part/6_final.gds"
lib = { slow = "$part_views/staysail_part_SS.lib", typical = "$part_views/staysail_part_TT.lib", fast = "$part_views/staysail_part_FF.lib" }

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after synthesis and its four chains are stitched after global placement"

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
