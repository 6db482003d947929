=====================================
Outline revision b
=====================================

Run base-6's revision part, and trial revision-north-share
=========================================================

Run base-6 (``make signoff`` of commit c937a18, 8 threads, 12 for routing) went on into the
revision after the base's sign-off. The revision's floorplan sized the core at
153.198 um (56.01%), 14.04 um narrower than the base, and moved the spine and the
north-centre pair by half of that, 7.02 um. Placement mapped and legalized the cells (total
displacement 25,270 um, at most 13.2 um) and repaired them: +19.0 ps setup at SS and
+9.8 ps hold at FF on placement estimates, 37 cells added (2.7 um2). Global routing then
stopped the run::

    M4              813554        154378           18.98%             1 /  0 /  1
    M6              659382         55701            8.45%             1 /  0 /  2
    Total          4204849        892031           21.21%             2 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

The two overflowing gcells lie at x = 102.6 to 103.7 um, y = 235.4 um, just inside the east
edge of the machine state memory (``u_machine_mem``), whose 643 signal pins stand on M4 on
every track of that edge. The nets in them are the memory's write data from their hold
buffers (``hold29016`` and others, at x = 105 to 110 um) and the injection logic beside it.

Diagnosis, from the placed databases (cell area in 4 by 4 um bins, and the fill of 16-row
bands, counted by script on base-6's final layout and on the revision's placement):

- Beside the north pair the two channels are not alike. In base-6's final layout the
  north-east channel (27.87 um between the halos of the machine state memory and the sine
  table) holds 625 um2 of cells, 70 to 100% per bin in its lower 36 um; its fullest band of
  16 rows needs 21.3 um of cells a row. The north-west channel (27.93 um, beside the
  injection and load coefficient memories) holds 229 um2 and needs 15.1 um at its fullest.
- Split alike, the north-east channel kept 20.85 um for 21.3 um of cells a row (103%). The
  placement map put 93 to 100% in every bin from the pin edge to 16 um east of it, and
  global routing spilled over the memory's edge.

