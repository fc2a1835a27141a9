===========
Release 1.3
===========

.. sectnum::

Release 1.3 routes the top's clock trunks on M6 and M7 within about the
length that the tree builder priced them at (record top-11-clock-trunks).
It changes no RTL, constraint or margin of release 1.2, and the tile is
byte for byte release 1.2's. Release 1.3 is commit ``48189e2``. Both levels ended with SIGNOFF PASS with the release bars in its
release run, every own target script passed, and the views read back with
VIEWS PASS.

Run
===

A clean clone of commit ``48189e2`` stood beside the lock folder, with an
empty build folder. One make built both levels to GDS and ran both
sign-off runs, the own target scripts and the views::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

It ran from 21:16 to 23:14 and ended with exit status 0. The tile's
sign-off run went beside the top's layout stages. The tile's DEF has
release 1.2's hash (``7b07b5e367c43396``). The top's route stage and
final DEF (``afbb51f88d8efa51``) have the hashes of the trial of record
top-11-clock-trunks.

Verdicts
========

Both runs used the sign-off command's version 1.6d with the release bars.
The tile passed 28 checks, with 6 not applicable, in 11 minutes::

  PASS  slack        30 of 30 items passed, 71 s
  PASS  routing      6 of 6 items passed, 249 s
  PASS  mutants      2 of 2 items passed, 633 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top passed 30 checks, with 4 not applicable, in 69 minutes::

  PASS  slack        36 of 36 items passed, 491 s
  PASS  power        4 of 4 items passed, 754 s
  PASS  ir           2 of 2 items passed, 1362 s
  PASS  routing      6 of 6 items passed, 2665 s
  PASS  clocks       16 of 16 items passed, 2903 s
  PASS  mutants      2 of 2 items passed, 3234 s
  PASS  drc          3 of 3 items passed, 4140 s
  PASS  record       16 of 16 items passed, 0 s
  figures: synth_cells=44492 cell_area_um2=12482 wire_length_um=1.635e+06
           power_mw=261.85 period_ns=0.847 setup_slack_ns=0.0294
           hold_slack_ns=0.008037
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
  smx_top         67772     3956   5.84%    29282  43.21%    34534  50.96%  <= 35%  pass

Flat timing read setup +20.4 ps at SS and hold +5.1 ps at FF, both inside
the tiles, as in release 1.2. The power ratios of the top's cells are 0.055
at idle and 0.258 at decode load (0.054 and 0.240 with the RAMs).

Record file
===========

The record check of the release run compared the figures with
``runs/signoff.csv`` of commit ``48189e2``, which held release 1.2's, and
every one lay within its tolerance. A run
of the placement, slack and power checks with ``--record`` on the trial's
layout, whose route stage has the release's hash, then wrote the top's
figures (cell area 12,481.7 um2, setup +29.4 ps at SS, hold +8.04 ps at
FF, 261.85 mW), with the tile's report in place. The tile's figures are
unchanged.

Against release 1.2
===================

The tile is unchanged. The next table compares the top of release 1.2 with
that of release 1.3. Cells are counted by ``scripts/cell_classes.py`` on
the final DEFs, tap, filler and decap cells aside. Clock offsets come from
the final stage's clock report, sign-off figures from the release runs.

==========================================  ============  ============
Figure, top                                 release 1.2   release 1.3
==========================================  ============  ============
logic                                       22,426        22,449
inverters                                   14,124        14,131
flops                                       21,117        21,117
clock gates                                 3,128         3,128
clock buffers                               1,027         1,031
hold cells                                  6,414         5,916
total                                       68,236        67,772
all levels, placed cells                    339,908       339,444
cell area, um2                              12,516.2      12,481.7
setup at SS, sign-off                       +23.6 ps      +29.4 ps
hold at FF, sign-off                        +8.0 ps       +8.0 ps
port registers from the mean, SS            33.4 ps       25.3 ps
port registers from the mean, TT            30.6 ps       22.8 ps
port registers from the mean, FF            29.8 ps       20.7 ps
tiles from the mean at SS, flow             -19.5 to      -14.3 to
                                            +65.2 ps      +24.3 ps
tiles from the mean at FF, flow             -23.1 to      -18.0 to
                                            +46.0 ps      +16.2 ps
static IR drop, VDD and VSS                 1.43%, 1.18%  1.43%, 1.18%
power, sign-off                             261.94 mW     261.85 mW
mutants, all and control                    96.7%, 90%    96.7%, 90%
==========================================  ============  ============

The hold cells by endpoint class:

============================  ============  ============
Endpoints                     release 1.2   release 1.3
============================  ============  ============
score input registers (D)     3,477         2,993
scan inputs (SI)              902           877
distribution stages (D)       1,558         1,537
RAM inputs                    2             0
row statistics                285           322
relayout                      130           126
other                         60            61
total                         6,414         5,916
============================  ============  ============

No figure got worse beyond a few cells and 37 hold cells of the row
statistics. The static drop is release 1.2's, with its worst point on the
same rail segment (record release-1.2).

Not checked
===========

- The top's hold cells (5,916) remain over the aim of 5,000. The score
  input registers need 2,993 of them at a minimum input delay of 0.
- The release run was started once the trial had shown its figures. No
  other variant of the trunk lengths or layers was tried.
