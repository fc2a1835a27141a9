==============================
Top area and hold, release 1.2
==============================

.. sectnum::

Release 1.1's records showed where the top's area went: 78,198 placed cells
against a plan of 28,000 own cells, of which 9,964 were hold cells and about
10,500 were inverters behind the feeder's flops. They also showed hold at FF
of +0.16 ps in sign-off, a known 7.8 ps difference between the flow's
extraction and sign-off's, and tiles 4 and 5 clocked 62.2 and 49.1 ps after
the top's mean at SS. This record covers the work on those figures for
release 1.2. The inverters and the extraction difference are gone. The hold
cells and the late tiles are not mended, and the record gives their causes
as far as they were traced.

Synthesis
=========

The feeder's distribution slices 0 and 2, with their control copies, the
hub copy and the block tag, now store the complement (specification,
section 1.3). The tile lost its store bypass (section 5.2). The next table
compares the synthesized netlists by the sign-off size check.

=================================  ============  ============
Figure                             release 1.1   release 1.2
=================================  ============  ============
top cells                          53,271        44,492
top registers                      21,117        21,117
top inverters                      15,866        7,277
inverters behind a feeder flop     10,793        2,198
tile cells                         28,578        28,646
=================================  ============  ============

The top's figure moves by a few hundred cells with the tile's timing view,
which its synthesis reads: the feeder's change alone gave 44,805 against
release 1.1's tile view. The 2,048 inverters behind the skid entry stay,
because a stored beat and a beat from ``s_data`` meet at the head
multiplexer in opposite polarity. ``make equiv-feeder`` proves release
1.1's feeder and this release's equal register by register, 4,449 of the
10,810 registers paired in complement.

Extraction
==========

In release 1.1 the worst hold path at FF, ``u_row_stats.running_sum[59][30]``
to ``sum_collect_old[7][30]/D``, read +8.3 ps in the flow and +0.16 ps in
sign-off. Both SPEF files give its capture clock net ``clknet_0__029416_``
the same resistance (1,313 and 1,320 ohms) and nearly the same capacitance
(33.9 and 35.1 fF). The net runs 80.6 um on M7 beside two other long wires.
The layout tool's extractor cuts such a wire into resistors of under 50 ohms
and spreads its coupling along them. OpenROAD's extractor, which sign-off
runs, keeps the wire as one resistor of 1,008 ohms and puts all 16.0 fF of
its coupling on the far end. The Elmore delay to the leaf is then 24.0 ps
against 16.0 ps, and at FF the leaf switches 7.8 ps later. No option of the
layout tool's extractor gives sign-off's figure.

The stages now extract a DEF of the design with OpenROAD (commit 1d2285d).
On release 1.1's database the flow's figures then agree with sign-off's, as
the next table shows.

=========================================  ========  ========  ========
Figure, release 1.1 database               Before    After     Sign-off
=========================================  ========  ========  ========
path to ``sum_collect_old[7][30]/D``, FF   +8.34 ps  +0.18 ps  +0.16 ps
largest gap, 20 worst hold endpoints, FF   8.92 ps   0.21 ps
setup worst slack, SS                      +11.2 ps  +7.8 ps   +7.93 ps
largest gap, 20 worst setup endpoints, SS  6.20 ps   0.17 ps
=========================================  ========  ========  ========

The ECO's repair hook still times its own rounds on the layout tool's
extraction. The ECO therefore ends with up to two hold rounds on the
sign-off extraction (commit 4ab206f). On release 1.2's layout one round
took hold at FF from +2.5 to +8.7 ps with 3,030 cells, against the ECO's
unchanged margin of 8 ps.

Hold cells
==========

Each hold cell is counted once, under the first register, macro or port that
its chain reaches (``flow/top/hold_cells.tcl``, written by every top stage
from the clock tree on). The next table gives the final databases.

============================  ============  ============  ============
Endpoints                     release 1.1   1.2 RTL,      release 1.2
                                            1.1 flow      flow
