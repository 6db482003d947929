# nsol_tile

nsol_tile is the network solver tile of a real-time transient-stability grid simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection. In every time step it solves
the network admittance against the bus current injections by forward and backward
substitution over precomputed sparse LU factors, updates the injections from voltage-dependent
loads and generator Norton currents, and iterates with its neighbours over the boundary
exchange until the voltages converge. It then integrates the swing equation of its generators
and streams out the results. The block is one flat level on ASAP7 at 850 MHz, with one solver
lane and 14 SRAM macros.

Release 1.3 holds IRQ_MASK, one interrupt enable for each sticky status bit, and the RTL
repairs of release 1.2 (CAP_END and CONVERGED enter STATUS with STEP_DONE, an AXI access
reaches the core only after its handshake, and at two lanes the backward pass waits for
every lane's forward pass). It adds one more: ITERATION_CAP's comparison and INBOUND_COUNT
are taken once per iteration, so that a write during a step cannot split an iteration's end
word, stop decision and CAP_END. Both outlines are signed off (run base-10,
`runs/base10.rst`). `make final views` and then `make signoff` in one clean clone ended in
SIGNOFF PASS for the base, and `make signoff-b` in the same clone, at commit f6149cd, in
SIGNOFF PASS for revision b. Every project check in those commands passed, and so did the
release bars of both outlines (the base's in a repeat, after the kernel had stopped the
first two tries for lack of memory while the revision routed beside them). Run repeat-1.3
(`runs/repeat13.rst`) laid both outlines out again with the bench's later checks, at 68e0712
and f290186, and signed them off too. Its layouts differ from base-10's by a few picoseconds
of slack, and the tables below keep base-10's figures. Release 1.2 (run base-9), whose two outlines are signed off too, keeps the fault
that release 1.3 repairs. Release 1.0 (runs base-7 and base-8) is signed off as well. Release 1.1, which
added IRQ_MASK by an ECO on release 1.0's layouts, does not ship.

<img src="runs/images/final_base10.png" alt="nsol_tile base outline, release 1.3, final layout" width="300">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`,
notes for chip integration in `doc/integration.rst`, and the plan review in
`doc/design_review.rst`. Run records are in `runs/`.

## RTL freeze

The RTL is frozen as of this revision. Later RTL changes need a reason from a report, a
review or a failing test, written in the commit. The outline that the final cell area gives
at 52% utilization and aspect 1.5 (run pass2: 12,161 um2 of cells and taps and 9,842.5 um2
of macros) is the die of the base revision:

| | width | height | area |
|---|---|---|---|
| die (outline) | 171.56 um | 257.31 um | 44,144 um2 |
| core | 167.24 um | 252.99 um | 42,310 um2 |

## Targets and results

The table gives both outlines of release 1.3 (run base-10 and the second layout of its
revision part). Release 1.2's figures
stay in `runs/base9.rst`, release 1.0's in `runs/base8.rst` and `runs/revision_b.rst`.

| target | specification | base (run base-10) | revision b (run base-10, revision part, second layout) | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) at SS | setup slack +3.8 ps at SS, +209.8 ps at TT, +286.0 ps at FF (functional); shift mode +4,076 ps at SS | +8.3 ps at SS, +211.7 ps at TT, +290.6 ps at FF | sign-off slack; `make timing-reports` |
| hold | met at SS and FF, 10 ps uncertainty | +15.0 ps at SS, +10.0 ps at TT, +4.1 ps at FF (both modes) | +17.6 ps at SS, +10.8 ps at TT, +3.8 ps at FF | sign-off slack |
| AXI clock | 2.352 ns, tree matched to clk at SS | mean arrival 315.5 ps against clk's 313.7 ps at SS (1.8 ps apart), 4.7 ps apart at FF | 315.9 ps against 309.8 ps at SS (6.1 ps apart), 0.5 ps apart at FF | sign-off clocks, `make timing-reports` |
| clock slew | 60 ps at TT (ASAP7) | 41.7 ps worst (`u_load_port.word_port[39]`) | 51.3 ps worst (`u_axi.wdata_port[21]`) | sign-off clocks, `make timing-reports` |
| port budgets, skew at port registers | per interface, within 5% of the period or 30 ps | met; `clk` port skew 57.7 ps at SS against 58.8 ps | met; `clk` port skew 23.8 ps at SS against 58.8 ps | sign-off sdc, clocks |
| iteration over 2,048 factor entries | at most 3,200 / LANES cycles | 2,150 cycles at LANES=1; 1,328 at LANES=2 (bench, not built) | same netlist | sign-off bench, goals |
| lane count | 1 or 2, nearest 50,000 cells | LANES=1: 75,378 cells | same netlist | `make synth` |
| utilization, aspect | 52%, 1.5 (base); 56% (revision b) | 51.32% of the fixed core (11,642 um2 of cells), die 171.56 by 257.31 um | 56.03% (11,653 um2 of cells), die 157.46 by 257.31 um | sign-off placement, `make check-layout`, `make check-revision` |
| SLVT share | at most 35% of cells | 5.1% (4,395 of 86,727) | 5.2% (4,487 of 86,870) | `make check-layout`, `make check-revision` |
| pins | west and east edges only | 459 pins on M4, release 1.0's places | 459 pins on M4, east pins 14.094 um west of the base's | `make check-layout`, `make check-revision` |
| signal layers | M1 to M7 | M2 to M7, nothing above (503,079 um of wire) | M2 to M7 (503,872 um) | sign-off routing |
| static IR drop | 3% per rail, bumps every 50 um | 1.30% worst (9.11 mV, VSS; VDD 8.51 mV) at 79.94 mW | 1.35% (9.46 mV, VSS; VDD 8.74 mV) at 80.02 mW | sign-off ir, power; `make ir-maps` |
| DRC, LVS, routing | no marker | DRC 0 beyond a stock block's, LVS pass, 0 router violations | the same | sign-off drc, lvs, routing |
| scan | 8 chains, 7 on clk and 1 on aclk | 6 x 1,118, 1 x 1,119 and 1 x 139 on `aclk`, shift simulation passes | the same chains, shift simulation passes | `make scan-shift` |
| bench, coverage, mutants | sign-off bars | pass: lines 99.6%, branches 98.1%, mutants 93.3% and 95.0% of control (three equivalent survivors) | the same | sign-off function |

## Release 1.3

Both outlines pass the release bars. `signoff run signoff/nsol_tile.toml --release`, run on
run base-10's build, ended in `SIGNOFF PASS nsol_tile: 29 passed`, and `signoff run
signoff/nsol_tile_b.toml --release` on the second layout of its revision part in `SIGNOFF
PASS nsol_tile_b: 30 passed`, each record check comparing the run with
`runs/signoff.csv`. The hand-off views are made by `make views` (`build/nsol_tile/views/`) and `make views_b`
(`build/nsol_tile_b/views/`), the pin tables are `doc/pins_base.rst` and `doc/pins_b.rst`,
and the notes for chip integration are `doc/integration.rst`.

<img src="runs/images/final_b10b.png" alt="nsol_tile revision b, release 1.3, final layout" width="280">

## Release 1.2

Both outlines passed the release bars on run base-9's build (`runs/base9.rst`), and `make
signoff-all` at commit 4dd8d98 signed both off again. Release 1.2's views and pin tables are
made at commit 13a097a.

## Release 1.0

Both outlines pass the release bars: `signoff run signoff/nsol_tile.toml --release` and
`signoff run signoff/nsol_tile_b.toml --release`, run on run base-7's build (commit 193acfb)
after it, ended in `SIGNOFF PASS nsol_tile: 29 passed` and `SIGNOFF PASS nsol_tile_b: 30
passed`, the record check comparing each with `runs/signoff.csv` as it stood then. Release
1.0's views are made by `make views` and `make views_b` at commit 193acfb.

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, and
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench from random register and memory contents (`make random-start`), the two-lane bench run (`make bench-two-lanes`), the bench's `irq_mask` run with QUEUE_ERROR forced (`make bench-queue-error`), the bench's `limits` run on a sequencer copy without the snapshot gate, where it must fail (`make bench-cap-write-bad`), the bench's `core_reset` run on a lane copy whose reset leaves `bclose_we` as it was, where it must fail (`make bench-bclose-reset-bad`), the bench's `directed` run on a next-injection copy that reads the machine memory while idle, where it must fail (`make bench-mach-read-bad`), the refusals of the pin table, IR map and residual steps on bad inputs, the flow through global placement with its checks (`make ci-flow`), and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each writes its database under `build/nsol_tile/`, `final` also the GDS |
| `make views` | hand-off views in `build/nsol_tile/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage from the checkout to GDS and the views, `signoff run signoff/nsol_tile.toml`, the project's own checks below, and `signoff run signoff/nsol_tile.toml --release` |
| `make signoff-b` | the outline revision from the base's final database: its stages, `signoff run signoff/nsol_tile_b.toml`, `make check-revision`, its scan shift and bump file check, and `signoff run signoff/nsol_tile_b.toml --release` |
| `make signoff-all` | `make signoff`, then `make signoff-b`; every part runs even after a failure |
| `make check-layout`, `scan-shift`, `four-state`, `bumps-check` | the project's own checks: outline, utilization, SLVT share, pins, chains and clock insertion of a database; a shift through every chain of the final netlist; a four-state RTL simulation with no control output unknown after reset; the committed IR sources against the final layout |
| `make check-layout-bad`, `scan-shift-bad`, `four-state-bad` | each own check run on a damaged input, where it must fail |
| `make timing-reports`, `ir-maps`, `pin-tables` | reports of the final layout: worst paths and a summary line for each mode at SS, TT and FF, one session each; the worst static drop of each rail with its map picture, from the sign-off command's IR analysis; the pin tables of both revisions from their LEF views |
| `make slack-residual`, `slack-residual-bad` | the flow's setup and hold slack at every endpoint that sign-off timed, beside sign-off's, by path class, each mode and corner (`RESIDUAL_DB`, `RESIDUAL_SPEF`, `SIGNOFF_DIR`); the script on hand-written tables, where it must stop on the bad ones |
| `make hold-breakdown` | hold buffers by path class and clock arrivals by group on a database with clock trees (`BREAKDOWN_DB`, default the tree stage's) |
| `make random-start`, `random-start-bad`, `bench-two-lanes`, `bench-queue-error`, `bench-queue-error-bad`, `bench-cap-write-bad`, `bench-bclose-reset-bad`, `bench-mach-read-bad` | bench runs in Verilator from random and all-ones register and memory contents, and the same with a lane check one cycle early, where it must fail; the bench's `+test=pass_turn` on a two-lane build of the tile; `+test=irq_mask` with the close queue's overflow forced for one cycle, on the RTL and on a copy whose interrupt request leaves IRQ_MASK[4] out, where it must fail; `+test=limits` on a sequencer copy that compares the cap and takes the inbound count in every cycle, where it must fail; `+test=core_reset` on a lane copy whose reset leaves `bclose_we` as it was, where it must fail; `+test=directed` on a next-injection copy that reads the machine memory every other cycle while idle, where the first result word of case root_generator comes a cycle late and the run must fail |
| `make model` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks use and runs `make test`. A stage is redone when the
content of its inputs changes. `LANES` (default 1) selects the lane count.

`eco/` holds release 1.1's ECO, which added IRQ_MASK to release 1.0's final layouts: the
RTL and bench patches, the ECO script, its make file (`eco/eco1.mk`), its sign-off
configurations and its fault runs. Releases 1.2 and 1.3 build IRQ_MASK from the RTL, so nothing in
`eco/` is part of the build or of CI. The ECO runs at commit 911c1cf, where `make
signoff-eco1` and `make signoff-eco1-b` call it. Its databases missed the ECO's goal
`nets_rerouted`: 292 nets on the base and 299 on revision b against the bound of 135 derived
from the change, because the router's repair moved about 210 neighbouring nets
(`runs/eco1.rst`).

Port skew at the port registers and the signal layers are judged by `signoff` itself
(checks clocks and routing), so the project's scripts leave them out.

## Open items

- Three mutants of sign-off's draw survive the bench. Each is equivalent by an argument from
  the RTL that simulation bears out but no formal proof covers (specification, section
  Mutants).
- QUEUE_ERROR cannot be caused through the ports. `make bench-queue-error` forces the close
  queue's overflow on the RTL and checks the bit's path onto `irq` from there, but sign-off's
  bench, gate-level and mutant runs leave the force out (the net exists only in the RTL), so
  a mutant on that path can still survive them, and no real row close is dropped (design
  review, row 26).
- Two bench checks each rest on one case at one lane. `core_reset` finds a backward close
  held over a core reset in one of its 18 reset trials, the one whose reset meets the row
  close after the first boundary row's, so a change of schedule or pipeline depth could move
  that close out of the window. `directed` times the decision from the inbound end word only
  on case `root_generator`. Neither check runs at two lanes, and the two-lane files of
  `root_generator` are generated but not run.
- MAX_DELTA is latched at the end word and ITERATION_CYCLES at the decision, so during the
  inbound phase the two describe different iterations. This follows from reads during a
  step, whose timing the interface specification leaves free.
- The reference model's cycle model (`model/schedule.py`) gives 1,310 cycles per iteration
  at two lanes against the bench's 1,328, and 2,132 against 2,150 at one lane. It makes the
  injection tail after the last backward close too short, since it takes a close every
  cycle where the RTL takes one every other cycle (specification, section Throughput).
- Hold buffers: 2,082 after the clock tree stage of base-6 (2,519 in base-5), of which about
  1,000 serve the macros' 50 ps hold time on their input pins, 520 shift paths and 440 input
  port paths (`make hold-breakdown`, `runs/base5.rst`). Sign-off reads 75.2 ps of clock skew;
  the clock gates' branches differ by up to 22 ps at FF, which the tree builder does not
  balance.
- The base's port skew of `clk` is 57.7 ps at SS, 1.1 ps inside the limit of 58.8 ps. The
  base's tree stage hangs `u_load_port.word_port[39]` on a branch net beside nine leaf
  buffers, so that it is clocked a leaf buffer's delay early. Revision b's global-route stage
  gives such a register a leaf buffer of its own (23.8 ps there), but the base's stages do
  not, and neither its tree stage nor its ECO stage bounds port-register skew. Adding the
  step to the base's stages would lay out the signed-off base again, which has not been done.
- Hold at FF is +4.1 ps on the base and +3.8 ps on revision b, against the ECO stage's
  3 ps margin at register endpoints. The tile has not been timed flat inside a chip, which
  can read hold inside a block a few ps worse than the block alone (integration notes,
  section Clocks).
- The global route's estimate of port wires read 64% more capacitance than extraction on
  base-5's worst input path; the port-path hold margin at global route (30 ps) covers it, the
  estimate is not corrected.
- The flow's own ECO stage keeps an 11 ps port-path hold margin, about three times what its
  route was seen to take from an input-port path (3.17 ps, run base-8); 4 ps would cover it.
  It is not lowered, since no run has been made with a lower margin, and the stage whole-die
  routes when it buffers (38 to 59 minutes).
- `make signoff-all` has been run as one command only on stages that were already built
  (run base-9, at commit 4dd8d98). Run base-10 built every stage of both outlines from an
  empty build folder, but in separate commands (the base's stages 2 h 9 min, the revision's
  2 h 16 min, then each sign-off, and revision b's second layout from global route in
  `make signoff-b`, 2 h 11 min). As one command that would take about six hours, which
  has not been done.
- The SRAM and register file views are typical-only fakeram models, so timing through them
  and their power are estimates.
