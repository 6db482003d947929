# nsol_tile

nsol_tile is the network solver tile of a real-time transient-stability grid simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection. In every time step it solves
the network admittance against the bus current injections by forward and backward
substitution over precomputed sparse LU factors, updates the injections from voltage-dependent
loads and generator Norton currents, and iterates with its neighbours over the boundary
exchange until the voltages converge. It then integrates the swing equation of its generators
and streams out the results. The block is one flat level on ASAP7 at 850 MHz, with one solver
lane and 14 SRAM macros, and is not signed off yet.

<img src="runs/images/place_lanes1.png" alt="placed nsol_tile" width="300">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`,
notes for chip integration in `doc/integration.rst`, and the plan review in
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

Figures come from commit 65f6199, run `place-1lane-b` (`make place`), unless the row says
otherwise. Nothing has been routed yet, so the sign-off rows are open.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.176 ns (850 MHz) at SS | WNS -8.4 ps, TNS -75 ps after placement, ideal clocks | place-1lane-b |
| hold | met at SS and FF | -11.7 ps at FF on input port registers, before the clock tree | place-1lane-b |
| iteration over 2,048 factor entries | at most 3,200 / LANES cycles | 2,150 cycles at LANES=1 (goal figure 2,150) | bench +test=workload, `signoff run --only bench` |
| lane count | 1 or 2, nearest 50,000 cells | LANES=1: 75,944 cells (71,694 without buffers and ties); two lanes gave 130,084 | `make synth` |
| utilization | 52% at aspect 1.5 | 51.2% placed, 51.7% with the clock tree allowance; core 166.32 x 249.48 um | place-1lane-b |
| SLVT share | at most 35% of cells | 3.0% | place-1lane-b |
| signal layers | M1 to M7 | M2 to M7 set for routing; not routed | |
| pins | west and east edges only | 459 signal pins on their edges (floorplan check) | place-1lane-b |
| static IR drop | 3% per rail | not run | |
| port budgets and modes | func and shift SDC | `signoff run --early` passes sdc, constrained, exceptions | place-1lane |
| bench, coverage, mutants | sign-off bars | pass: lines 99.4%, branches 97.9%, mutants 28 of 30 and 19 of 20 caught | `signoff run --only lock,design,bench,coverage,mutants` in a CI run of `.ci/run` |
| outline revision at 56% | both revisions signed off | not started | |

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, and
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (`make ci-flow`), and `signoff run --early` on the placed database |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | flow stages; each writes its database under `build/nsol_tile/` |

`.ci/run` installs what the checks use and runs `make test`. A stage is redone when the
content of its inputs changes. `LANES` (default 1) selects the lane count.

## Open items

The tile is not signed off. Open: scan chain stitching, the clock trees, hold repair,
routing, GDS, the hand-off views, power and IR analysis, the full `signoff run`, and the
56% outline revision. The limits file states a planned size of 100,000 cells, twice the
statement of work's estimate of 50,000; the synthesis report's count stands against both
(see `signoff/pending`).
