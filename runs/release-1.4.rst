===========
Release 1.4
===========

.. sectnum::

Release 1.4 changes the top's route and ECO stages (record
top-12-score-pads). The route stage holds only the port trees' clock nets
that drive clock buffers to their layers and lengths, and ends with one
hold round on the report's extraction. The ECO puts one shared delay cell
behind each score input buffer and pulls the tiles' clock pins with the
port registers. It changes no RTL, constraint or margin of release 1.3,
and the tile is byte for byte release 1.2's. Release 1.4 is commit
``bb4f509``. Both levels ended with SIGNOFF PASS with the release bars in
its release run, every own target script passed, and the views read back
with VIEWS PASS.

Run
===

A clean clone of commit ``bb4f509`` stood beside the lock folder, with an
empty build folder. One make built both levels to GDS and ran both
sign-off runs, the own target scripts and the views::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

It ran from 01:42 to 03:28 and ended with exit status 0, beside a run of
``make ci`` in a second clean clone for its first half hour. The tile's
DEF has release 1.2's hash (``7b07b5e367c43396``). The top's final DEF has
the hash ``5ad0c2649191acec``, and its flow reports equal those of trial
C2 of record top-12-score-pads.

Verdicts
========

Both runs used the sign-off command's version 1.6d with the release bars.
The tile passed 28 checks, with 6 not applicable::

  PASS  slack        30 of 30 items passed, 88 s
  PASS  mutants      2 of 2 items passed, 794 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top passed 30 checks, with 4 not applicable::

  PASS  slack        36 of 36 items passed, 448 s
  PASS  ir           2 of 2 items passed, 1428 s
  PASS  mutants      2 of 2 items passed, 3237 s
  figures: bench_block_cycles=64 synth_cells=44492 cell_area_um2=12356
           wire_length_um=1.6322e+06 power_mw=261.58 period_ns=0.847
           setup_slack_ns=0.024323 hold_slack_ns=0.008023
  SIGNOFF PASS smx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
  smx_top         66164     3562   5.38%    29108  43.99%    33494  50.62%  <= 35%  pass

Flat timing read setup +20.4 ps at SS and hold +5.1 ps at FF, both inside
the tiles, as in release 1.3. The power ratios of the top's cells are 0.055
at idle and 0.257 at decode load (0.054 and 0.239 with the RAMs).

The test command
================

``make ci`` passed in a clean clone of commit ``bb4f509`` with an empty
home folder in 1,869 s, beside the release run's layout and sign-off of
both levels. Its stage gates passed at every stage of both levels, the
top's route stage at setup +7.7 ps and hold +5.1 ps. On commit
``48189e2`` it had failed after 2,740 s at that gate, with hold at -7.2 ps.
A second run, in a clean clone of commit ``ac747d6`` (this record's
commit, which changes no input of the flow) on an otherwise idle machine,
passed in 1,595 s, and the top's final DEF had the release's hash.

Record file
===========

The record check of the release run compared the figures with
``runs/signoff.csv`` of commit ``bb4f509``, which held release 1.3's, and
every one lay within its tolerance. A run of the placement, slack and
power checks with ``--record`` on the release's own layout then wrote the
top's figures (cell area 12,356.3 um2, setup +24.3 ps at SS, hold +8.02 ps
at FF, 261.58 mW), with the tile's report in place. The top's wire length
stays release 1.2's recorded figure (1.6446e6 um, against 1.6322e6 um in
this run), because that run left out the routing check. The tile's figures
are unchanged.

Against release 1.3
===================

The tile is unchanged. The next table compares the top of release 1.3 with
that of release 1.4. Cells are counted by ``scripts/cell_classes.py`` on
the final DEFs, tap, filler and decap cells aside. Clock offsets come from
the final stage's clock report, sign-off figures from the release runs.

==========================================  ============  ============
Figure, top                                 release 1.3   release 1.4
==========================================  ============  ============
logic                                       22,449        22,437
inverters                                   14,131        14,044
flops                                       21,117        21,117
clock gates                                 3,128         3,128
clock buffers                               1,031         1,030
hold cells                                  5,916         4,408
total                                       67,772        66,164
all levels, placed cells                    339,444       337,836
cell area, um2                              12,481.7      12,356.3
setup at SS, sign-off                       +29.4 ps      +24.3 ps
hold at FF, sign-off                        +8.0 ps       +8.0 ps
port registers from the mean, SS            25.3 ps       25.8 ps
port registers from the mean, TT            22.8 ps       21.1 ps
port registers from the mean, FF            20.7 ps       20.5 ps
tiles from the mean at SS, flow             -14.3 to      -15.1 to
                                            +24.3 ps      +30.3 ps
tiles from the mean at FF, flow             -18.0 to      -18.9 to
                                            +16.2 ps      +17.2 ps
static IR drop, VDD and VSS                 1.43%, 1.18%  1.45%, 1.18%
power, sign-off                             261.85 mW     261.58 mW
mutants, all and control                    96.7%, 90%    96.7%, 90%
ECO stage of the top                        1,560 s       691 s
==========================================  ============  ============

The hold cells by endpoint class. Delay cells that the timing repair adds
under other names are not counted: 265 in release 1.3 and 403 in release
1.4, which would give 6,181 and 4,811.

============================  ============  ============
Endpoints                     release 1.3   release 1.4
============================  ============  ============
score input registers (D)     2,993         1,639
scan inputs (SI)              877           880
distribution stages (D)       1,537         1,463
row statistics                322           276
relayout                      126           100
other                         61            50
total                         5,916         4,408
============================  ============  ============

Three figures got worse. Setup at SS fell from +29.4 to +24.3 ps. Its
worst path, ``u_row_stats.u_power.fixed_fraction[13]`` to
``u_row_stats.u_power.frac[8]``, lies in the row statistics, whose clocks
follow the trunks that the route stage now holds (+7.7 ps at the route
stage against +9.8 ps). Tile 4 lies at +30.3 ps at SS, 0.3 ps beyond the
plan's 30 ps: the pull resized its leaf buffer on an estimate of 27.1 ps
that leaves out the view latency's rise with slew (record
top-12-score-pads). The VDD drop rose from 1.43% to 1.45% at the same leaf
buffer, ``clkbuf_leaf_58_core_clk``, as in release 1.3.

Not checked
===========

- Tile 4's clock pin lies 0.3 ps beyond the plan's 30 ps at SS. No trial
  after the release's closed it (trial C3 of record top-12-score-pads made
  it worse).
- The release run was started once trial C2 had shown its figures, with
  no further variant of the trunk list or of the pads' sizing.
