==============================================================
Run repeat-1.3: release 1.3 laid out again with the later bench
==============================================================

After run base-10 the testbench gained two checks, with no change to the RTL. ``core_reset``
ends with 18 reset trials around the first boundary row's backward close (commit 9241c85),
and ``directed`` runs case ``root_generator`` with a late inbound end word and times the
first result word from it (commit 6a21221). Sign-off's gatesim item runs every bench run on
the synthesised and the final netlist, so base-10's sign-off did not run these checks on the
gates. We laid both outlines out again from the committed files and signed them off with
this bench.

The base ran as ``make views`` and then ``make signoff`` at commit 68e0712, in the project's
checkout with ``build/`` an empty link to a new folder and the Makefile's thread counts (8,
and 12 for detailed routing). Revision b ran as ``make signoff-b`` at commit f290186 in the
same checkout and build folder. It found the base's stages unchanged, built the revision
from the base's final database through floorplan, placement, global route, detailed route,
ECO, final and views, and signed it off. The whole command took 3 h 4 min. The commits between 68e0712 and
f290186 change the README and the documents only.

Verdict
=======

Both outlines pass sign-off, and every project check in ``make signoff`` and ``make
signoff-b`` passes::

  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nsol_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nsol_tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second line of each outline is the release run. Gatesim passes 24 of 24 on both, and
the two new checks pass on both netlists of each outline, for example on revision b::

  synth/test=core_reset pass passes from seed1, seed2, seed3, ones
  final/test=core_reset pass passes from seed1, seed2, seed3, ones
  synth/test=directed   pass passes from seed1, seed2, seed3, ones
  final/test=directed   pass passes from seed1, seed2, seed3, ones

Against base-10
===============

The flow is the same, but the layouts are not bit-identical to base-10's. The figures move
by a few picoseconds and about 20 um of wire:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, base-10
     - Base, this run
     - Revision b, base-10 second layout
     - Revision b, this run
   * - Setup slack, SS
     - +3.8 ps
     - +4.3 ps
     - +8.3 ps
     - +6.4 ps
   * - Setup slack, TT / FF
     - +209.8 / +286.0 ps
     - +208.9 / +285.8 ps
     - +211.7 / +290.6 ps
     - +212.9 / +291.2 ps
   * - Hold slack, FF
     - +4.1 ps
     - +4.0 ps
     - +3.8 ps
     - +3.7 ps
   * - Hold slack, SS / TT
     - +15.0 / +10.0 ps
     - +14.3 / +9.3 ps
     - +17.6 / +10.8 ps
     - +17.6 / +10.8 ps
   * - ``clk`` port skew, SS (limit 58.8 ps)
     - 57.7 ps
     - 57.7 ps
     - 23.8 ps
     - 23.8 ps
   * - Wire length
     - 503,079 um
     - 503,059 um
     - 503,872 um
     - 503,881 um
   * - Power
     - 79.94 mW
     - 79.94 mW
     - 80.02 mW
     - 80.02 mW

The worst setup path of each outline runs between the same registers as in base-10, from the
close queue's read pointer to the injection port's write data::

  setup/func/SS pass 0.004293 ns (at least 0), u_injection.u_port.g_lane[0].u_close_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[8]$_DFF_P_/D
  setup/func/SS pass 0.006407 ns (at least 0), u_injection.u_port.g_lane[0].u_close_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[6]$_DFF_P_/D
  port_skew/func/SS/clk pass 0.023774 ns (at most 0.0588), u_load_port.last_port$_DFF_P_/CLK at 0.286, mean 0.3098; 0 of 291 port registers over

The final layout pictures are byte for byte those of base-10 (``images/final_base10.png``
and ``images/final_b10b.png``), because the changes do not show at the picture's scale.

Not done
========

The sign-off command wrote this run's figures into ``runs/signoff.csv`` both times. We put
back base-10's figures, so the file and the README's tables still give run base-10, the
layouts that were released. ``make signoff-all`` was not run as one command, and the base's
part ran in the project's checkout rather than in a clean clone.
