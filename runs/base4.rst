==========================================
Run base-4: clean run of the base outline
==========================================

Three trials on run base-3's databases decided what changed in the flow before this run
(commit 4ed0511). The run itself follows them.

Trial drt-adj: global route capacity by layer
=============================================

Run base-3's detailed routing took 2 h 28 min on 12 threads. Its global route had put 70% of
the demand on M2 and M3 (22.5% and 32.8% used; M4 10.9%, M5 12.2%, M6 4.7%, M7 1.3%), with the
platform's stock capacity reduction of 0.25 on every layer. The first detailed iteration
took 39.7 minutes and left 19,698 violations, most of them end-of-line keep-out (5,949 on M2),
spacing and shorts on M2 and M3.

The trial read base-3's ``grt.odb``, routed it globally again with reductions of 0.55 on M2,
0.45 on M3 and 0.25 on M4 to M7, and ran the detailed router's first iteration on 12
threads (script outside the repository, stopped in the second iteration):

.. list-table::
   :header-rows: 1

   * - Figure
     - base-3
     - drt-adj
   * - global route use of M2 / M3 / M4 / M5
     - 22.5 / 32.8 / 10.9 / 12.2%
     - 29.8 / 36.5 / 16.7 / 20.5% (of the reduced capacity)
   * - global route demand on M2 / M3
     - 204,947 / 389,499
     - 150,551 / 295,503
   * - overflow
     - 0
     - 0
   * - global route wire length
     - 629,989 um
     - 644,472 um
   * - first detailed iteration
     - 39.7 min, 19,698 violations
     - 27.1 min, 15,123 violations
   * - of them end-of-line keep-out on M2
     - 5,949
     - 4,284

The flow's global route now uses these reductions (``routing_adjustments`` in the flow
settings). The gain is a third of the first iteration; the later iterations were not run in
the trial.

Trial eco-vt: an ECO that needs no routing
==========================================

The ECO stage on base-3's ``route.odb`` and ``route.spef`` (4 threads, stopped before its
detailed route), in the committed form after two failed tries:

- ``repair_timing -setup -sequence vt_swap`` stopped with signal 11 after finding 3 setup
  endpoints below the 3 ps margin. Setup is now repaired by the stage's own swaps.
- The first own repair held every path object across swaps and crashed in
  ``getProperty(PathEnd)``; it now reads the paths out before it swaps.
- Setup repair with ``scan_en`` free read -405 ps on the scan enable's paths and swapped 1,521
  cells to faster twins; it now runs in the functional mode, and only hold repair runs with
  ``scan_en`` and ``test_mode`` free.

The committed form then gave::

    aclk offset at SS before matching: 11.4 ps
    aclk offset at SS after matching: 1.8 ps
    setup repair by threshold voltage: 3 cells to faster twins
    hold repair by threshold voltage: 20 cells to slower twins

Hold then read 1.21 ps at worst and about 60 endpoints stayed below the ECO's 11 ps margin,
mostly scan inputs and the load port's registers. No swap on their paths was kept (why,
cell by cell, was not read), and the stage fell back to 77 new or moved cells and 153 nets to route. Run
base-3 had read +7.3 ps of hold at global route and -1.8 ps on the routed parasitics, so
global route's hold repair now aims at 20 ps instead of 10, and the ECO's buffers remain the
fallback only.

The tree stage, the ECO and the timing reports call ``mean_clock_arrival``. A test session
for the ECO that had not read the constraints found no such command, and commit 4ed0511
added a procedure of that name to ``flow.tcl``. The command comes with sign-off's port budget
helper, which the constraints source; every stage reads the constraints before the call, and
their definition then replaces the flow's. Run base-4 therefore used sign-off's, and the
flow's copy, which also counted the macros' clock pins, was taken out again.

The run
=======