Fix (this commit's floorplan): the north pair moves by its own share of the edge shift, the
one at which the fullest band in each of the two channels is equally full on the base's
final placement, never more than the edge shift. The spine keeps half. On base-6's layout
the share is 10.584 um: 87% fill in the north-west channel (17.35 um) and 88% in the
north-east channel (24.42 um).

Trial revision-north-share ran the revision's floorplan, placement and global route stages
of this commit on base-6's final database (6 threads, its own folder, beside base-7's
global route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Cells added
   * - placement, mapped and legalized
     - +19.0
     - +6.5
     - not routed
     - 0
   * - placement, after repair
     - +19.0
     - +9.9
     - not routed
     -
   * - global route, before repair
     - -14.0 (TNS -46.8)
     - +7.3
     - 0
     -
   * - global route, after repair
     - +2.95
     - +10.0
     - 0
     - 55 (4.0 um2, 0.03% of the base's cell area), 242 resized (+0.1 um2)

Legalizing the mapped placement now moves cells 18,297 um in all and 7.3 um at most
(25,270 and 13.2 um with the split alike). Global routing used 856,762 of 4,206,130
resources (20.37%, against 892,031 before the fix), and took 599 s in all. The worst setup
path after repair runs from ``g_lane[0].u_lane.limit_pivot[8]`` into the close multiplier
(``re_im_low[39]``). The bins beside the machine state memory's pin edge still reach 91 to
100% in the first 8 um, as they do in the base (88 to 102%).

.. image:: images/grt_revision_north_share.png
   :width: 400

Detailed routing, ECO and sign-off of the revision were not run in this trial.


Run base-7's revision part
==========================

``make signoff`` of commit 193acfb (run base-7, part 2, ``runs/base7.rst``) went on into the
revision after the base's sign-off and checks, at 07:39 UTC, from run base-7's final database,
whose cells and figures equal base-6's. The revision's floorplan, placement and global route
gave the trial's figures exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan
     - 10 s
     - core 153.198 x 252.990 um (56.01%), die 157.518 x 257.310 um; east column and 207 east
       pins -14.040 um, spine -7.020 um, north pair -10.584 um (fullest bands 15.13 um of
       27.93 um west and 21.32 um of 27.87 um east in the base)
   * - placement
     - 112 s
     - mapped and legalized: setup +19.0 ps at SS, hold +6.5 ps at FF; after repair +19.0 /
       +9.9 ps
   * - global route
     - 404 s
     - 0 overflow, 20.37% of resources; setup -14.0 ps before repair, +2.95 ps after; hold
       +10.0 ps; 55 cells added (4.0 um2, 0.03% of the base's cell area), 242 resized
   * - detailed route
     - 2,655 s
     - 15,750 -> 1,875 -> 1,267 -> 54 -> 0 violations, peak 34.2 GB; 490,467 um of wire
       (base: 500,434 um); setup +16.25 ps at SS, hold +1.16 ps at FF in the flow's session
   * - ECO
     - 3,390 s
     - 1 cell to a slower threshold-voltage twin, 1 buffer for the one shift path below 3 ps
       (``u_injection.u_integrator.sine[5]/SI``, +1.16 ps); whole-die route 19,330 -> 1,961 ->
       1,501 -> 57 -> 6 -> 5 -> 4 -> 4 -> 0 violations in 50.3 min, peak 35.9 GB; the flow's
       session after it: setup +12.24 ps at SS, hold +6.59 ps at FF
   * - final, views
     - 18 s; timing models 44 / 51 / 46 s (SS / TT / FF)
     -

Sign-off of the revision, inside the run (``signoff run signoff/nsol_tile_b.toml -j 8
--record``, about 19 min)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  frozen       3 of 3 items passed, 286 s
  PASS  slack        36 of 36 items passed, 360 s
  PASS  lvs          7 of 7 items passed, 403 s
  PASS  clocks       16 of 16 items passed, 731 s
  PASS  ir           2 of 2 items passed, 904 s
  PASS  routing      6 of 6 items passed, 1078 s
  PASS  drc          3 of 3 items passed, 1119 s
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(Nine of the 29 passing lines are shown.) Figures (``report.json``): setup +12.24 ps at SS,
+207.6 ps at TT, +280.3 ps at FF; hold +25.7 ps at SS, +14.4 ps at TT, +6.6 ps at FF (the
same in shift mode, whose setup is +3,919 ps at SS); clock skew 71.1 ps, port skew 21.1 ps,
clock slew 27.6 ps at TT; die 40,531 um2, core 38,758 um2; cell area 11,655.5 um2 (the
base's 11,651.3 um2 and 4.2 um2 more); 499,860 um of wire; 80.06 mW at TT (60.9 mW in the
macros); static drop 1.35% (9.44 mV). The frozen check compared the revision with the base's
final database (ports, logic, pin order), and equiv with the one synthesized netlist.

The project's checks of the revision, in the run:

- ``timing-reports``: within 0.05 ps of sign-off's figures in both modes at every corner
  (func SS 12.2 / 25.7 ps, FF 280.3 / 6.6 ps; shift SS 3,919.1 / 25.7 ps).
- ``ir-maps``: VDD 8.72 mV (1.25%), VSS 9.44 mV (1.35%) worst, at (74.54, 83.90) and
  (74.54, 120.24) um on M1.
- ``check-revision``: all passed. Height 257.310 um and west edge as the base's, east edge
  -14.040 um, utilization 56.02%, 252 west pins at the base's shape, layer and position, 207
  east pins at the base's y in the base's order, 56 added cells (4.1 um2, 0.04% of the base's
  cell area, against 2%), none removed; the base's layout targets hold (SLVT 5.8%, 16 macro
  clock leaves one level up, 8 chains, aclk 0.7 ps before clk at SS).
- ``scan-shift``: ``SCAN PASS`` on the revision's final netlist with the base's chain order.
- ``bumps-b-check``: FAILED in the run. The feed points from the final layout equal the
  committed ``signoff/nsol_tile_b.bumps.toml`` point for point (45 a rail, which the sign-off's
  IR analysis used); only the file's first line differs, which names the database it came
  from (``floorplan.odb`` in the committed file, written by an earlier session from the
  revision's floorplan, against ``final.odb``). The committed file is now the one generated
  from the final layout of this run, so the check compares equal on that layout.

The run's ``make signoff`` therefore ended with status 2 (wall time 3 h 37 min for part 2,
06:24 to 10:00 UTC, peak 38.6 GB), after both sign-offs passed.

.. image:: images/final_revision_b.png
   :width: 300

.. image:: images/ir_vss_revision_b.png
   :width: 250

The VSS map of the revision (red = 9.44 mV, grey = no pin).

After the run, by hand in the run's clone: ``make check-revision-bad`` on the revision's final
database failed both bad cases with every expected line (a damaged copy: die height, west pin
shapes, east pins' y and order, utilization, added area, pin layer and a broken chain; and a
missing base). The committed ``signoff/nsol_tile_b.bumps.toml`` compares equal with the file
that ``bumps-b-check`` generates from the revision's final layout (``diff``, no output).
Run base-8's revision part (``runs/base8.rst``, commit f021e31) then passed ``bumps-b-check``
in the run.

Release runs
============

After the run, in its clone and build (commit 193acfb), each with its own output folder and
4 jobs, side by side: ``signoff run signoff/nsol_tile.toml --release`` ended in ``SIGNOFF PASS
nsol_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and
``signoff run signoff/nsol_tile_b.toml --release`` in ``SIGNOFF PASS nsol_tile_b: 30 passed;
not applicable: antenna, rebuilt, levels, faults``. An earlier release run of the base, beside
the revision's detailed route, had been stopped by the kernel's out-of-memory killer in its
routing check (an 8.5 GB process, given the higher OOM score on purpose so that the route
survived) and is not counted.