============================  ============  ============  ============
score input registers (D)     3,451         5,953         6,767
scan inputs (SI)              3,381         4,797         2,872
distribution stages (D)       2,223         3,829         5,145
RAM inputs                    57            27            32
row statistics                430           786           982
relayout                      340           278           934
other                         82            156           265
total                         9,964         15,826        16,997
placed cells                  78,198        79,022        78,923
============================  ============  ============  ============

The feeder's 8,466 fewer cells are spent again on hold cells, so the placed
count does not fall. Three causes were found.

- Distribution stages. Each slice-to-slice path passed its word through an
  inverter, about 7 ps at FF. Without it the path has only the flop's clock
  to output and the wire, and a slice's gate can be clocked up to 43 ps
  after the gate of the slice that feeds it.
- Scan inputs. The chains were stitched by place before the tree existed,
  so about half of all hops joined flops on different leaves. Reordering
  each chain by clock leaf after the tree halved those hops (chain 0: 497
  to 249) and took the class from 4,797 to 2,872.
- Score inputs and the late tiles. The clock arrivals at the route stage
  differ from the clock tree stage's estimates (section 5), and the route
  stage's hold repair pads the score input registers for skew that the
  estimates did not show.

Clock tree against routing
==========================

At the clock tree stage the top looks balanced: the tiles within 30 ps of
the top's mean at SS, the port registers within 42.35 ps, about 6,300 hold
cells. After global routing and the route stage's repair, the same tree put
tile 4 about 60 ps late and several hundred port registers over the limit,
and the repair added about 7,500 hold cells. The route stage's database of
the trial with slice and tile taps (below), whose tree has the same upper
levels, was timed on placement estimates, on global routes and on its own
SPEF. The
leaf nets agree with their estimates to 0.1 ps on average. All of the
difference lies in the tree's 627 upper nets, and with their estimated
parasitics put back into the routed SPEF the routed tree gives the clock
tree stage's picture again.

The upper nets that moved by more than 5 ps carry a median 1.41 times their
estimated capacitance, because they detour round tiles 4 and 5. The main one
is ``clknet_2_0_0_core_clk``, which serves 3,822 registers in tiles 3, 4
and 7. It routes 294 um against a bounding box of 226 um, 38 um of it on
M2 to M5, and its resistance rises from 3,167 to 5,402 ohms. A trunk cannot
cross a tile from east to west, because the tiles block M2 to M6 and M8
carries the power mesh. The clock wire layer of the estimate
(``CTS_WIRE_LAYER``) changes nothing, because the tree builder prices trunks
on M6 and M7 in any case.

The score input registers of tiles 4 and 5 sit below that net. Their offset
from the mean at FF went from about -1 ps at the clock tree stage to
+14 ps on the global routes and +21 ps routed, which added 1,667 hold cells.
Those of tiles 2 and 3 were late only on the global routes (+12 ps, +5 ps
routed), so 939 of their cells were sized for skew that the routed wires
do not have.

Two attempts at the trunks failed. Moving every clock buffer whose loads
lie across a tile into a channel routed release 1.1's late trunk at
151 um against 264 um, but made other trunks disagree with their estimates
by up to 66 ps, and the route stage ended with 13,041 hold cells. Moving
each slice's clock gates onto a net no later than the feeding slice's left
429 of 913 gates with no such net within 40 um and did not lower the
distribution class. Neither is in the flow.

A planned trunk would keep the tree's spine, which routes to its estimate,
and put the branch points of the upper levels at the crossings of the
channel between the tile rows with the vertical channels (x of about 229 and
274 um) and at the west edge of tiles 4 and 5, running east to west on M6
only inside channels and north to south on M7 over the tiles. Putting the
estimated parasitics back on the 243 upper nets that routed more than 15%
longer or more resistive gives no port register over the limit and tile 4
at +8 ps at SS. That figure comes from swapping parasitics in the SPEF, not
from a layout.

