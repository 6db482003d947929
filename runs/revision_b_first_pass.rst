=====================================================
Outline revision b: first pass through global route
=====================================================

Run ``revision-b-grt``: ``make floorplan_b place_b grt_b`` at LANES=1 on 6 threads, from the
base's final database of run ``pass2`` (after its second ECO round). Detailed routing and the
later stages of the revision were not run.

The floorplan kept all 90,909 standard cells of the base (11,933.6 um2, fill and taps
removed) and its 9,842.5 um2 of macros. With the taps of the narrower rows (212.3 um2) the
core came out 155.196 um wide, against 167.238 um for the base, at 56.00%. The die is
159.516 by 257.310 um. The east column and the 207 east pins moved 12.042 um west, and the
spine and the north-centre pair 6.048 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells added
     - Time
   * - placement, mapped and legalized
     - +10.2
     - 0
     - +7.8
     - not routed
     - 0
     - 157 s
   * - placement, after repair
     - +10.0
     - 0
     - +9.1
     - not routed
     - 17 (1.2 um2)
     -
   * - global route, before repair
     - -38.9
     - -517
     - +4.0
     - 0
     - 17
     - 751 s
   * - global route, after repair
     - -6.3
     - -6.3
     - +4.4
     - 0
     - 86 (7.1 um2, 0.06%)
     -

Setup is at SS and hold at FF, with estimated parasitics at placement and global-route
parasitics after that, and clocks propagated through the base's trees. Global routing used
18.6% of the M2 to M7 resources (15.7% in the base) with 680,964 um of wire. One base cell
was removed by repair and 143 were resized, for 0.3 um2 more.

Legalizing the mapped placement moved cells by 0.5 um on average and 13.2 um at most. The
cells that moved furthest sit beside the north-centre pair, where the two channels between
the pair and the columns lose 22% of their width (27.9 to 21.9 um each) and the logic of the
injection unit is densest. Half-perimeter wire length grew by 11% against the mapped
positions.

The first attempt at the global route stage legalized the repair with every cell free to
move, as the base's global route stage does. That moved 1,770 routed cells (1,539 um in all)
and took setup from the +10.0 ps that repair had reached on its own estimates to -45.4 ps,
and hold to -14.3 ps::

    after repair
    worst slack max -45.35
    worst slack min -14.32
    tns max -93.27

The stage now locks every cell that repair left alone while it legalizes, as the base's ECO
stage does, so that only new and resized cells move. That gave the figures in the table. One
new buffer was then placed 31.5 um from where repair put it.

The worst setup path at global route runs through the integrator beside the north-centre
pair (``u_injection.u_integrator.machine[122]`` to ``acceleration[27]``, -6.3 ps). The base
went from -21.9 ps at global route to +8.0 ps after detailed routing. In shift mode hold
reads +3.4 ps at global route. Extracted timing, sign-off and the frozen and equivalence
checks of the revision were not run.
