==========================================
Run base-3: clean run of the frozen outline
==========================================

``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` from a clean clone of commit 70c8294, with
``build/`` an empty link, started at 08:55 UTC. The run was stopped after the route stage
(12:40 UTC), because its ECO stage, which routes the whole die again, would have taken about
as long as routing itself, and the machine was needed for a test of an ECO that routes only
its own nets. The run is therefore not a sign-off, and no ``signoff run`` was made on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup SS
     - Hold
     - Notes
   * - global placement
     - 405 s
     -
     -
     -
   * - placement
     - 315 s
     -
     -
     -
   * - clock tree
     - 1,148 s
     - +7.2
     - +7.2 (SS and FF)
     - 2,535 hold buffers, TT clock slew 28.1 ps, aclk matched with 8 buffers
   * - global route
     - 2,483 s
     - -14.9
     - +7.3 (SS and FF)
     - before repair -42.6 and -11.5, 45 hold buffers, 0 overflow, 15.7% of M2 to M7
   * - detailed route
     - 8,899 s
     - +1.5
     - -2.2 at SS, -3.6 at FF
     - 0 violations, 86,690 cells

The clock tree stage reproduced run cts-b exactly (2,535 hold buffers). Detailed routing
took 2 h 28 min on 12 threads, against 57 minutes for route-a on 8: its first iteration
left 19,698 violations, the second 2,501 and the third 1,695, and four guide-tile
iterations then cleared them. The cause of the slower convergence was not looked into.

Timing on the routed database, one mode and corner per session (``timing_report.tcl`` with
``route.spef``)::

    summary mode func corner SS setup_ps 1.5 tns_ps 0.0 hold_ps -2.2 clk_insertion_ps 291.4 aclk_insertion_ps 302.7 aclk_offset_ps 11.4 clock_slew_ps 40.1 clock_slew_over 0
    summary mode func corner TT setup_ps 184.2 tns_ps 0.0 hold_ps -1.5 clk_insertion_ps 220.0 aclk_insertion_ps 224.9 aclk_offset_ps 4.8 clock_slew_ps 29.8 clock_slew_over 0
    summary mode func corner FF setup_ps 266.0 tns_ps 0.0 hold_ps -3.6 clk_insertion_ps 179.2 aclk_insertion_ps 178.9 aclk_offset_ps -0.3 clock_slew_ps 26.4 clock_slew_over 0

The register clock slew at TT is 29.8 ps and the macro clock pins reach 21.5 ps, so the
tree stage's own leaves for the macros hold the slew limit after routing with no ECO sizing.
The ``aclk`` tree is again 11.4 ps later than ``clk`` at SS after routing.

ECO routed only where it changed
================================

An ECO stage that routes only the changed nets in a scratch session, with every other wire
held as special wires and copied back and compared net by net, was tried on a copy of this
``route.odb`` (not committed). Its timing repair and match ran: the match buffers' threshold
voltage took the ``aclk`` offset from 11.4 to 1.8 ps at SS, and hold repair added 89
buffers, 178 cells and 177 nets in all. The scratch routing then took 89 minutes and left 4
violations, since the router went on through all 64 iterations against the held shapes with
a pass over the whole die each. The run was stopped in its second round, so it gives no
final database. On the same copy, the committed stage's ``repair_timing -setup`` stopped
once with RSZ-0074 on net ``_007044_``; whether it does so on every run was not checked.
