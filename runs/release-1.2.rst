=====================
Release 1.2 candidate
=====================

.. sectnum::

Release 1.2 stores alternate feeder stages inverted, removes the tile's
unused store bypass, checks the score buffers' clock gates in every bench
run and sizes the top's hold cells once on the routed layout (records
top-09-area-and-hold and top-10-hold-sizing). This record gives the release
run of commit ``d09bece``. The tile passed with the release bars. The top
failed one check, record, on a power figure that had been recorded wrongly
(section 4), and passed every other. Release 1.2 is therefore not released.

Run
===

A clean clone of commit ``53d3fad`` stood beside the lock folder, with an
empty build folder. ``make -j2 gds-tile gds-top abstract-tile`` built both
levels to GDS from 09:55 to 10:50. The top's figures were then recorded
with ``--record`` in a run of their own (section 4), the clone was moved to
commit ``d09bece``, which changes only ``runs/signoff.csv``,
``signoff/pending`` and a run record, and the same build folder ran::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

from 12:34 to 15:16, with exit status 2 from the top's sign-off run. Make
rebuilt no stage. Every layout stage runs on 8 threads and repeats exactly
at that count.

While the top's sign-off run went on, a make of the picture in another
build folder, which held links to the release folder's tile LEF and top
DEF, rewrote both files in place at 12:43 and 13:22. The contents are byte
for byte the same: the same stages, run again in that folder, wrote a LEF
and a DEF with the hashes below, and its final database has the release
folder's hash (``fffb8ea7fe0839c8``). The top's sign-off run had read the
DEF for placement before 13:02. The files of the run:

========================  ==================
File                      sha256, first 16
========================  ==================
``smx_tile.def``          7b07b5e367c43396
``smx_tile.gds``          8cc317f685231b5a
``smx_tile.lef``          f16bf452fd86863f
``smx_top.def``           8eb143a2df9b4447
``smx_top.gds``           5265eee07cf8ab9c
========================  ==================

Verdicts
========

Both runs used the sign-off command's version 1.6d with the release bars.
The tile, 28 checks passed and 6 not applicable, in 23 minutes::

  PASS  placement    4 of 4 items passed, 26 s
  PASS  slack        30 of 30 items passed, 164 s
  PASS  routing      6 of 6 items passed, 464 s
  PASS  bench        14 of 14 items passed, 864 s
  PASS  mutants      2 of 2 items passed, 1336 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, 29 checks passed, 1 failed and 4 not applicable, in 139 minutes
(12:57 to 15:16)::

  PASS  slack        36 of 36 items passed, 1142 s
  PASS  power        4 of 4 items passed, 1231 s
  PASS  ir           2 of 2 items passed, 2617 s
  PASS  routing      6 of 6 items passed, 5220 s
  PASS  clocks       16 of 16 items passed, 6093 s
  PASS  mutants      2 of 2 items passed, 6368 s
  PASS  drc          3 of 3 items passed, 8320 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 261.94, recorded as 136.67 (within 2.73)
  SIGNOFF FAIL smx_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The other passed checks of the top are lock, size, structure, design,
placement, crossings, grid, coverage, equiv, bench, parasitics, macros,
electrical, corners, gatesim, rtl, lvs, exceptions, constrained and sdc.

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
  power_loads top: PASS
  FLAT TIMING PASS
  XCHECK PASS
  smx_tile         3237     3224   99.60%     484   >= 92%  pass
  smx_top         21117    20963   99.27%    3128   >= 92%  pass
  smx_tile        33959     6951  20.47%    15848  46.67%    11160  32.86%  <= 35%  pass
  smx_top         68236     3962   5.81%    29274  42.90%    35000  51.29%  <= 35%  pass
  VIEWS PASS

The scan shift simulation ran 4 of 4 chains of the tile and 17 of 17 of the
top, each through its inverted stages. Flat timing read setup +20.4 ps at
SS and hold +5.1 ps at FF, both inside the tiles.

Record file
===========

The top's figures were recorded from the same databases at 12:19 with
``--only placement,slack,power --record``, before the tile's sign-off run
of the release had written its report. The power check counts a tile's
power only from that report, so the run gave the tiles no power and
recorded 136.67 mW. In the release run the tile's report was present and
the check measured 261.94 mW. A run of the power check alone on release
1.1's layout, rebuilt byte for byte from commit ``3358249``, also gave
136.7 mW without a tile report. The top's power figure of commit
``4ab206f`` (138.46 mW) came from a run in which the tile's own run was
rewriting its report, and is wrong in the same way.

A run of the power check alone with ``--record`` on the release databases,
with the tile's report in place, then measured 261.94 mW ("each smx_tile
counts with the 15.66 mW of its own run") and wrote it to
``runs/signoff.csv``. The release run must be repeated for a verdict on
release 1.2.

Against release 1.1
===================

The next table compares release 1.1's layouts, rebuilt from commit
``3358249`` with the same DEF hashes as its release record, with this run's.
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

- Port registers at the top: 33.4 ps at SS against 29.2 ps, within the
  limit of 42.35 ps. The worst register is ``u_relayout.a_data[44]``,
  clocked late at 485.9 ps against a mean of 452.5 ps. The ECO's port
  clock delays set the score input registers early of the mean, which
  lowers the mean.
- Static IR drop on VDD at the top: 1.43% against 1.08%, within 1.7%. The
  worst point is ``clkbuf_leaf_58_core_clk`` at (359.2, 70.5) um. It was
  1.40% at commit ``4ab206f`` already. The cause was not traced.
- Idle power of the top's cells: 7.44 mW against 7.03 mW, all of it in the
  clock network (7.11 against 6.70 mW), so idle/full rose from 0.054 to
  0.055. The cause was not traced.
- SLVT share at the top: 3,962 SLVT cells against 3,065. The difference
  arises before routing: the placement and clock tree stages of release
  1.2 hold 7,061 and 3,305 SLVT cells against 4,141 and 2,431, and the route
  stage adds about 650 in both. The paths were not traced.
- The tile's placed cells (33,959 against 33,457) and cell area: the tile's
  synthesis maps the logic round the removed bypass differently, and its
  layout repair adds the rest (specification, section on the tile's
  maximum store).

Not checked
===========

- The release run has to be repeated after the power figure is recorded
  again. Its outcome is not known.
- ``make ci`` was not timed on this commit.
- The tile's clock window (tile 4 at +65.2 ps) and the hold cell aim (6,414
  against 5,000) are missed and stand in the pending list.
