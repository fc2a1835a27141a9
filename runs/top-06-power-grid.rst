===================================
Top power grid and placement rework
===================================

.. sectnum::

The top's whole sign-off run of record top-05 found a static drop of 3.35%
on VDD and 1.75% on VSS against the top's share of 1.7%, and CI then
stopped at the stage gate, because the rebuilt top's placement ended at
-8.4 ps. The grid was made denser below and at the bump mesh, and the
placement packs the hub closer. The rebuilt top of this record routes with
no router marker, passes every stage gate and ends at +6.6 ps of setup and
+5.3 ps of hold.

Static drop
===========

The sign-off run's voltages put the worst points in three places:

- the first placed row above RAM u_buf_5_1, beside the inner corner of the
  notch (3.35%). The core's M5 straps above the RAM started at y = 262.15 um,
  above that row's VDD rail at y = 261.63 um, because the RAM grid's halo
  ended 0.03 um below the rail and left no room for a via. The rail was fed
  from x = 233 um, about 27 um away;
- row ends in the 10 um channels between a tile and its RAM column, such as
  x = 359.9 um, y = 71.0 um (2.12%). With M5 at a 5.4 um pitch the channel
  held one strap pair, and the row end lay 5.3 um of 18 nm rail from it;
- the east RAM column (x = 487 to 521 um, up to 1.87%), east of the last VDD
  bump column at x = 475 um, where the current crosses the mesh on M8.

Trial analysis
--------------

Each change was judged before the rebuild by the layout tool's static
analysis, run on the sign-off run's own layout and instance powers with the
bumps as the only sources. On that layout it matched the sign-off voltages
to within 6% at the median instance (ratio 0.94) and read the worst row
higher (4.24% against 3.35%). The table gives the worst VDD drop as each
change was added.

==================================================  ==========  ==========
Grid                                                VDD worst   RAM worst
==================================================  ==========  ==========
record top-05 grid                                  4.24%       1.96%
M5 at 2.7 um, RAM grid halo only on its pin side    1.96%       1.96%
M8 and M9 straps 2.0 um wide                        1.65%       1.65%
M8 at a 5 um pitch, 1.5 um wide, RAM M5 at 2.7 um   1.21%       1.21%
as committed: M8 1.4 um at 5 um, M9 1.8 um          1.29%       1.29%
==================================================  ==========  ==========

VSS reached 0.93% with the committed grid. M8 and M9 stay at 1.4 um and
1.8 um, under the 2.0 um maximum width and the 1.805 um width above which
the LEF asks for two cuts. A first build spaced M8 at 0.6 um, because the
pitch of 5 was halved in integer arithmetic, and the router marked 103
spacing faults between the rails. The grid script now halves in floating
point.

Placement and repair
====================

CI's rebuild of record top-05 stopped at the gate after placement
(-8.4 ps). The path runs through the row statistics' decay multiply
(20 gates, 708 ps of logic). The repair's price of area against period was
raised for the top and its repair behind the tree and on global routes
runs at high effort. The denser grid then moved the placement, and the
same paths missed by 40 ps on wire: the registers of the difference and
argument units lay 117 um apart. The placement density decides this more
than the repair does. Three densities were run to the end of routing:

=====================  ==========  ==========  ==========  ==========
Figure                 0.60        0.70        0.75        0.80
=====================  ==========  ==========  ==========  ==========
placement setup        -40.6 ps    +27.0 ps    +49.7 ps    +57.0 ps
clock tree setup       n/a         +2.4 ps     +11.2 ps    +6.6 ps
routed setup           n/a         +1.6 ps     +6.6 ps     +0.5 ps
routed hold            n/a         +5.4 ps     +5.3 ps     +5.2 ps
router markers         n/a         0           0           99
=====================  ==========  ==========  ==========  ==========

At 0.80 the markers lay at the pins of RAM column 2 (x = 360 um), where
the hold buffers of the RAM inputs crowd the channel. The flow takes 0.75.

Results
=======

The table compares the top of record top-05 with this one. Both are
timed by the flow on extracted wires at SS and FF.

===========================  =============  =============
Figure                       top-05         top-06
===========================  =============  =============
setup WNS                    +0.8 ps        +6.6 ps
hold WNS                     +8.3 ps        +5.3 ps
cells                        95,130         90,780
hold buffers                 about 23,000   21,965
SLVT share                   5.9%           4.6%
router markers               0              0
global route edges over      n/a            3,105 (all
adjusted capacity                           with free tracks)
===========================  =============  =============

The floorplan check, the scan shift through all 17 chains and the stage
gates pass on this top.

Sign-off run
============

The top of this record went through a whole run of the sign-off command
(``signoff run signoff/smx_top.toml -j 8 --record``, 2 h 40 min, most of it
in drc), beside the tile's passing run of record tile-05. The static drop
and the port budgets, slack and power lines read::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row smx_top:ir: remove the row
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.045932 ns (at most 0.04235), u_feeder.head_data[467]$_DFFE_PP_/CLK at 0.5413, mean 0.4954; 7 of 4753 port registers over
  PASS  drc          3 of 3 items passed
  FAIL  levels       0 of 1 items passed
        fail smx_tile: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row smx_top:record: remove the row
  SIGNOFF FAIL smx_top (not signed off): 26 passed; failed: ir, clocks, levels, record

The drop itself passed (VDD 1.13%, VSS 0.87%, at 225 bump points a rail),
and the run wrote the top's figures to ``runs/signoff.csv`` (setup
+13.1 ps, hold +3.0 ps, 153.5 mW on the workload). The ir and record items
failed only because their pending rows had to go, which they now have.

The tile's GDS had been written again when the tile was rebuilt for this
run. Its layout is the same, but the file carries new time stamps, so the
tile's run of record tile-05 no longer matched it and levels failed. The
tile's sign-off run was made again on that file (see below).

Seven port registers of the feeder miss the port skew limit (5% of the
period) by up to 3.6 ps: their clock arrives up to 45.9 ps after the mean of
the 4,753 port registers (u_feeder.head_data[467] at 541.3 ps against
495.4 ps). The flow's clock tree stage bounds the skew of the whole tree,
not that of the port registers against their own mean. This stands open in
``signoff/pending``.

The tile's run on the rewritten GDS gave the same figures as record
tile-05, and the top's levels check, run alone, then passed::

  SIGNOFF PASS smx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  levels       1 of 1 items passed, 34 s

The clocks item stands open, so the top is not signed off. No whole run of
the top has been made since its pending rows changed.