Timing the global routes with the extraction rules instead of the layer
table brings the clock arrivals there within 7.6 ps of the routed ones at
SS, against 17.2 ps, and would keep the route stage's repair from padding
for skew that routing removes. The route stage now does so for the top
(commit 7e51b8f), and aims 10 ps above the period (commit 027d3d6), because
its report on the sign-off extraction ended at -1.7 ps of setup while the
repair's own extraction showed none. The next table compares the two
flows on the same netlist, each from its clock tree stage to its final
stage.

=====================================  ============  ============
Figure                                 4ab206f       027d3d6
=====================================  ============  ============
hold cells, clock tree stage           6,251         6,251
hold cells, route stage                13,787        12,200
hold cells, final                      16,997        15,847
score inputs, final                    6,767         6,350
distribution stages, final             5,145         4,869
scan inputs, final                     2,872         2,643
placed cells                           78,923        77,693
route stage setup, flow                -1.7 ps       +20.0 ps
tile 4 from the mean at SS, final      +75.2 ps      +65.0 ps
setup at SS, sign-off                  -0.8 ps       +5.1 ps
hold at FF, sign-off                   +8.7 ps       +8.3 ps
=====================================  ============  ============

On the layout of commit 027d3d6 the scan shift simulation passed 17 of 17
chains, flat timing gave +5.6 ps at SS and +5.1 ps at FF, and the
equivalence proof of the final netlist against the RTL passed. The hold
cells fell by 1,150 and the worst tile by 10 ps, which is far from
the aims of 5,000 cells and 30 ps. Both come from the trunk detours, which
neither change touches.

Sign-off
========

Both levels were built to GDS from commit 4ab206f in one build folder and
judged by the sign-off command without the release bars, with
``--record``, so ``runs/signoff.csv`` holds their figures. The tile's run
ended with SIGNOFF PASS (27 checks). The top's run ended with SIGNOFF FAIL (27 passed, slack and levels
failed). Its results are given below.

=================  ===========================================================
Check              Result on the top
=================  ===========================================================
slack              35 of 36 items: setup -0.8 ps at SS, one endpoint
                   (``s_data[1271]`` into ``u_feeder.skid_data[1271]``, slow
                   through its hold cells); hold +8.7 ps at FF
bench, gatesim     15 of 15 and 22 of 22, the RAM clock check in every run
mutants            29 of 30 and 18 of 20 caught; release 1.1's survivor 22
                   (``u_buf_0_0.clock_en`` stuck at 1) is caught by
                   ``test=idle``
ir                 VDD 1.40%, VSS 0.96% (limit 1.7%)
clocks             16 of 16; port registers at most 34.9 ps from the mean
drc                3 of 3 on 562 of the die's 2,809 windows, 0 violations
levels             failed: the tile's own run had emptied its report folder
                   when the top's run began; a run of levels alone then
                   passed (``build/signoff/smx_tile/report.json`` says PASS)
others             all passed: lock, size, structure, design, placement,
                   crossings, coverage, equiv, grid, parasitics,
                   electrical, corners, rtl, lvs, macros, power, routing,
                   exceptions, constrained, sdc, goals
=================  ===========================================================

The survivors are mutant 9 (a canonicalization bit of tile 4), 108 (the
wake term of tile 5's gate stuck at 1, which only keeps the tile clocked)
and 112 (a reset of the row sum's valid in tile 5). The class of survivor
22, a gate enable stuck open, is caught by the RAM clock check in this
release's draw. The project's own target scripts passed on the same
databases: scan shift through 4 of 4 and 17 of 17 chains, the reset
X-check, flat timing (+1.7 ps at SS and +5.1 ps at FF, inside the tiles),
the floorplan checks, the Vt mix (SLVT 20.5% and 5.1%), the gating share
(99.60% and 99.27%), and power at three loads (top idle/full 0.055 and
decode/full 0.262 on standard cells).

Not checked
===========

- The trunk plan of section 5 was not built. Its effect is estimated from
  parasitics swapped in a SPEF, which keeps the neighbours' routed coupling.
- The growth of the score input class for tiles 0 and 1 was not traced.
- The extraction rules at global routing were judged on clock arrivals, not
  on the data paths that the route stage's repair also sizes.
