===========
Release 1.2
===========

.. sectnum::

Release 1.2 stores alternate feeder stages inverted, removes the tile's
unused store bypass, checks the score buffers' clock gates in every bench
run and sizes the top's hold cells once on the routed layout (records
top-09-area-and-hold and top-10-hold-sizing). Release 1.2 is commit
``278167e``. Both levels ended with SIGNOFF PASS with the release bars in
its release run, every own target script passed, and the views read back
with VIEWS PASS. An earlier release run of commit ``d09bece`` failed the
top's record check on a power figure that had been recorded wrongly
(section 4).

Run
===

A clean clone of commit ``278167e`` stood beside the lock folder, with an
empty build folder on a new machine. One make built both levels to GDS and
ran both sign-off runs, the own target scripts and the views::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

It ran from 17:34 to 19:04 and ended with exit status 0. The tile's
sign-off run went beside the top's layout stages. Every layout stage runs
on 8 threads and repeats exactly at that count. The files of the run have
the same hashes as those of the run of commit ``d09bece``, which was built
on another machine from commit ``53d3fad``. Its layouts, and every figure
of sections 5 and 6, are therefore those of that run. The files:

========================  ==================
File                      sha256, first 16
========================  ==================
``smx_tile.def``          7b07b5e367c43396
``smx_tile.gds``          8cc317f685231b5a
``smx_tile.lef``          f16bf452fd86863f
``smx_top.def``           8eb143a2df9b4447
``smx_top.gds``           5265eee07cf8ab9c
``smx_top.odb`` (final)   fffb8ea7fe0839c8
========================  ==================

Verdicts
========

Both runs used the sign-off command's version 1.6d with the release bars.
The tile passed 28 checks, with 6 not applicable, in 11 minutes::

  PASS  placement    4 of 4 items passed, 11 s
  PASS  slack        30 of 30 items passed, 80 s
  PASS  routing      6 of 6 items passed, 259 s
  PASS  bench        14 of 14 items passed, 558 s
  PASS  mutants      2 of 2 items passed, 651 s
  PASS  record       15 of 15 items passed, 0 s
  figures: ... cell_area_um2=4405.2 wire_length_um=1.1518e+05 power_mw=15.658
           period_ns=0.847 setup_slack_ns=0.020798 hold_slack_ns=0.005104
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top passed 30 checks, with 4 not applicable, in 63 minutes::

  PASS  slack        36 of 36 items passed, 437 s
  PASS  power        4 of 4 items passed, 629 s
  PASS  ir           2 of 2 items passed, 1174 s
  PASS  routing      6 of 6 items passed, 2428 s
  PASS  clocks       16 of 16 items passed, 2624 s
  PASS  mutants      2 of 2 items passed, 2914 s
  PASS  drc          3 of 3 items passed, 3756 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: synth_cells=44492 cell_area_um2=12516 wire_length_um=1.6317e+06
           power_mw=261.94 period_ns=0.847 setup_slack_ns=0.023596
           hold_slack_ns=0.008035
  SIGNOFF PASS smx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other passed checks of the top are lock, size, structure, design,
placement, crossings, grid, coverage, equiv, bench, parasitics, macros,
electrical, corners, gatesim, rtl, lvs, exceptions, constrained and sdc.
The clone stood beside the lock folder, so the lock check compared the
limits with the locked copies.

Own targets
===========

``make signoff`` ran the project's own target scripts on the same
databases, and every one passed. Their summary lines::

  FLOORPLAN PASS
  scan_shift tile: 1684 cycles at 100 MHz, PASS
  power_loads tile: PASS
  PASS  channels               widest 11.93 um (u_tile_5 to u_tile_7), limit 12.0
  FLOORPLAN PASS
  scan_shift top: 5914 cycles at 100 MHz, PASS
  FLAT TIMING PASS
  power_loads top: PASS
  VIEWS PASS
  XCHECK PASS
  smx_tile         3237     3224   99.60%     484   >= 92%  pass
  smx_top         21117    20963   99.27%    3128   >= 92%  pass
  smx_tile        33959     6951  20.47%    15848  46.67%    11160  32.86%  <= 35%  pass
  smx_top         68236     3962   5.81%    29274  42.90%    35000  51.29%  <= 35%  pass

The scan shift simulation ran 4 of 4 chains of the tile and 17 of 17 of the
top, each through its inverted stages. Flat timing read setup +20.4 ps at
SS and hold +5.1 ps at FF, both inside the tiles.

Record file
===========

``runs/signoff.csv`` holds the figures of separate ``--record`` runs on
these layouts. The top's first recorded power figure was wrong. It was
recorded with ``--only placement,slack,power --record`` before the tile's
sign-off run had written its report, and the power check counts a tile's
power only from that report, so the run gave the tiles no power and
recorded 136.67 mW. The release run of commit ``d09bece`` then measured
261.94 mW with the tile's report present, and its record check failed::

  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 261.94, recorded as 136.67 (within 2.73)
  SIGNOFF FAIL smx_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other check of that run passed, as did every own target script. A
