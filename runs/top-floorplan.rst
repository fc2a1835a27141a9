=================================
Top floorplan and first placement
=================================

.. sectnum::

The top was floorplanned, gridded, scan-stitched and placed from the first
synthesis of the RTL (50,260 cells, 19,540 registers). No tile abstract
existed yet, so the tiles stood in as a 69.98 x 99.36 um outline with the
tile pin plan and a Liberty view of fixed boundary timing (clock to output
250 ps, setup -80 ps, hold 140 ps). Every figure below that involves a tile
path is therefore an estimate.

Outline
=======

The outline follows from the clusters. A cluster is a tile, an 11.8 um
channel and a column of two RAMs that is as tall as the tile, and the south
arm stacks two rows of clusters above the south strip and the horizontal
channel. The table below derives the side of the square box.

=================================  ==========  ====================================
Item                               Size (um)   Derivation
=================================  ==========  ====================================
tile                               69.98       placeholder abstract, width
tile                               99.36       placeholder abstract, height
RAM column                         33.25       fakeram7_64x256 width
RAM column gap                     5.76        tile height less two RAM heights
cluster width                      115.03      69.98 + 11.8 + 33.25
core margin                        2.16        eight rows
south arm height                   262.68      2.16 + 12 + 38 + 2 x 99.36 + 11.8
box side                           527.04      twice the arm, rounded up to 4.32
notch                              263.52      half the side
hub width                          142.2       west end to the west column less 11.8
=================================  ==========  ====================================

The channel setting is 11.8 um rather than 12 um, because placing a macro on
the routing tracks moved the west NW cluster's tile by 0.06 um and opened a
12.06 um channel in the first attempt. The widest channel is now 11.89 um.

The table below shows how the placed design fills each quarter. The top's
own cells take 11,700 um2, against 6,500 um2 in the plan, because synthesis
gave 50,000 cells where the plan counted 28,000. The box cannot shrink in
this arrangement, since the arm's height fixes the side, so the north-west
quarter stays almost empty.

============  ===========  ===========  ==========  ==========  ===========
Quarter       Area (um2)   Macros       Rows        Top cells   Utilization
============  ===========  ===========  ==========  ==========  ===========
south-west    69,443       18,692       48,407      6,052       12.5%
south-east    69,443       41,703       23,495      3,864       16.4%
north-west    69,443       20,132       46,406      1,766       3.8%
============  ===========  ===========  ==========  ==========  ===========

Within the south arm, the strip holds 570 um2 of cells, the horizontal channel
3,470 um2 and the hub 2,960 um2.

Row gap congestion
==================

A global route of the first placement, with a 0.3 capacity adjustment on M2
to M7, overflowed by 18,123 tracks, and 13,114 of them lay in the 12 um gaps
between the two rows of clusters::

   [INFO GRT-9010] 12326 gcell edges exceed the adjusted capacity by 18123 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (290.7, 163.0) (293.0, 165.3) um: 136% of what detailed routing can fill; 0.5% of the die is above 100%.

Of the 3,657 nets on the congested edges in those gaps, 2,959 were short
nets of cells that the global placer had put into the gaps. The upper tiles'
pins and the broadcast of new maxima to tiles 1, 3 and 5 need the gaps, and
the placed logic left no room for them. Soft placement blockages now cover
the gap between the cluster rows and the gap under the north-west clusters,
so that only repair buffers can enter them.

The table below compares the two placements. Slack after global routing is
the placer's estimate on the global routes, before any repair at that stage.

======================================  ==========  ===============
Figure                                  No blocks   Soft blockages
======================================  ==========  ===============
placed WNS at SS (ps)                   +22.0       +25.5
placed TNS at SS (ps)                   0           0
hold WNS before the tree (ps)           -80.1       -80.4
cells after repair                      60,727      61,395
global route overflow (tracks)          18,123      5,627
share of die above 100%                 0.5%        0.2%
WNS on global routes (ps)               -158.3      -55.4
TNS on global routes (ps)               -2,717.9    -163.2
======================================  ==========  ===============

The remaining overflow sits at the mouths of the RAM column gaps (126% at
238.3, 104.9 um) and in the row gap, where the unbuilt clock nets still run
as single trees.

Worst paths
===========

Every endpoint met after placement. On the global routes, the worst paths
were these:

- -55 ps, ``u_feeder.g_tile_stage[0].half_q[2]`` through an AO32 select to
  ``u_tile_0/wr_rows[6]``. One register drives the half select of every
  tile's block tag, and the last wire into the tile took 425 ps.
- -29 ps, ``u_row_stats.sum_tile[0]`` to ``u_row_stats.product_scale[31]``,
  a tile select in front of the multiplier of the sum pass.
- -10 ps, ``u_row_stats.max_tile[1]`` to ``u_row_stats.compare_old[19]``.
- -10 ps, ``u_row_stats.u_power.fixed_fraction[13]`` to
  ``u_row_stats.u_power.frac[15]``.
- -6 ps, ``u_tile_1`` to ``u_relayout.g_tile[1].bytes_q[0][0]``, which rests
  on the placeholder's clock to output.

Scan and checks
===============

The 17 chains were stitched after global placement: 16 bands of 1,206 or
1,207 core flops, each leading into its tile's chain pair, and 236 ring_clk
flops in chain 16, which ends on ``u_config_cdc.held_rows[41]``.
``make check-floorplan-top`` passed every item on the placed design, and
``make test-check-floorplan`` showed the bad case rejected.

Not checked
===========

The clock tree, routing and extraction were not run, so hold and the RAM
clock timing are open. Static IR drop was not computed; only grid
connectivity passed (check_power_grid on VDD and VSS, 75 bumps each). Tile
paths rest on the placeholder abstract, and the real one will move them.
