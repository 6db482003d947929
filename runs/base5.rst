==================================================
Run base-5: clean run of the base outline, stopped
==================================================

Run base-5 was ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` from a clean clone of commit
190a3f7, with ``build/`` an empty link, started at 22:14 UTC. It was stopped in its ECO stage,
so it has no final database, no views and no sign-off. What it decided, and the trials on its
databases, follow.

Stages
======

Times are the stages' own lines; the clock tree and global route stages also give the
functional TT summary of the flow's clock report (``make`` runs it after each).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - global placement
     - 232 s
     - timing-driven area +6.8%
   * - placement
     - 258 s
     - 96 operand registers moved 37.8 um on average, 757 buffers removed
   * - clock trees
     - 713 s
     - 2,519 hold buffers, aclk matched with 8 buffers; TT: setup +173.8 ps, hold +16.6 ps,
       clock slew 28.1 ps, aclk 4.9 ps before clk
   * - global route
     - 1,028 s
     - 0 overflow; setup -18.6 ps at SS and hold +7.2 ps at FF after repair (flow's session,
       global-route parasitics); 52 hold buffers, 188 port-path buffers to 22 ps; area
       21,749 um2 (51%)
   * - detailed route
     - 2,955 s
     - 5 iterations, 9,697 -> 1,284 -> 704 -> 13 -> 0 violations, peak 36.0 GB; setup
       +8.6 ps at SS, hold +4.7 ps at FF on extracted parasitics (flow's session);
       502,682 um of wire, 820,524 vias; no antenna violation
   * - ECO
     - stopped
     - see below

Detailed routing took 49 minutes, against 2 h 2 min for run base-4 on the same settings; the
machine was replaced between the two runs, and base-5's global route added 240 buffers
(hold margin 10 ps and port paths to 22 ps) where base-4's added 6,109 (hold margin 20 ps).

The ECO
=======

The stage's own lines (``eco_timing.txt``):

::

  aclk offset at SS before matching: 9.5 ps
  aclk offset at SS after matching: 0.0 ps
  setup repair by threshold voltage: 0 cells to faster twins
  hold repair by threshold voltage: 1 cells to slower twins
  hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 2
    u_load_port.word_port[62]$_DFF_P_/D    4.93  (margin 11)
    u_load_port.word_port[60]$_DFF_P_/D    5.90  (margin 11)
  cells new, resized or moved: 82, nets routed again: 164

Two faults showed:

- For the two short port paths the stage ran ``repair_timing -hold -hold_margin 11`` on every
  endpoint, which buffered every register path below 11 ps as well: 82 buffers. Commit ffea411
  buffers only the short port paths' pins, one buffer a pin and round as at global route, and
  runs ``repair_timing`` only for register paths below their own 3 ps.
- The detailed route of the 164 nets over the kept wires reported 628 violations after its
  first iteration, then 456 and 455 (M1 spacing 197, M2 spacing 252, M2 shorts 6). Run base-4's
  ECO, with 4 buffers and 8 nets, had shown 443 of the same kinds, so the count does not
  follow the change. The run was stopped in the fourth iteration, taken for a stall. Commit
  c937a18 then took out every signal and clock wire when the ECO buffers, to route the die
  again from the guides. Trial eco-incremental (below) showed that the router clears the
  markers in its fourth iteration, and commit b809ea5 went back to routing only the changed
  nets. Run base-6, of commit c937a18, carries the whole-die form.

Trial eco-incremental
=====================

The ECO stage of commit ffea411 (port-path buffers only, changed nets routed again) on
base-5's ``route.odb`` and ``route.spef``, 10 threads, detailed route limited to 6 iterations
(script copy outside the repository):

::

  hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 2
  hold buffers: repair_timing for 0 register endpoints below 3 ps, 3 at port path pins
  hold endpoints below their margins after buffering: 0
  cells new, resized or moved: 3, nets routed again: 5

The detailed route's iterations: 471 markers (13.2 min), 449 (1.5 min), 449 (4.3 min),
2 (4.1 min), 0 (0.2 min); 36.6 min, peak 36.7 GB. The stage took 43.4 min. Hold at FF in the
flow's session after the ECO: +4.46 ps in the functional mode (register paths, margin 3 ps),
setup +8.58 ps at SS.

Why the port paths fell short
=============================

Both short paths run from ``load_data`` through a port buffer into a load port register.
Timing of ``load_data[62]`` to ``u_load_port.word_port[62]`` at FF, read in a session of SS
and FF on ``grt.odb`` (global-route parasitics) and on ``route.odb`` with ``route.spef``
(script outside the repository):

.. list-table::
   :header-rows: 1

   * - Figure (ps, fF)
     - global route
     - detailed route
   * - port budget reference (clock network delay)
     - 187.7
     - 170.3
   * - port wire: capacitance, delay
     - 18.8, 27.6
     - 11.5, 17.8
   * - port buffer (BUFx12f), hold buffer (BUFx2)
     - 26.2, 26.0
     - 21.8, 23.1
   * - data arrival
     - 267.5
     - 233.1
   * - capture clock, with 10 ps uncertainty and hold time
     - 245.3
     - 228.1
   * - slack
     - 22.2
     - 4.9

The reference and the capture clock moved together (17.3 and 17.1 ps earlier); the data path
lost 17.3 ps more, most of it on the port wire, whose global-route estimate had 64% more
capacitance than extraction found. Commit 37044b2 raises the global route's port-path margin
from 22 to 30 ps. The estimate itself is not corrected.

Hold buffers by path class
==========================

``make hold-breakdown`` (commit 6dddb46) on base-5's databases, FF, placement parasitics,
``scan_en`` and ``test_mode`` free as in hold repair:

.. list-table::
   :header-rows: 1

   * - Class
     - ``cts.odb``
     - ``grt.odb``
   * - into macro pins
     - 1,481 (108.0 um2)
     - 1,503 (109.6 um2)
   * - input port paths
     - 442 (32.2 um2)
     - 641 (46.7 um2)
   * - shift paths
     - 515 (37.5 um2)
     - 531 (38.7 um2)
   * - aclk to clk crossings
     - 37 (2.7 um2)
     - 37 (2.7 um2)
   * - other register paths
     - 44 (3.2 um2)
     - 47 (3.4 um2)
   * - output ports, unclassified
     - 0
     - 0
   * - total
     - 2,519
     - 2,759

Of the 431 shift chains on ``cts.odb``, 330 join flops whose clock arrivals lie within 5 ps of
each other: those buffers serve the bare QN to SI path, not skew.

Clock arrivals at FF on ``cts.odb``: clk 183.1 to 232.8 ps over 7,825 sinks (49.6 ps), the
16 macro clock pins at 218.8 ps on average against 212.3 ps for the registers, 4,110 ungated
registers within 20.6 ps, the 50 clock gates' branch means between 201.5 and 224.0 ps. The
earliest registers are the 538 behind ``u_injection.u_next_injection.u_stage_gate``
(183.1 to 210.2 ps). aclk's 137 registers lie within 7.7 ps, with their mean 11.8 ps before
clk's at FF while the two match at SS.

Trial macro-level: macro clocks one tree level up
=================================================

The largest class, paths into the macros' pins, meets the macros' 50 ps hold time with the
macro clocked 6.5 ps after its registers. The trial hung each macro's own leaf buffer one or
two tree levels above the nearest register leaf (setting ``macro_clock_levels_up``), and ran
the clock tree stage on base-5's ``place.odb`` on 2 threads, then the breakdown:

.. list-table::
   :header-rows: 1

   * - Figure
     - base-5 (same leaf level)
     - one level up
     - two levels up
   * - hold buffers
     - 2,519
     - 2,082
     - 2,090
   * - of them into macro pins
     - 1,481
     - 1,027
     - 996
   * - crossings, other register paths
     - 37, 44
     - 37, 59
     - 71, 97
   * - macro clock pins, mean at FF
     - 218.8 ps
     - 202.8 ps
     - 192.4 ps
   * - registers, mean at FF; clk spread
     - 212.3 ps; 49.6 ps
     - 213.7 ps; 48.7 ps
     - 218.7 ps; 65.0 ps
   * - setup at SS after legalization (flow's session)
     - +8.6 ps
     - +7.4 ps
     - +7.7 ps
   * - TT summary: setup, hold, clock slew
     - +173.8, +16.6, 28.1 ps
     - +172.6, +16.3, 28.1 ps
     - +161.3, +14.5, 28.1 ps

One level up removed 437 buffers (17%) for 1.2 ps of setup; two levels up loaded the upper
tree nets with the macro leaves' wires, delayed the registers by 5 ps, widened the spread and
doubled the crossing and register-path buffers. Commit 44b0f3b takes one level. The macro
class still holds about 1,000 buffers, one for most macro input pins: with the macros 11 ps
ahead of their registers, the 50 ps hold time is still longer than a register's clock to
output and wire at FF.
