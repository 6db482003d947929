# nsol_tile

nsol_tile is the network solver tile of a real-time transient-stability grid simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection. In every time step it solves
the network admittance against the bus current injections by forward and backward
substitution over precomputed sparse LU factors, updates the injections from voltage-dependent
loads and generator Norton currents, and iterates with its neighbours over the boundary
exchange until the voltages converge. It then integrates the swing equation of its generators
and streams out the results. The block is one flat level on ASAP7 at 850 MHz, with one solver
lane and 14 SRAM macros. The base outline is signed off: one `make signoff` of commit f021e31 from a clean checkout
(run base-8) ended in SIGNOFF PASS with every project check passing, with the same figures as
runs base-7 and base-6. The 56% outline revision b is signed off too: SIGNOFF PASS nsol_tile_b
in runs base-7 and base-8, from the base's final database (`runs/revision_b.rst`,
`runs/base8.rst`).

<img src="runs/images/final_base6.png" alt="nsol_tile base outline after routing" width="300">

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

Figures of the base outline come from run base-8 (`runs/base8.rst`): `make signoff
NUM_THREADS=8 ROUTE_THREADS=12` in a clean clone of commit f021e31 with `build/` an empty
link, one command, exit status 0 after 2 h 33 min with a peak of 38.1 GB; it wrote
`runs/signoff.csv`. Every figure equals those of runs base-7 and base-6 (`runs/base7.rst`,
`runs/base6.rst`). The revision column comes from run base-7's revision part
(`runs/revision_b.rst`), which signed off `nsol_tile_b`; `make signoff-b` after run base-8 in
the same folder gave the same figures, with every revision check passing in the run.

