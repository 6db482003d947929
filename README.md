# nsol_tile

nsol_tile is the network solver tile of a real-time transient-stability grid simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection. In every time step it solves
the network admittance against the bus current injections by forward and backward
substitution over precomputed sparse LU factors, updates the injections from voltage-dependent
loads and generator Norton currents, and iterates with its neighbours over the boundary
exchange until the voltages converge. It then integrates the swing equation of its generators
and streams out the results. The block is one flat level on ASAP7 at 850 MHz, with one solver
lane and 14 SRAM macros.

Release 1.0, both outlines, is signed off: one `make signoff` of commit f021e31 from a clean
checkout (run base-8) ended in SIGNOFF PASS with every project check passing, and the 56%
outline revision b in SIGNOFF PASS nsol_tile_b from the base's final database (runs base-7
and base-8, `runs/base8.rst`, `runs/revision_b.rst`). Release 1.1 adds the IRQ_MASK register,
one interrupt enable for each sticky status bit, by an ECO on both outlines' release 1.0
layouts (`eco/`; specification, section Release 1.1). Both ECO databases pass sign-off in development runs on run base-8's layouts (runs
eco1-base and eco1-b, SIGNOFF PASS nsol_tile_eco1 and nsol_tile_b_eco1, `runs/eco1.rst`), but the clean `make signoff` and `make signoff-b`
that build them from one commit have not been run, so release 1.1 is not yet signed off.

<img src="runs/images/eco1_base_die.png" alt="nsol_tile base outline, release 1.1, with the ECO's cells marked" width="300">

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

The table gives release 1.1, the two databases that ship: the base outline with the ECO (run
eco1-base) and revision b with the ECO (run eco1-b), both in `runs/eco1.rst`. Those runs put
the ECO on run base-8's release 1.0 layouts and judged the results with
`signoff/nsol_tile_eco1.toml` and `signoff/nsol_tile_b_eco1.toml`; they are not yet the
clean `make signoff` and `make signoff-b` of one commit (see the open items). Release 1.0's
figures stay in `runs/base8.rst` and `runs/revision_b.rst`; the ECO moved no figure of the
base by more than 0.1 ps of slack, 6.8 um2 of cells or 0.011 mW.

| target | specification | base, release 1.1 (run eco1-base) | revision b, release 1.1 (run eco1-b) | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) at SS | setup slack +22.0 ps at SS, +206.2 ps at TT, +281.8 ps at FF (functional); shift mode +3,912 ps at SS | +12.4 ps at SS, +207.4 ps at TT, +280.2 ps at FF; shift +3,918 ps at SS | sign-off slack; `make timing-reports` |
| hold | met at SS and FF, 10 ps uncertainty | +17.6 ps at SS, +9.8 ps at TT, +4.5 ps at FF (both modes) | +25.5 ps at SS, +15.3 ps at TT, +7.0 ps at FF | sign-off slack |
| AXI clock | 2.352 ns, tree matched to clk at SS | mean arrival 298.2 ps against clk's 297.0 ps at SS (1.2 ps apart), 4.5 ps apart at FF | 297.1 against 296.1 ps at SS (1.0 ps), 4.9 ps at FF | sign-off clocks, `make timing-reports` |
| clock slew | 60 ps at TT (ASAP7) | 29.3 ps worst | 27.6 ps | sign-off clocks |
| port budgets, skew at port registers | per interface, within 5% of the period or 30 ps | met | met, 20.8 ps | sign-off sdc, clocks |
| iteration over 2,048 factor entries | at most 3,200 / LANES cycles | 2,150 cycles at LANES=1 | same netlist | sign-off bench, goals |
| lane count | 1 or 2, nearest 50,000 cells | LANES=1: 77,285 cells in the patched netlist | same netlist | `make eco1-synth` |
| utilization, aspect | 52%, 1.5 | 51.36% of the fixed core (11,658.1 um2 of cells), die 171.56 by 257.31 um | 56.03%, die 157.52 by 257.31 um, 11.0 um2 (0.09%) of cells added to the base's release 1.0 against the 2% allowance | sign-off placement, `make check-layout`, `make check-revision` |
| SLVT share | at most 35% of cells | 5.5% (4,781 of 86,515) | release 1.0's 5,016 SLVT cells; the ECO's cells are RVT and LVT flops | `make check-layout` |
| pins | west and east edges only | release 1.0's 459 pins, unchanged (sign-off frozen: ports, pins, pin order, outline) | the same as revision b of release 1.0 (`make check-revision`) | sign-off frozen |
| signal layers | M1 to M7 | M2 to M7, nothing above (501,560 um of wire) | the same (501,007 um) | sign-off routing |
| static IR drop | 3% per rail, bumps every 50 um | 1.30% worst (9.09 mV, VSS; VDD 8.49 mV) at 79.97 mW | 1.35% (9.44 mV, VSS) at 80.07 mW | sign-off ir, power; `make ir-maps` |
| DRC, LVS, routing | no marker | DRC 0 beyond a stock block's, LVS pass, 0 router violations | the same | sign-off drc, lvs, routing |
| scan | 8 chains, 7 on clk and 1 on aclk | 1,123 (chain 0, with the seven IRQ_MASK flops), 6 x 1,115 or 1,116 and 1 x 137, shift simulation passes | the same chains, shift simulation passes | `make scan-shift` on the chain table traced from each ECO database |
| bench, coverage, mutants | sign-off bars | pass with the new run `+test=irq_mask`: lines 99.4%, branches 97.9%, mutants 93.3% and 95.0% of control; the 20 faults in `eco/faults/` are all caught | same netlist | sign-off function, `eco/faults.sh` |
| ECO size | the ECO's own goals | 42 cells added, 2 removed, 0 start cells moved, 292 nets rerouted (83 of the change, the rest moved by the router's repair) | 42, 2, 0 and 299 | sign-off frozen, goals |
| outline revision at 56% | both revisions signed off | SIGNOFF PASS nsol_tile_eco1 (run eco1-base) | SIGNOFF PASS nsol_tile_b_eco1 (run eco1-b) | sign-off, `make check-revision` |

