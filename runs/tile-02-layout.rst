============================================
Tile floorplan, placement, clock tree, route
============================================

.. sectnum::

The tile was laid out from the synthesis of record tile-01 (28,578 cells,
3,237 flops, 3,661 um2) through detailed routing. Every figure below is at
the SS corner with 5% early and late derates on cells and wires, 25 ps of
setup and 8 ps of hold uncertainty.

Outline
=======

The core is sized from the synthesized area with room for growth, at a
width to height ratio of 0.7, since the cluster of tile and RAM column is
about as tall as two stacked RAMs (93.6 um). The table below derives it.

=========================  ============  ==================================
Item                       Value         Derivation
=========================  ============  ==================================
cell area                  3,660.9 um2   synthesis
target core area           6,460.4 um2   3,660.9 x 1.2 / 0.68
core width                 67.284 um     sqrt(6,460.4 x 0.7), whole sites
core height                96.120 um     6,460.4 / width, whole row pairs
core margin                1.08 um       four rows on every side
die                        69.444 x      core and margins
                           98.280 um
utilization at start       56.6 %        before scan, taps and repair
=========================  ============  ==================================

Pins
====

The east edge carries the write and read words (542 pins), with wr_data[i]
and rd_data[i] side by side in bit order, alternating on M4 and M6, and the
valid, beat and row-tag pins of both ports in the middle. The south edge
carries the statistics ports (mx, bm, sm) and rst_n, scan_en and scan
chains 0 and 1 west of the clock, and chains 2 and 3 and the byte port (p)
east of it, alternating on M5 and M3. clk is on M5 at the middle of the
south edge. scan_out[0] stands next to scan_in[1], and scan_out[2] next to
scan_in[3], because the top joins those pairs.

Power grid
==========

Rails on M1 and M2 follow the rows. Vertical M5 straps (0.12 um, 5.4 um
pitch) tie them to horizontal M6 straps (0.288 um, 5.4 um pitch), which are
the tile's supply pins. The top reaches them with its vertical M7 straps.
The grid ends on M6, the tile's top supply layer.

Results by stage
================

The table below gives the figures that each stage reports. Placement times
ideal clocks at SS. The clock tree and route stages time the built tree at
SS and FF together and repair hold at both, and the route stage times
extracted wires. Hold takes 2,413 buffers by the end of routing: 574 drive
a scan input, 602 a data input (mostly the input registers of the write and
read words) and the rest lengthen those chains.

==========  ========  =======  ========  =======  ========  ===========  ======  =======
Stage       Setup     Setup    Hold      Cells    Area      Utilization  SLVT    Runtime
            worst     TNS      worst              (um2)                  share
==========  ========  =======  ========  =======  ========  ===========  ======  =======
synthesis   +0 (est)  n/a      n/a       28,578   3,661     n/a          23.3%   103 s
floorplan   n/a       n/a      n/a       28,578   3,928     61%          23.3%   1 s
place       +19.5 ps  0        +2.8 ps   29,952   4,047     63%          25.8%   18 s
cts         +11.8 ps  0        +6.0 ps   33,339   4,394     68%          22.0%   19 s
route       +8.0 ps   0        +5.5 ps   33,593   4,418     68%          20.9%   26 s
final       +8.0 ps   0        +5.5 ps   33,593   4,418     68%          20.9%   5 s
==========  ========  =======  ========  =======  ========  ===========  ======  =======

The detailed router reports no violations. The four scan
chains hold 809, 809, 809 and 810 flops and are traced from each scan_in to
its scan_out after every stage from placement on.

The worst routed paths, on extracted wires, are listed in
build/smx_tile/route/paths.rpt and discussed in record tile-03.

Threshold swaps after the tree
==============================

The first clock tree run, at SS alone, repaired 119 endpoints that missed by up to 12 ps
with 9,315 threshold swaps, which raised the SLVT share from 25.8% to 34.2%,
just under the specification's 35%. Routing repair would have had no room
left. Setup repair after the tree now sizes and buffers only
(-skip_vt_swap), and hold buffers are kept off SLVT. The table below gives
the tree stage before and after.

======================  ================  ================
Figure                  Threshold swaps   Sizing only
======================  ================  ================
setup worst slack       +16.6 ps          +21.2 ps
hold worst slack        +11.3 ps          +11.8 ps
cell area               4,177 um2         4,366 um2
utilization             65%               68%
SLVT share              34.2%             23.0%
======================  ================  ================

Clock tree
==========

The tree has 88 buffers in six levels from BUFx12 at the root, with the
tree's wires taken at M5's resistance. Insertion delay is 186 to 234 ps
(skew 47 ps) against the plan's 150 ps. The timing views of the abstract
carry this latency, so the top balances its registers against it.

Equivalence
===========

The synthesized netlist and the routed netlist of the final stage were
both proved equal to the RTL, the routed one with scan_en held at 0 and the
scan outputs taken off both sides (31 s and 27 s). A copy of the
synthesized netlist with one AND2 changed to an OR2 was rejected, with a
difference on p_data[24].

Not checked
===========

The IR drop of the grid, the sign-off timing run, DRC and LVS of the GDS
were not run in this record. The slacks above are the flow's own. The insertion delay misses the planned
150 ps by up to 84 ps.
