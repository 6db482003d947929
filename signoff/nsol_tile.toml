# nsol_tile sign-off: the base outline
include = ["signoff/nsol_tile.limits.toml", "signoff/nsol_tile.common.toml", "signoff/nsol_tile.bumps.toml"]
design = "design.json"

[files]
synth = "build/nsol_tile/synth.v"
odb = "build/nsol_tile/final.odb"
gds = "build/nsol_tile/final.gds"
