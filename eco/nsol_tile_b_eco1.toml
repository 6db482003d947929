# nsol_tile_b_eco1 sign-off: release 1.1 of the outline revision, IRQ_MASK added by a functional ECO
include = ["signoff/nsol_tile.limits.toml", "signoff/nsol_tile.common.toml", "signoff/nsol_tile_b.bumps.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/nsol_tile_b_eco1/final.odb"
gds = "build/nsol_tile_b_eco1/final.gds"

# The ECO starts from release 1.0's final layout of the outline revision.
[frozen]
start = "build/nsol_tile_b/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sequencer.irq_mask*", "_142011_", "_142012_"]
reason = "the seven IRQ_MASK flops that the ECO adds as clock tree sinks, and release 1.0's two gates of the interrupt request (_142011_, _142012_) that it removes; the ECO's other new cells (eco_irq_mask_*) move and remove no start cell and need no entry"

# ECO size, with the bounds derived in runs/eco1.rst
# 42 cells of the change and at most one hold buffer at each of its 23 new or changed endpoints
[[goal]]
figure = "cells_added"
max = 65

# every start cell stays locked
[[goal]]
figure = "cells_moved"
max = 0

# the change's 82 nets, one for each clock leaf that takes a flop and two for each hold buffer
[[goal]]
figure = "nets_rerouted"
max = 135
