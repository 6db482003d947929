=====================
Closure of the base outline
=====================

The trials below start from the placed database of run pass2 (``build/nsol_tile/place.odb``
at commit 9243788), whose floorplan is identical to that of the frozen outline. Each was run
with the stage script of the commit named, in a folder of its own, on 8 threads unless
stated. Slacks are in ps, setup at SS and hold at FF.

Clock tree stage
================

Run pass2 put 6,212 hold buffers in at the tree stage. A script that follows each hold
buffer chain from its driver to its loads (not committed, run on ``cts.odb``) sorted them by
path class:

.. list-table::
   :header-rows: 1

   * - Path class
     - pass2
     - cts-a
     - cts-b
   * - shift paths, flop to the next flop's SI
     - 3,665
     - 534
     - 533
   * - flop to logic (functional paths)
     - 703
     - 803
     - 655
   * - logic to logic
     - 794
     - 673
     - 470
   * - logic to a flop's D
     - 150
     - 146
     - 146
   * - into macro pins
     - 585
     - 484
     - 425
   * - input ports to logic
     - 309
     - 301
     - 301
   * - other
     - 6
     - 5
     - 5
   * - total
     - 6,212
     - 2,946
     - 2,535

Of the 7,850 shift paths of pass2, none of the 3,115 between flops under one leaf needed a
buffer, while 2,812 of the 4,735 between flops under different leaves needed 3,579 in all. Placement had
stitched the chains by location before the tree existed. Run cts-a (commit 76f0df8 with
``BUFx4`` macro leaves) regroups each chain leaf by leaf after the tree: 887 leaf changes
remain in the eight chains, and 4,740 scan inputs moved. The same run gives each macro clock
pin a leaf buffer of its own. Run cts-b makes those leaves ``BUFx12`` and adds the tree
builder's ``-balance_levels``. The macros' mean insertion at SS fell from 377.6 to 354.7 ps
against 339 to 349 ps for the flops, and 411 fewer hold buffers went in, 410 of them on
functional and macro paths. ``-balance_levels`` left the arrivals behind the clock gates
exactly as they were and moved those on the free branches by at most 1.2 ps, so it was
dropped again and is not in the flow.

Clock insertion at SS after cts-b, estimated from placement:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - 5%
     - Mean
     - 95%
     - Max
   * - flops on free branches
     - 4,247
     - 322.0
     - 331.5
     - 339.6
     - 347.5
     - 357.2
   * - flops behind a clock gate
     - 3,699
     - 297.7
     - 331.7
     - 349.2
     - 364.7
     - 371.1
   * - macros (own leaves)
     - 12
     - 340.6
     -
     - 354.7
     -
     - 370.6

The spread of the arrivals, and so the skew that sign-off reads, comes from the gated
branches: the tree under each of the 74 clock gates is built on its own, and their
insertions range over 73 ps where the free branches stay within 36 ps. The functional
hold buffers (flop to logic, logic to logic, about 1,100) follow from it. That is the
largest cause left, and it is not fixed here.

After cts-a the worst register clock pin slew at TT is 28.1 ps and the worst macro clock
pin slew 43.6 ps (``flow/scripts/timing_report.tcl`` at TT, estimated wires); after cts-b
28.1 ps and 21.3 ps. Setup after the tree is +7.2 ps and hold +7.1 ps (pass2: +10.1 and
+8.0).

Global route and detailed route
===============================

Run grt-a (from cts-a) reads setup -42.4 ps and hold -6.7 ps before repair, and -17.5 ps
and +4.5 ps after it (pass2: -21.9 ps and +6.4 ps), with no overflow and 15.8% of M2 to M7
used. The worst paths start at the solution copy's read register ``rd_data[22]`` and at the
reciprocal pivot ``limit_pivot[22]`` and end in the first rows of the entry and close
multipliers. On the worst one the launching register is clocked 35 ps after the capturing
one (339.7 against 304.2 ps) and a ``BUFx12f`` drives 120 ps of wire between the copy and
the multiplier.

Run route-a routed grt-a on 8 threads in 57 minutes (34.6 GB peak) with no violation.
Timing on its extracted parasitics, one mode and corner per session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - clk insertion
     - aclk insertion
     - Register clock slew
     - Macro clock slew
   * - SS
     - +2.8
     - -12.0
     - 290.9
     - 302.7
     - 39.5
     - 64.8
   * - TT
     - +178.9
     - -9.7
     - 219.5
     - 224.8
     - 29.2
     - 43.5
   * - FF
     - +258.2
     - -14.6
     - 178.5
     - 178.8
     - 26.9
     - 32.1

With the macros on leaves of their own the register clock slew at TT stays at 29.2 ps after
routing, against 62.2 ps in pass2 after two ECO rounds. The ``aclk`` tree is again later
than ``clk`` after routing (11.8 ps at SS, 1.5 ps after the tree stage), which the ECO's
match on extracted parasitics removes.

Correlation with sign-off
=========================

On the final database of pass2, with the SPEF of ``make views``, the worst slacks read:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup SS
     - Hold FF, worst
     - Hold FF, register path
     - Hold FF, port path
   * - SS and FF together, SPEF read once (the ECO of pass2)
     - 7.97
     - 6.60
     - 5.46
     -
   * - SS and FF together, SPEF read for each corner
     - 7.48
     - 5.13
     - 5.13
     - 9.64
   * - one corner a session (``timing_report.tcl``)
     - 7.5
     - 1.08
     - 5.13
     - 1.08
   * - sign-off
     - 7.5
     - 1.1
     -
     -

The register path is ``re_re_high[29]`` to ``in_flight[1]`` (SI), the port path
``load_data[57]`` to ``word_port[57]``. Two causes add up. Read once with two corners
loaded, the SPEF left the FF corner 0.3 ps off on register paths. The larger one is in the
port budgets: they count from the register that ``at_mean_arrival`` picks as nearest the
mean at every corner loaded. With SS and FF together it picks another register than with
FF alone, whose early insertion at FF is 175.64 ps instead of 167.09 ps, so every input
path reads 8.5 ps more hold. The flow's final figures therefore come from sessions of one
mode and one corner (``make timing-reports``), which read sign-off's slacks to 0.1 ps, and
the ECO, whose repair needs both corners in one session, aims 11 ps high for hold (8.5 ps
and 2.5 ps for the wires it routes) and 3 ps for setup.

Setup margin at global route
============================

At global route of run base-3 all twelve worst paths start at the copy's read register
``rd_data[22]`` or the pivot ``limit_pivot[22]``. Each bit drives 52 to 174 partial-product
gates, and placement left these registers 36 to 40 um on average from the middle of their
loads, so 206 ps pass between QN and the first gate. Trial t1 (from base-3's global placement,
4 threads, not committed) moves the 96 registers to the middle of their loads before scan
stitching and lets repair buffer their nets again:

.. list-table::
   :header-rows: 1

   * - Figure
     - base-3
     - t1
   * - after the tree, setup / hold
     - +7.2 / +7.2
     - +8.6 / +6.5
   * - global route after repair, setup / hold / TNS
     - -14.9 / +7.3 / -197.7
     - -8.9 / +6.9 / -12.9
   * - hold buffers at the tree stage
     - 2,535
     - 2,519

The worst path of t1 then starts at ``limit_re[2]``, a register with the same cause. A
second trial that also moves ``limit_re`` and ``limit_im`` reached the tree stage only
(+7.1 / +7.7). Neither trial was routed, and the launching registers stay clocked about
40 ps after the capturing ones.
