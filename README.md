# nsol_tile

nsol_tile is the network solver tile of a real-time transient-stability grid simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection. In every time step it solves
the network admittance against the bus current injections by forward and backward
substitution over precomputed sparse LU factors, updates the injections from voltage-dependent
loads and generator Norton currents, and iterates with its neighbours over the boundary
exchange until the voltages converge. It then integrates the swing equation of its generators
and streams out the results. The block is one flat level on ASAP7 at 850 MHz, with one solver
lane and 14 SRAM macros. It has been taken to GDS and through the whole sign-off, and is not
signed off yet: two register clock pins see 62 ps of clock slew against 60 ps (see Open
items).

<img src="runs/images/final_pass2.png" alt="nsol_tile after routing" width="300">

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

Figures come from run pass2 after its second ECO round and the `signoff run` on it, unless
the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.176 ns (850 MHz) at SS | setup slack +7.5 ps at SS, +191.6 ps at TT, +269.0 ps at FF | sign-off slack |
| hold | met at SS and FF, 10 ps uncertainty | +9.5 ps at SS, +1.1 ps at FF | sign-off slack |
| AXI clock | 2.352 ns, tree matched to clk at SS | 1.5 ps apart after the tree stage; 10.4 ps apart on the routed layout against the own bound of 10 ps (sign-off: 303.6 ps against 291.3 ps) | `make check-layout`, sign-off clocks |
| clock slew | 60 ps at TT (ASAP7) | 62.2 ps on 2 of 7,946 register clock pins | sign-off clocks |
| port budgets, skew at port registers | per interface, within 5% of the period or 30 ps | met, 29.7 ps | sign-off sdc, clocks |
| iteration over 2,048 factor entries | at most 3,200 / LANES cycles | 2,150 cycles at LANES=1 | sign-off bench, goals |
| lane count | 1 or 2, nearest 50,000 cells | LANES=1: 76,755 cells (72,070 without buffers and ties) | `make synth` |
| utilization, aspect | 52%, 1.5 | 52.0%, die aspect 1.4998 | sign-off placement, `make check-layout` |
| SLVT share | at most 35% of cells | 5.3% (4,806 of 90,909) | `make check-layout` |
| signal layers | M1 to M7 | M2 to M7, nothing above | sign-off routing |
| pins | west and east edges only | 459 signal pins on their edges, on M4, supplies on M9 | `make check-layout` |
| static IR drop | 3% per rail, bumps every 50 um | 1.30% worst (9.1 mV) at 80.0 mW | sign-off ir, power |
| DRC, LVS, routing | no marker beyond a stock block's | none | sign-off drc, lvs, routing |
| scan | 8 chains, 7 on clk and 1 on aclk | 7 x 1,115 or 1,116 and 1 x 137, shift simulation passes | `make scan-shift` |
| bench, coverage, mutants | sign-off bars | pass: lines 99.4%, branches 97.9%, mutants 28 of 30 and 19 of 20 | sign-off function |
| outline revision at 56% | both revisions signed off | not started | |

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
| `make check-layout`, `scan-shift`, `four-state`, `bumps-check` | the project's own checks: outline, utilization, SLVT share, pins, chains and clock insertion of a database; a shift through every chain of the final netlist; a four-state RTL simulation with no control output unknown after reset; the committed IR sources against the final layout |
| `make check-layout-bad`, `scan-shift-bad`, `four-state-bad` | each own check run on a damaged input, where it must fail |
| `make timing-reports`, `ir-maps`, `pin-tables` | reports of the final layout: worst paths and a summary line for each mode at SS, TT and FF, one session each; the worst static drop of each rail with its map picture, from the sign-off command's IR analysis; the pin tables of both revisions from their LEF views |
| `make hold-breakdown` | hold buffers by path class and clock arrivals by group on a database with clock trees (`BREAKDOWN_DB`, default the tree stage's) |
| `make model` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks use and runs `make test`. A stage is redone when the
content of its inputs changes. `LANES` (default 1) selects the lane count.

Port skew at the port registers and the signal layers are judged by `signoff` itself
(checks clocks and routing), so the project's scripts leave them out.

## Open items

The tile is not signed off. The last whole `signoff run` (run pass2 after its second ECO
round) ended in SIGNOFF OPEN on clock slew at TT, 62.2 ps against 60 ps on two register clock
pins. The flow has changed since: the tree stage gives the macro clock pins leaves of their
own, operand registers sit beside their multipliers, global routing reserves more of M2 and
M3, and the ECO repairs setup and hold by threshold-voltage twins first, which needs no
routing. No sign-off has judged the changed flow yet, so `signoff/pending` holds no row from
it.

- Run base-3 (`runs/base3.rst`) reached detailed routing with no violation, setup +1.5 ps at
  SS, hold -3.6 ps at FF before its ECO and clock slew 29.8 ps at TT, and was stopped before
  its ECO.
- Run base-4 (`runs/base4.rst`, commit 4ed0511) aimed hold at 20 ps at global route and put
  in 6,109 hold buffers; the margin is back at 10 ps.
- Hold on nine input port paths stayed short of the ECO's 11 ps port margin on base-3's
  routed database, and no threshold-voltage swap on them was kept, so the ECO added buffers
  there and routed again. Global route now buffers port paths up to 22 ps beforehand; that
  step was tried alone on base-3's global route, not in a whole run. The ECO's detailed
  route, where it is needed, still makes passes over the whole die.
- The flow's session of SS and FF reads hold on input port paths of `clk` about 5.4 ps
  kinder than sign-off does (base-3's routed database), because the port budgets count from
  another reference register; the ECO's port margin covers it, the cause stays.
- Detailed routing takes well over an hour on 12 threads, so a whole `make signoff` of base
  and revision takes longer than one working session on this machine.
- The 56% outline revision has stages to global route only and no signed-off views.
- The SRAM and register file views are typical-only fakeram models, so timing through them
  and their power are estimates.