``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` from a clean clone of commit 4ed0511, with
``build/`` an empty link, started at 16:21 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup SS
     - Hold
     - Notes
   * - global placement
     - 370 s
     -
     -
     -
   * - placement
     - 409 s
     -
     -
     - 96 operand registers moved 37.8 um on average, 757 of their buffers removed
   * - clock tree
     - 1,271 s
     - +8.6
     - +6.5 (SS and FF)
     - 2,519 hold buffers, as in trial t1; mean insertion at SS clk 322.7 ps, aclk 323.6 ps
   * - global route
     - 4,800 s
     - -12.2
     - +8.1 (SS and FF)
     - before repair -34.1 and -3.0; 155 repair buffers and 6,109 hold buffers; 0 overflow,
       18.6%; design area 22,177 um2 (52%)
   * - detailed route
     - 7,293 s
     - +14.2
     - +4.1 (SS and FF)
     - 0 violations; first iterations 26.5, 37.0, 25.8, 14.6 and 8.0 min on 12 threads,
       leaving 16,266, 1,865, 1,063, 29 and 0; peak 37.2 GB

Global route's hold repair at a 20 ps margin was a mistake. It put in 6,109 hold buffers
(base-3: 45 at 10 ps), took the stage from 41 to 80 minutes and setup from the -8.9 ps of
trial t1 to -12.2 ps, and still ended at +8.1 ps, since repair stops short where a buffer
would cost setup. The flow's margin at global route is back at 10 ps. The run went on, for
its routing figures.

Detailed routing took 2 h 2 min, against 2 h 28 min for base-3, with 7% more cells; its
iterations converged faster (1,865 violations after the second, against 2,501). Setup on the
routed parasitics is +14.2 ps at SS in the flow's session of SS and FF (base-3: +1.5 ps), and
hold +4.1 ps, below the ECO's 11 ps, so the ECO of this commit adds buffers and routes again.
The run's ECO stage (uniform 11 ps hold margin, as in commit 4ed0511) then read::

    aclk offset at SS before matching: 10.4 ps
    aclk offset at SS after matching: 1.0 ps
    setup repair by threshold voltage: 0 cells to faster twins
    hold repair by threshold voltage: 2 cells to slower twins
    hold endpoints still below 11 ps (scan_en and test_mode free):
      u_load_port.word_port[58]$_DFF_P_/D     4.09
      u_load_port.word_port[60]$_DFF_P_/D     7.28
      u_load_port.write_data[61]$_DFF_P_/SI  10.09
      u_boundary.in_word_port[7]$_DFF_P_/D   10.98
    cells new, resized or moved: 4, nets routed again: 8

All four are port paths, the class that global route now buffers up to 22 ps. For these
four cells the stage went on into a detailed route of the whole die. That route, the final
stage, the views and the ``signoff run`` had not finished when this record was written; no
sign-off has judged run base-4.

.. image:: images/grt_base4.png
   :width: 300

Layout after global route (hold buffers dark blue, most of them in the upper half of the
logic area).

Trial eco-margins: hold margins by path class
=============================================

The ECO's 11 ps hold margin covers an error of the session of two corners on port paths only
(runs/closure.rst, correlation). With 3 ps on register paths and 11 ps on paths from or to a
port, the ECO stage on base-3's routed database (4 threads, stopped before its detailed route)
gave::

    setup repair by threshold voltage: 3 cells to faster twins
    hold repair by threshold voltage: 13 cells to slower twins
    hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 9
      u_axi.araddr_port[3]$_DFF_P_/SI        1.21  (margin 11)
      u_load_port.word_port[60]$_DFF_P_/D    1.85  (margin 11)
      u_load_port.word_port[57]$_DFF_P_/D    4.14  (margin 11)
      u_load_port.valid_port$_DFF_P_/D       6.23  (margin 11)
      ...

Every register path then met its margin without a new cell. The nine port paths, on which
no swap was kept, still need buffers, so the stage still falls back to
``repair_timing -hold`` and a detailed route (81 cells, 161 nets). The flow now uses these
margins; the buffers for port paths remain open.

The port margin measured
------------------------

Sign-off times each corner in a session of its own, and the constraints' port budgets count
from the register nearest the mean clock arrival of that corner. In the flow's session of SS
and FF together they count from the register nearest the mean at both. On base-3's routed
database that register's arrival at FF (``::clock_arrival`` of sign-off's helper, read in the
ECO's session) was:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Its arrival at FF
     - Mean at FF
     - Difference
   * - clk
     - ``u_load_port.machine_quarters[0]``
     - 184.59 ps
     - 179.21 ps
     - +5.38 ps
   * - aclk
     - ``u_axi.araddr_port[0]``
     - 180.93 ps
     - 178.88 ps
     - +2.05 ps

Input port paths of ``clk`` therefore read about 5.4 ps more hold in the flow than in
sign-off on that database (8.5 ps on run pass2), and the difference changes from database to
database. Between global and detailed route of base-3 the scan input path into
``u_axi.araddr_port[3]`` fell from 12.1 ps to 1.2 ps of hold.

Trial port-hold: hold buffers for port paths at global route
============================================================

Global route now buffers paths from or to a port up to 22 ps of hold, one ``BUFx2_ASAP7_75t_R``
at a time at the capturing pin, and takes a buffer out again where setup at that pin falls
below the 10 ps setup margin. The step was run alone (3 threads) on base-3's ``grt.odb``, after
a new global route with the layer reductions above and no other repair, so its hold figures
are not those of a flow stage:

- before: 176 endpoints below their margins (10 ps, or 22 ps on port paths), the worst
  ``u_load_port.word_port[60]`` D at -2.3 ps;
- the step kept 156 buffers in 62 s;
- after: 25 endpoints below their margins, all of them register or macro paths below 10 ps,
  which the stage's ``repair_timing -hold`` ahead of this step takes care of in the flow.

Two faults were found on the way: ``insert_buffer`` stopped with signal 8 in the legalizer
until a ``detailed_placement`` had read the rows, and it may add a number to the buffer's
name, so the step finds the new buffer as the pin's driver. A full global route stage with
the step, and its effect on hold after detailed routing, were not run.