run of the power check alone with ``--record`` on the same databases, with
the tile's report in place, measured 261.94 mW ("each smx_tile counts with
the 15.66 mW of its own run") and wrote it to the record file (commit
``c0d1d82``). A run of the power check alone on release 1.1's layout,
rebuilt byte for byte from commit ``3358249``, also gave 136.7 mW without a
tile report. The top's power figure of commit ``4ab206f`` (138.46 mW) came
from a run in which the tile's own run was rewriting its report, and is
wrong in the same way.

Against release 1.1
===================

The next table compares release 1.1's layouts, rebuilt from commit
``3358249`` with the same DEF hashes as its release record, with those of release 1.2.
Cells are counted by ``scripts/cell_classes.py`` on the final DEFs, tap,
filler and decap cells aside, and the tile's count is multiplied by eight
for all levels.

==========================  =======  =======  =======  =======  ========  ========
Class                       Tile     Tile     Top      Top      All       All
                            1.1      1.2      1.1      1.2      1.1       1.2
==========================  =======  =======  =======  =======  ========  ========
logic                       21,583   21,788   21,268   22,426   193,932   196,730
inverters                   5,856    6,087    21,496   14,124   68,344    62,820
flops                       3,237    3,237    21,117   21,117   47,013    47,013
clock gates                 484      484      3,128    3,128    7,000     7,000
clock buffers               88       106      1,225    1,027    1,929     1,875
hold cells                  2,209    2,257    9,964    6,414    27,636    24,470
total                       33,457   33,959   78,198   68,236   345,854   339,908
cell area, um2              4,374.4  4,405.2  13,009.4 12,516.2 48,004.3  47,758.1
==========================  =======  =======  =======  =======  ========  ========

The top's synthesized cells by the sign-off size check went from 53,271 to
44,492 and the tile's from 28,578 to 28,646. The top's hold cells by
endpoint class:

============================  ============  ============
Endpoints                     release 1.1   release 1.2
============================  ============  ============
score input registers (D)     3,451         3,477
scan inputs (SI)              3,381         902
distribution stages (D)       2,223         1,558
RAM inputs                    57            2
row statistics                430           285
relayout                      340           130
other                         82            60
total                         9,964         6,414
============================  ============  ============

Timing, clocks and power, from the sign-off reports unless the row says
otherwise:

==============================================  ==============  ==============
Figure                                          release 1.1     release 1.2
==============================================  ==============  ==============
setup at SS, tile                               +13.5 ps        +20.8 ps
hold at FF, tile                                +4.7 ps         +5.1 ps
setup at SS, top                                +7.9 ps         +23.6 ps
hold at FF, top                                 +0.16 ps        +8.0 ps
flat setup at SS and hold at FF                 +6.5, +5.1 ps   +20.4, +5.1 ps
port registers from the mean, top, SS/TT/FF     29.2/25.6/26.5  33.4/30.6/29.8
port registers from the mean, tile, SS          10.7 ps         9.1 ps
minimum period at the tile clock pin, SS        +5.7 ps         +19.6 ps
static IR drop, top VDD and VSS                 1.08%, 1.17%    1.43%, 1.18%
static IR drop, tile                            0.33%           0.29%
mutants, top, all and control                   90%, 90%        96.7%, 90%
mutants, tile, all and control                  90%, 100%       90%, 100%
idle/full, top standard cells                   0.054           0.055
decode/full, top standard cells                 0.260           0.258
idle/full and decode/full with the RAMs         0.052, 0.242    0.054, 0.240
top cells at full, idle, decode (mW)            67.5, 7.0, 32.5 66.4, 7.4, 32.0
SLVT share, top                                 3.9%            5.8%
gating share, tile and top                      99.6%, 99.3%    99.6%, 99.3%
==============================================  ==============  ==============

The tiles' clock pins from the top's mean at SS, from the final stage's
clock report of each build (pin plus view latency):

========  ============  ============
Tile      release 1.1   release 1.2
========  ============  ============
0         +42.1 ps      +20.7 ps
1         +32.8 ps      +13.6 ps
2         +13.7 ps      +19.8 ps
3         +0.5 ps       +34.2 ps
4         +78.5 ps      +65.2 ps
5         +65.3 ps      -19.5 ps
6         +15.5 ps      +31.5 ps
7         +20.8 ps      +11.9 ps
========  ============  ============

Release 1.1's record gave tiles 4 and 5 at +62.2 and +49.1 ps against
another mean. Both releases miss the plan's 30 ps.

Figures that got worse
======================

Four figures are worse than in release 1.1, each within its limit. The
SLVT cells and the clock power were traced on both releases' databases
with ``make vt-cones-top`` and ``make clock-power-top`` (release 1.1's
from its rebuild, with the same scripts).