## Release 1.1

Release 1.1 ships both outlines with the ECO: the views of `make views_eco1` and `make views_eco1_b`
(`build/nsol_tile_eco1/views/`, `build/nsol_tile_b_eco1/views/`). Its RTL and bench are
release 1.0's with the patches in `eco/` applied to a copy (`make eco1-copy`), and the ECO is
`eco/irq_mask.tcl` on each outline's final database. The pins and LEF views are release
1.0's. With IRQ_MASK at 0 the tile behaves as release 1.0 at its ports.

## Release 1.0

Both outlines pass the release bars: `signoff run signoff/nsol_tile.toml --release` and
`signoff run signoff/nsol_tile_b.toml --release`, run on run base-7's build (commit 193acfb)
after it, ended in `SIGNOFF PASS nsol_tile: 29 passed` and `SIGNOFF PASS nsol_tile_b: 30
passed`, the record check comparing each with `runs/signoff.csv`. The hand-off views of each
outline are made by `make views` (base) and `make views_b` (revision b); their pin tables are
`doc/pins_base.rst` and `doc/pins_b.rst`, and the notes for chip integration are
`doc/integration.rst`. Commits after 193acfb change records, documents and the revision's
committed bump file (its header line) only.

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, and
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench from random register and memory contents (`make random-start`), the two-lane bench run (`make bench-two-lanes`), the refusals of the pin table, IR map and residual steps on bad inputs, the flow through global placement with its checks (`make ci-flow`), and `signoff run --early` on the placed database |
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
| `make random-start`, `random-start-bad`, `bench-two-lanes` | bench runs in Verilator from random and all-ones register and memory contents, and the same with a lane check one cycle early, where it must fail; the bench's `+test=pass_turn` on a two-lane build of the tile |
| `make model` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks use and runs `make test`. A stage is redone when the
content of its inputs changes. `LANES` (default 1) selects the lane count.

`eco/` holds release 1.1's ECO, which added IRQ_MASK to release 1.0's final layouts: the
RTL and bench patches, the ECO script, its make file (`eco/eco1.mk`), its sign-off
configurations and its fault runs. Release 1.2 builds IRQ_MASK from the RTL, so nothing in
`eco/` is part of the build or of CI. The ECO runs at commit 911c1cf, where `make
signoff-eco1` and `make signoff-eco1-b` call it. Its databases missed the ECO's goal
`nets_rerouted`: 292 nets on the base and 299 on revision b against the bound of 135 derived
from the change, because the router's repair moved about 210 neighbouring nets
(`runs/eco1.rst`).

Port skew at the port registers and the signal layers are judged by `signoff` itself
(checks clocks and routing), so the project's scripts leave them out.

## Open items

- Revision b of release 1.2 has not been run. `make signoff-b` (about three hours) builds it
  from the base's final database, and until it passes release 1.2 is not signed off.
- Three mutants of sign-off's draw survive the bench. Each is equivalent by an argument from
  the RTL that simulation bears out but no formal proof covers (specification, section
  Mutants).
- QUEUE_ERROR cannot be caused through the ports, so IRQ_MASK[4]'s path onto `irq` is tested
  only by read-back and by `irq` staying low; a fault that stops bit 4 from raising `irq`
  is not caught (design review, row 26).
- CAP_END takes its cap term at the stop decision from the comparison with ITERATION_CAP,
  which a write during the step can change between the end word and the decision. MAX_DELTA
  is latched at the end word and ITERATION_CYCLES at the decision, so during the inbound
  phase the two describe different iterations. Both follow from writes and reads during a
  step, whose timing the interface specification leaves free.
- The reference model's cycle model (`model/schedule.py`) still starts a lane's previous
  voltage reads after the lane's own forward pass, so its two-lane estimate (1,309 cycles)
  predates the repair of the pass turn. The bench measures 1,328.
- Hold buffers: 2,082 after the clock tree stage of base-6 (2,519 in base-5), of which about
  1,000 serve the macros' 50 ps hold time on their input pins, 520 shift paths and 440 input
  port paths (`make hold-breakdown`, `runs/base5.rst`). Sign-off reads 75.2 ps of clock skew;
  the clock gates' branches differ by up to 22 ps at FF, which the tree builder does not
  balance.
- The global route's estimate of port wires read 64% more capacitance than extraction on
  base-5's worst input path; the port-path hold margin at global route (30 ps) covers it, the
  estimate is not corrected.
- The flow's own ECO stage keeps an 11 ps port-path hold margin, about three times what its
  route was seen to take from an input-port path (3.17 ps, run base-8); 4 ps would cover it.
  It is not lowered, since no run has been made with a lower margin, and the stage whole-die
  routes when it buffers (38 to 40 minutes).
- `make signoff-all` (base, then revision) has not been run as one command; it would not
  fit one eight-hour session.
- The SRAM and register file views are typical-only fakeram models, so timing through them
  and their power are estimates.