| target | specification | base (run base-8; base-7 and base-6 equal) | revision b | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) at SS | setup slack +22.0 ps at SS, +206.4 ps at TT, +281.4 ps at FF (functional); shift mode +3,912 ps at SS; the flow's session reads the same slack as sign-off within 0.005 ps at each of the 17,321 endpoints, both modes, every corner (`make slack-residual`, run base-8) | +12.2 ps at SS, +207.6 ps at TT, +280.3 ps at FF; shift +3,919 ps at SS | sign-off slack |
| hold | met at SS and FF, 10 ps uncertainty | +17.7 ps at SS, +9.9 ps at TT, +4.6 ps at FF (both modes) | +25.7 ps at SS, +14.4 ps at TT, +6.6 ps at FF | sign-off slack |
| AXI clock | 2.352 ns, tree matched to clk at SS | mean arrival 297.8 ps against clk's 298.3 ps at SS (0.4 ps apart), 5.5 ps apart at FF | 297.1 against 295.7 ps at SS (1.4 ps), 4.6 ps at FF | sign-off clocks |
| clock slew | 60 ps at TT (ASAP7) | 29.3 ps worst | 27.6 ps | sign-off clocks |
| port budgets, skew at port registers | per interface, within 5% of the period or 30 ps | met, 24.7 ps | met, 21.1 ps | sign-off sdc, clocks |
| iteration over 2,048 factor entries | at most 3,200 / LANES cycles | 2,150 cycles at LANES=1 | same netlist | sign-off bench, goals |
| lane count | 1 or 2, nearest 50,000 cells | LANES=1: 76,755 cells (72,070 without buffers and ties) | same netlist | `make synth` |
| utilization, aspect | 52%, 1.5 | 51.3% of the fixed core (11,651 um2 of cells after fewer hold buffers than run pass2, which sized the outline), die 171.56 by 257.31 um | 56.02%, die 157.52 by 257.31 um, 4.2 um2 (0.04%) of cells added against the 2% allowance (`make check-revision`) | sign-off placement |
| SLVT share | at most 35% of cells | 5.5% (4,781 of 86,475) | 5.8% (5,016 of 86,531) | `make check-layout` in runs base-8 and base-7 |
| pins | west and east edges only | the same 459 pins; west pins at the base's positions, east pins at the base's y and order (`make check-revision`) | `make check-layout` in runs base-8 and base-7 |
| signal layers | M1 to M7 | M2 to M7, nothing above (500,410 um of wire) | the same (499,860 um) | sign-off routing |
| static IR drop | 3% per rail, bumps every 50 um | 1.30% worst (9.09 mV, VSS; VDD 8.49 mV) at 79.96 mW | 1.35% (9.44 mV, VSS) at 80.06 mW | sign-off ir, power; `make ir-maps` |
| DRC, LVS, routing | no marker | DRC 0 beyond a stock block's, LVS pass, 0 router violations | the same | sign-off drc, lvs, routing |
| scan | 8 chains, 7 on clk and 1 on aclk | 7 x 1,115 or 1,116 and 1 x 137, shift simulation passes | the base's chains, shift simulation passes | `make scan-shift` in runs base-8, base-7 and base-6 |
| bench, coverage, mutants | sign-off bars | pass: lines 99.4%, branches 97.9%, mutants 93.3% and 95.0% of control | same netlist | sign-off function |
| outline revision at 56% | both revisions signed off | signed off | signed off (SIGNOFF PASS nsol_tile_b) | sign-off, `make check-revision` |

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
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the refusals of the pin table and IR map scripts on bad inputs, the flow through global placement with its checks (`make ci-flow`), and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each writes its database under `build/nsol_tile/`, `final` also the GDS |
| `make views` | hand-off views in `build/nsol_tile/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage from the checkout to GDS and the views, `signoff run signoff/nsol_tile.toml`, then the project's own checks below; it takes about three hours on 8 threads |
| `make signoff-b` | the outline revision from the base's final database: its stages, `signoff run signoff/nsol_tile_b.toml`, `make check-revision`, its scan shift and bump file check; about three hours and a half |
| `make signoff-all` | `make signoff`, then `make signoff-b`; every part runs even after a failure |
| `make check-layout`, `scan-shift`, `four-state`, `bumps-check` | the project's own checks: outline, utilization, SLVT share, pins, chains and clock insertion of a database; a shift through every chain of the final netlist; a four-state RTL simulation with no control output unknown after reset; the committed IR sources against the final layout |
| `make check-layout-bad`, `scan-shift-bad`, `four-state-bad` | each own check run on a damaged input, where it must fail |
| `make timing-reports`, `ir-maps`, `pin-tables` | reports of the final layout: worst paths and a summary line for each mode at SS, TT and FF, one session each; the worst static drop of each rail with its map picture, from the sign-off command's IR analysis; the pin tables of both revisions from their LEF views |
| `make slack-residual`, `slack-residual-bad` | the flow's setup and hold slack at every endpoint that sign-off timed, beside sign-off's, by path class, each mode and corner (`RESIDUAL_DB`, `RESIDUAL_SPEF`, `SIGNOFF_DIR`); the script on hand-written tables, where it must stop on the bad ones |
| `make hold-breakdown` | hold buffers by path class and clock arrivals by group on a database with clock trees (`BREAKDOWN_DB`, default the tree stage's) |
| `make model` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks use and runs `make test`. A stage is redone when the
content of its inputs changes. `LANES` (default 1) selects the lane count.

Port skew at the port registers and the signal layers are judged by `signoff` itself
(checks clocks and routing), so the project's scripts leave them out.

## Open items

The base outline is signed off (runs base-6, base-7 and base-8, SIGNOFF PASS, `signoff/pending`
empty). Open:

- The ECO routes the whole die again when it buffers (38 to 40 minutes). Its route of the
  changed nets only stopped on run base-7 with DRT-1231 on a pin of an untouched net, and in
  the one trial where it finished it took as long, since the router's passes cover the whole
  die either way. An ECO of minutes is not reached. Taking out the wires of the nets that
  DRT-1231 names as well and routing again is not yet tried.
- Hold buffers: 2,082 after the clock tree stage of base-6 (2,519 in base-5), of which about
  1,000 serve the macros' 50 ps hold time on their input pins, 520 shift paths and 440 input
  port paths (`make hold-breakdown`, `runs/base5.rst`). Sign-off reads 75.2 ps of clock skew;
  the clock gates' branches differ by up to 22 ps at FF, which the tree builder does not
  balance.
- The global route's estimate of port wires read 64% more capacitance than extraction on
  base-5's worst input path; the port-path hold margin at global route (30 ps) covers it, the
  estimate is not corrected.
- The ECO's port-path hold margin (11 ps) is about three times what its own route was seen to
  take from an input-port path (3.17 ps at most, run base-8, `make slack-residual` on the
  routed database before the ECO); 4 ps would cover it. It is not lowered yet, since no run
  has been made with a lower margin.
- Detailed routing takes 42 to 50 minutes on 12 threads. `make signoff` of the base took 2 h
  33 min in run base-8; `make signoff-b` took 2 h 51 min after it. `make signoff-all` (base,
  then revision) has not been run as one command; it would take about five and a half hours.
- The SRAM and register file views are typical-only fakeram models, so timing through them
  and their power are estimates.