Port registers at the top: 33.4 ps at SS against 29.2 ps, within the
limit of 42.35 ps. The worst register is ``u_relayout.a_data[44]``,
clocked late at 485.9 ps against a mean of 452.5 ps. The ECO's port clock
moves set the score input registers early of the mean, which lowers the
mean.

SLVT share at the top: 3,962 SLVT cells (5.8%) against 3,065 (3.9%). Each
SLVT cell was followed through its fan-out to the registers, gates, RAMs,
tiles and ports that it reaches, and counted under the modules found
there. The next table gives the counts at three stages.

==========================  ========  ========  ========  ========  ========  ========
Cone reaches                Place     Place     Tree      Tree      Final     Final
                            1.1       1.2       1.1       1.2       1.1       1.2
==========================  ========  ========  ========  ========  ========  ========
row statistics only         2,692     2,767     835       1,943     864       2,086
feeder only                 41        1,670     61        58        88        56
output ports only           290       1,090     348       423       348       423
tiles and score buffers     510       832       690       402       1,231     879
other and mixed             608       702       497       479       534       518
total                       4,141     7,061     2,431     3,305     3,065     3,962
==========================  ========  ========  ========  ========  ========  ========

The feeder's extra SLVT cells at placement are gone after the clock tree
stage. The difference that stays lies in the row statistics' own paths,
and it arises in the clock tree stage's setup repair, which sizes all
cells together. In release 1.2 that repair started from 160 failing ends
against 11, with a worst slack of -1,264 ps against -107 ps. A replay of
the stage up to the chain reorder gave the 160 ends as 9 scan outputs,
108 clock gate enables and 43 others. The worst is
``u_feeder.skid_data[444]`` into ``scan_out[3]``: the reorder by clock leaf
left that chain's last flop far from its port, with 127.8 fF on its QN
output. The repair resized 35,726 cells and changed the threshold of
18,088 (release 1.1: 23,880 and 12,907). After it the worst internal path
of the row statistics had +48.1 ps at SS (release 1.1: +65.3 ps), so those
cells are not needed for setup there, and no later stage swaps a
threshold back.

Idle power of the top's cells: 7.44 mW against 7.03 mW, so idle/full
rose from 0.054 to 0.055. The whole difference is in the clock cells. The
next table gives their power at idle load (typical corner).

====================  ========  ========  ============  ============
Clock cells           Cells     Cells     Power, mW     Power, mW
                      1.1       1.2       1.1           1.2
====================  ========  ========  ============  ============
upper tree            198       211       0.805         1.164
leaf buffers          1,027     816       4.809         4.847
clock gates           3,128     3,128     1.090         1.098
all                   4,353     4,155     6.705         7.109
====================  ========  ========  ============  ============

The rise is in the upper tree, whose buffers drew 0.33 against 0.58 mW of
internal power. Its wire capacitance is about the same (632 against
608 fF on the core clock), but the tree stage built it from 81 nets
against 45, with 71 BUFx16f buffers against 50, on the placement of the
new feeder. The leaf level has 211 fewer buffers for the same power.

Static IR drop on VDD at the top: 1.43% against 1.08%, within 1.7%. The
power and ir checks were run alone on release 1.1's rebuilt layout, after
a full sign-off run of its tile in the same build folder, and read VDD
1.08% and VSS 1.17%, as its release record. Their voltage maps were
compared with the release run's. Release 1.1's worst VDD point is at the
RAM ``u_buf_1_1.u_ram`` (7.57 mV), where release 1.2 reads 7.59 mV. Release
1.2's worst drop is a single spot: the 9 nodes over 8 mV all lie on one
rail segment at y = 70.5 um, from x = 358.6 to 359.9 um, at the east end
of the rows, under the leaf buffer ``clkbuf_leaf_58_core_clk`` (BUFx16f,
10.02 mV). It draws 53.2 uW at idle load, the most of any leaf buffer, and
two BUFx16f buffers of the upper tree stand within 14 um of it. Release
1.1 has a BUFx16f leaf buffer 2.5 um from that place, where its map reads
6.42 mV. The higher figure is therefore the clock tree stage's placement
of one large leaf buffer at a rail's end, not a change of the grid.

The tile's placed cells (33,959 against 33,457) and cell area also rose.
The tile's synthesis maps the logic round the removed bypass differently,
and its layout repair adds the rest (specification, section on the tile's
maximum store).

Not checked
===========

- The tiles' clock window (tile 4 at +65.2 ps, tile 3 at +34.2 ps and tile
  6 at +31.5 ps from the top's mean at SS, against 30 ps) and the hold
  cell aim (6,414 against 5,000) are missed and stand in the pending list.
- The planned clock trunk of record top-09-area-and-hold was not built.
- The SLVT cells of the row statistics were not given back to LVT or RVT
  on the routed layout. The flow has no threshold recovery step.
- The chains' last flops were not moved next to their scan outputs in the
  reorder, so the effect of that change on the tree stage's repair was
  not measured.
