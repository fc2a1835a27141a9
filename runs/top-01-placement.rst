====================================
Top placement with the routed tile
====================================

.. sectnum::

The top was synthesized and placed again from the current RTL, with the
routed tile's abstract (build/smx_tile/abstract/) in place of the
placeholder views of record top-floorplan. The tile is now 69.444 x 98.28 um,
so the box shrinks from 527.04 to 522.72 um and every cluster moves by a few
microns. The tile's timing views carry its clock insertion delay (about
200 ps at SS and 122 ps at FF at the top's pin slew) as
max_clock_tree_path, which the clock tree stage balances against.

Cause
=====

The first placement with the real views missed setup by 46.4 ps::

   setup       worst slack max -46.4
   setup       tns max -866.7

Five register groups failed, all in ``u_row_stats``: the first stage of
the log2e multiply of the maximum pass (``u_argument.product_high``, 23
logic levels, 752.8 ps of cell delay), both half products of the sum pass
multiply (``u_decay.half_high`` and ``half_low``), the exp2 fraction
(``u_power.frac``) and the subtract (``u_difference.sum_value``). Wire
delay on these paths was 21 to 41 ps, so the loss was in the logic.

In the clock tree stage of the same run, repair started from -375 ps at the
test enable of a ring_clk clock gate (``scan_en`` to ``clockgate$_3100/SE``).
The flow's constraints timed ``scan_en`` at one core period, so that it
gets a buffer tree and hold repair. Its tree has 29 levels and reaches
about 21,000 scan enables across the die, so it cannot settle within
847 ps, and the repair, which goes by the worst end, spent itself there.

Fix
===

In the flow mode of constraints/smx_top.sdc, ``scan_en`` is bounded by
``set_max_delay 5000`` from its port, the shift mode's budget, with its hold
check kept. The sign-off modes are unchanged (``scan_en`` is held by case
analysis in both). Synthesis and placement were then run again.

Results
=======

The table below compares the two placements. Both are at SS with ideal
clocks.

================================  ==================  ==================
Figure                            scan_en at 847 ps   scan_en at 5 ns
================================  ==================  ==================
synthesized cells                 53,340              53,095
registers                         21,046              21,046
placed WNS                        -46.4 ps            +31.4 ps
placed TNS                        -866.7 ps           0
hold WNS (ideal clocks)           +26.0 ps            +34.9 ps
cells after repair                67,476              67,383
SLVT share                        11.3%               4.4%
place stage runtime               183 s               77 s
================================  ==================  ==================

The worst placed paths are still the row statistics units named above,
now with +31.4 ps (``u_difference.y[14]`` to
``u_argument.product_high[25]``) to +38.0 ps (``product_old[28]`` to
``u_decay.half_high[30]``). They are the same arithmetic modules that close
with +8 ps inside the tile, and they hold the least margin at the top.

Setup margin
============

After the power grid gained its macro halo (record top-03) the placement
met with +29.9 ps, but its clock tree stage ended at -53.7 ps on the same
row statistics paths, where the tree put the capturing registers up to
31 ps earlier than the launching ones. Placement repair now aims at a
50 ps margin (PLACE_SETUP_MARGIN). It stops short of it, at -2.2 ps
(TNS -7.3 ps, 67,392 cells), and the clock tree stage that follows meets
with +2.4 ps. Each figure comes from one run, and the clock tree differed
between them as well, so the margin's share in the gain is not shown.

Scan
====

The 17 chains hold 1,300 or 1,301 core flops in chains 0 to 15 and 236
ring_clk flops in chain 16, 21,046 in all.

Not checked
===========

Only the flow's own timing was run. The floorplan check
(``make check-floorplan-top``) was not repeated on this placement.
