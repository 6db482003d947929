=====================================
Run base-6: clean run of the base outline
=====================================

Run base-6 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` from a clean clone of commit
c937a18, with ``build/`` an empty link, started at 00:36 UTC on 15 cores and 47 GB. Against
run base-5 its flow hangs the macro clock leaves one tree level up (trial macro-level),
raises the global route's port-path hold margin to 30 ps, buffers only the short paths in
the ECO and, in this commit, routes the whole die again when the ECO buffers (since reverted,
see ``base5.rst``, trial eco-incremental).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, global placement, placement
     - 15 s, 238 s, 288 s
     - 96 operand registers moved 37.8 um on average, 757 buffers removed
   * - clock trees
     - 933 s
     - 2,082 hold buffers (base-5: 2,519), aclk matched with 8 buffers; setup +7.4 ps at SS
       and hold +6.6 ps at FF after legalization; TT: setup +172.6 ps, hold +16.3 ps, clock
       slew 28.1 ps, aclk 6.7 ps before clk
   * - global route
     - 1,192 s
     - 0 overflow; setup -32.7 ps before repair and -5.0 ps after (base-5: -18.6 ps), hold
       +7.3 ps at FF; 50 hold buffers and 293 port-path buffers to 30 ps, 10 endpoints left
       below their margins where a buffer would have broken setup; 21,722 um2 (51%)
   * - detailed route
     - 2,904 s
     - 10,176 -> 1,361 -> 811 -> 16 -> 0 violations, peak 35.9 GB; 500,434 um of wire,
       815,740 vias, no antenna violation; setup +20.7 ps at SS, hold +0.1 ps at FF in the
       flow's session (a shift path's SI pin, functional mode)
   * - ECO
     - see below
     -

The ECO's own lines (``eco_timing.txt``)::

  aclk offset at SS before matching: 5.7 ps
  aclk offset at SS after matching: -0.1 ps
  setup repair by threshold voltage: 0 cells to faster twins
  hold repair by threshold voltage: 0 cells to slower twins
  hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 2
    u_load_port.word_port[65]$_DFF_P_/SI              0.10  (margin 3)
    u_injection.u_integrator.operand_a[8]$_DFF_P_/SI   2.88  (margin 3)
  hold buffers: repair_timing for 2 register endpoints below 3 ps, 0 at port path pins
  hold endpoints below their margins after buffering: 0
  cells new, resized or moved: 2, nets routed again: 4

No port path fell below the ECO's 11 ps margin after routing (base-5: two, at 4.9 and 5.9 ps),
so the 30 ps margin at global route covered the loss measured on base-5. Two shift paths
needed a buffer each, which in this commit routes the die again (87,694 nets).
