# Huancayo-CLID sign-off configuration

include = "signoff/clid.limits.toml"
design = "design.json"

# Build folder, which make passes with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/clid/synth/clid.v"
def = "$build/clid/layout/final.def"
gds = "$build/clid/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clid_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ; the slave serves every transfer alike, so only HTRANS[1] is read"

# Crossings between clk and hclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs.commit_request", "regs.snapshot_request", "cdc.commit_acknowledge_core", "cdc.snapshot_acknowledge_core", "cdc.core_active", "cdc.core_ready_core", "cdc.fabric_reset_flag"]
reason = "the levels of the two four-phase handshakes, the core's status and the fabric reset, each registered before a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.commit_shift", "regs.commit_dist_threshold", "regs.commit_energy_threshold", "regs.commit_weights", "regs.commit_learn_shift", "regs.commit_relearn"]
reason = "the fabric copies the configuration when a commit request rises, which waits until the core has dropped its acknowledge of the previous one, and keeps the copy through hresetn, so the copy is still from the rise until the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cdc.snapshot_counts"]
reason = "the counter snapshot is held still in the core while the snapshot acknowledge is high, and the fabric takes it when the synchronized acknowledge rises"
