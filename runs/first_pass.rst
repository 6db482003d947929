=====================================
First pass through the clock trees
=====================================

Run ``pass1``: ``make grt`` at LANES=1 on the flow with the new scan, clock tree and global
route stages (8 threads), then ``route.tcl`` by hand in its own folder. It was the first run
with stitched chains and built trees, and four of its findings changed the flow before the
second pass.

Placement stitched the 7,946 scan flops into eight chains, seven of 1,115 or 1,116 flops on
``clk`` and one of 137 on ``aclk``, each synchronizer's second stage right behind its first::

    scan: chain 0 on clk, 1116 flops
    ...
    scan: chain 7 on aclk, 137 flops

The clock tree stage built the two trees, hung the 16 macro clock pins on register leaves and
matched the ``aclk`` tree to the ``clk`` tree with eight buffers at its root::

    cts: mean insertion at SS before matching: clk 340.8 ps, aclk 145.7 ps
    cts: mean insertion at SS after 8 buffers: clk 340.8 ps, aclk 344.4 ps

Setup repair after the tree went from -70.8 ps to +0.1 ps, and hold repair (scan enable free,
10 ps margin) put in 6,658 buffers, 2.3% of the area, the worst hold miss being -57 ps on the
macros' data inputs. Global routing had no overflow at 15.9% of the M2 to M7 resources
(M3 33%, M2 23%). Repair on global-route parasitics reached +0.01 ps, but legalization and the
incremental reroute that follow it took 14 ps back.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - placement, ideal clocks
     - -6.3
     - -92
     - -1.9 (shift)
     - 51%
   * - clock trees, after repair
     - -0.1
     - -0.1
     - +8.4
     - 53%
   * - global route, before repair
     - -41.5
     - -6,366
     - -8.5
     - 53%
   * - global route, after repair
     - -14.4
     - -479
     - -1.6
     - 53%

Detailed routing ran at 28 to 32 GB. After two of its iterations it still had about 2,500
violations at 10 minutes an iteration, and it was stopped in its third iteration in favour
of the second pass, which had all of the fixes below.

Findings and fixes
==================

* The scan shift simulation failed on chain 0 with unknown values. After buffer removal all
  eight ``scan_out`` ports shared one tie-low net with constant macro inputs, and that net
  kept the name ``scan_out[0]`` when the port moved to the chain's last flop, so a written
  netlist shorted the port to the tie. The stitch now renames such a net, and synthesis gives
  each constant input its own tie cell (no ``-singleton``), so that no tie net crosses the die
  (the router had flagged a 129-pin tie net).
* The floorplan check read the outline's aspect on the die, 170.64 by 253.80 um (1.487),
  because the core, not the die, was sized at 1.5. The floorplan now sizes the die at 1.5
  with the core inside it.
* The cell area grew by 13.2% of the synthesized cell area after the scan swap, 6.4% in placement and
  global route repair and 6.6% in the trees and hold repair, against 9% allowed, so the core
  came out at 53%. The allowances are now 6.5% each.
* The M8 and M9 straps were 1.6 um at a 10 um pitch per net. At sign-off's 0.4 ohm a square
  on M9, an earlier own drop estimate with that resistance gave 19.5% at an assumed 250 mW,
  so both layers now have 1.8 um straps at a 6 um pitch per net. The setup margin of repair
  after the tree and at global route is now 10 ps.

The layout picture at global route is ``images/grt_pass1.png``.

Not run in this pass: detailed routing to the end, GDS, any sign-off check on a layout.
