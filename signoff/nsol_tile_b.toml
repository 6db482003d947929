# nsol_tile_b sign-off: the outline revision, from the base's frozen netlist
include = ["signoff/nsol_tile.limits.toml", "signoff/nsol_tile.common.toml", "signoff/nsol_tile_b.bumps.toml"]
design = "design.json"

[files]
synth = "build/nsol_tile/synth.v"
odb = "build/nsol_tile_b/final.odb"
gds = "build/nsol_tile_b/final.gds"

# The start is the base's final database rather than its netlist, because the pin order needs
# the layout.
[frozen]
start = "build/nsol_tile/final.odb"
keep = ["ports", "logic", "pin_order"]
