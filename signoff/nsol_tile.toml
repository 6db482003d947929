# nsol_tile sign-off: paths and lists that follow the implementation
include = ["signoff/nsol_tile.limits.toml", "signoff/nsol_tile.bumps.toml"]
design = "design.json"
patience = 4
# clk and aclk come from one source, aclk rising on every other clk rising edge
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/nsol_tile/synth.v"
odb = "build/nsol_tile/final.odb"
gds = "build/nsol_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsol_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsol_tile_shift.sdc"]

# macros and our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester holds both resets static"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout; the RTL ties scan_out low"
