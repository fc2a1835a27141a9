===========
Release 1.1
===========

.. sectnum::

Release 1.1 adds a clock gate in front of each score buffer (record
top-08-ram-clock-gates). Its layouts were built and signed off from commit
44adf82, and release 1.1 is commit 3358249, which adds to it only the record
file ``runs/signoff.csv`` (section 5). This record and the README came in
the commit after it, which changes only documents. A clean clone of
44adf82, beside the lock folder, ran::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

The command began at 20:29 and ended at 23:37 with exit status 0 on a host
of 15 cores. The clone stood beside the lock folder, so the lock check was
made, not skipped.

The clone began with an empty build folder. A first invocation of the same
command with ``SIGNOFF_FLAGS="--release --record"`` built the tile from the
RTL to GDS and its views and ran the tile's own scripts (20:10 to 20:21),
and then stopped at the tile's sign-off run, which refuses to write the
record file in a release run, while the top's synthesis was under way. The
command above then went on in the same build folder: make found the tile's
stages current, ran the tile's sign-off, built the top from the RTL to GDS
and ran the rest, the tile's own scripts again among them. Every layout stage runs on 8 threads and repeats exactly
at that count. The tile's final DEF and GDS are byte for byte those of
release 1.0, and the top's those of the top-08 rows of the run table, built
in the project's working build folder from the same commit:

====================  ==================
File                  sha256, first 16
====================  ==================
``smx_tile.def``      6c9d981357d62965
``smx_tile.gds``      f64938667befd2f3
``smx_top.def``       f6341e5c111963a7
``smx_top.gds``       caafab9123babd5b
====================  ==================

Verdicts
========

Both levels ended with SIGNOFF PASS, with the release bars: each run's
report gives the verdict PASS, ``release`` true and no check left unrun.
The runs used the sign-off command's version 1.6d. Each excerpt is the
run's check lines as it printed them, in the order they ended.

The tile, 28 checks passed and 6 not applicable::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 50 s
  PASS  size         2 of 2 items passed, 92 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  structure    6 of 6 items passed, 103 s
  PASS  grid         7 of 7 items passed, 183 s
  PASS  equiv        5 of 5 items passed, 202 s
  PASS  electrical   13 of 13 items passed, 228 s
  PASS  parasitics   3 of 3 items passed, 229 s
  PASS  slack        30 of 30 items passed, 234 s
  PASS  corners      11 of 11 items passed, 239 s
  PASS  lvs          7 of 7 items passed, 302 s
  PASS  routing      6 of 6 items passed, 478 s
  PASS  crossings    2 of 2 items passed, 620 s
  PASS  bench        14 of 14 items passed, 1017 s
  PASS  rtl          6 of 6 items passed, 1034 s
  PASS  power        3 of 3 items passed, 1418 s
  PASS  exceptions   3 of 3 items passed, 1441 s
  PASS  constrained  19 of 19 items passed, 1442 s
  PASS  clocks       10 of 10 items passed, 1442 s
  PASS  sdc          20 of 20 items passed, 1444 s
  PASS  ir           2 of 2 items passed, 1733 s
  PASS  coverage     3 of 3 items passed, 1779 s
  PASS  gatesim      22 of 22 items passed, 1833 s
  PASS  drc          3 of 3 items passed, 1885 s
  PASS  mutants      2 of 2 items passed, 1908 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, 30 checks passed and 4 not applicable, in 146 minutes (21:11 to
23:37)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 102 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  structure    6 of 6 items passed, 143 s
  PASS  placement    4 of 4 items passed, 290 s
  PASS  equiv        6 of 6 items passed, 380 s
  PASS  crossings    5 of 5 items passed, 394 s
  PASS  grid         7 of 7 items passed, 524 s
  PASS  bench        15 of 15 items passed, 1071 s
  PASS  coverage     3 of 3 items passed, 1127 s
  PASS  macros       11 of 11 items passed, 1336 s
  PASS  gatesim      22 of 22 items passed, 1349 s
  PASS  power        4 of 4 items passed, 1497 s
  PASS  parasitics   3 of 3 items passed, 1606 s
  PASS  electrical   13 of 13 items passed, 1619 s
  PASS  slack        36 of 36 items passed, 1641 s
  PASS  corners      11 of 11 items passed, 1644 s
  PASS  rtl          7 of 7 items passed, 1927 s
  PASS  lvs          7 of 7 items passed, 1987 s
  PASS  ir           2 of 2 items passed, 2841 s
  PASS  routing      6 of 6 items passed, 5827 s
  PASS  exceptions   3 of 3 items passed, 6387 s
  PASS  constrained  19 of 19 items passed, 6388 s
  PASS  clocks       16 of 16 items passed, 6388 s
  PASS  sdc          23 of 23 items passed, 6393 s
  PASS  mutants      2 of 2 items passed, 6463 s
  PASS  drc          3 of 3 items passed, 8759 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS smx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs, from their reports (the tile's in brackets):

========================================  ==============================
Figure                                    Top (tile)
========================================  ==============================
setup slack, func at SS                   +7.9 ps (+13.5 ps)
hold slack, func at FF                    +0.16 ps (+4.7 ps)
port registers from the mean arrival      29.2 ps (10.7 ps)
minimum period at the tile clock pin, SS  +5.7 ps
static IR drop                            VDD 1.08%, VSS 1.17% (0.33%)
router and deck violations                0 and 0 (0 and 0)
mutants caught, all and control           90% and 90% (90% and 100%)
line and branch coverage                  99.2% and 99.0% (99.1% and 99.4%)
cells synthesized, placed                 53,271 and 78,198 (28,578 and 33,457)
cells of the size check                   53,269 (28,573)
block cycles in the testbench             64 (64)
========================================  ==============================

The top's mutant survivors are 0, 9, 22, 105 and 109, and the tile's 0, 4
and 30. Survivor 22 is new in release 1.1 (record top-08-ram-clock-gates);
the others are those of release 1.0.

Own targets
===========

``make signoff`` ran the project's own target scripts on the same
databases after the layouts were built, beside the sign-off runs. Every
one passed. Their summary lines, from the run's log::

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
  smx_tile        33457     6939  20.74%    14056  42.01%    12462  37.25%  <= 35%  pass
  smx_top         78198     3065   3.92%    29279  37.44%    45854  58.64%  <= 35%  pass

The gating lines are ``scripts/gating_share.py`` on the synthesized
netlists (flops, flops behind a gate, share, gates) and the Vt lines are
``scripts/vt_mix.py`` on the final DEFs (cells, SLVT cells and share, LVT,
RVT). Flat timing read setup +6.5 ps at SS and hold +5.1 ps at FF, both
inside the tiles.

Power
=====

The top's power run at TT, 0.7 V and 25 C, with the testbench's activity
for each load, measured on the routed databases of this build (the top's
own cells, and the tiles from tiles 5 and 0), reads, in watts::

  load      top cells W  of it clock      tiles W      cells W       RAMs W      block W
  full     6.750857e-02 1.939227e-02 1.323910e-01 1.998995e-01 4.448116e-02 2.443807e-01
  idle     7.030109e-03 6.704600e-03 3.697050e-03 1.072716e-02 2.062400e-03 1.278956e-02
  decode   3.251767e-02 1.515961e-02 1.947987e-02 5.199754e-02 7.093213e-03 5.909075e-02

  RAM clock pins, transitions per cycle / share of cycles clocked
  load       cycles        u_buf_0_0        u_buf_5_0       mean of 16
  full         1628    1.573 / 78.7%    1.573 / 78.7%    1.573 / 78.7%
  idle         1752     0.000 / 0.0%     0.000 / 0.0%     0.000 / 0.0%
  decode       1370     0.000 / 0.0%    1.495 / 74.8%     0.187 / 9.3%

  ratio                                value   limit  verdict
  idle / full, standard cells          0.054    0.15  PASS
  decode / full, standard cells        0.260    0.35  PASS
  idle / full, with RAMs               0.052          (estimate)
  decode / full, with RAMs             0.242          (estimate)

The RAM figures come from the kit's typical view of the RAM, so they are
estimates. The ratios with the RAMs meet the same limits of 15% and 35%.
The RAMs drew 55.3, 52.9 and 53.2 mW at full, idle and decode load in
release 1.0, and draw 44.5, 2.1 and 7.1 mW here (record
top-08-ram-clock-gates). Tile 5 is the busy tile at decode load and tile 0
an idle one.

Views
=====

``make views`` wrote the views of both levels from the final databases and
``make check-views`` read them back: ``VIEWS PASS``. Some of its lines::

  PASS  lef smx_top            522.720 x 522.720 um, 2741 signal and 2 supply pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  PASS  netlist smx_top.v      module smx_top found, 78222 instances, 0 fillers, decaps and taps, without supply pins
  PASS  gds smx_top            16 fakeram7_64x256, 8 smx_tile, smx_tile with layout, fakeram7_64x256 empty (the kit ships no layout)
  PASS  budget ss s_data setup 2048 bits, worst margin +15.2 ps at s_data[1397]
  PASS  budget ff s_data hold  2048 bits, worst margin +10.3 ps at s_data[913]
  VIEWS PASS

Record file
===========

The sign-off command writes the record file only in a run of its own. Two
runs with ``--record`` and only the checks that give the recorded figures
(bench, size, placement, routing, power, slack, constrained and
exceptions) ran on the working build folder's databases, which are byte for
byte those of the release run, from 20:30 and 20:50 while the release run
went on. They wrote the figures of both levels to ``runs/signoff.csv``.

The recorded figures that moved, release 1.0's against release 1.1's:

====================  ==================  ==================
Figure                release 1.0         release 1.1
====================  ==================  ==================
tile cell_area_um2    4386.66             4374.36
tile setup_slack_ns   0.014991            0.013518
tile hold_slack_ns    0.004983            0.004698
tile power_mw         15.5408             15.5064
tile wire_length_um   113109              112844
top cell_area_um2     13411.4             13009.4
top setup_slack_ns    0.008283            0.007933
top hold_slack_ns     0.005345            0.000161
top power_mw          274.584             260.746
top synth_cells       53146               53271
top timed_endpoints   110233              110265
top wire_length_um    1.59617e+06         1.59837e+06
====================  ==================  ==================

The tile's earlier rows came from an older run of the same layout than
release 1.0's, and now hold release 1.1's, which are release 1.0's.


The top's figures moved by more than the record check's 2% (cell area
-3.0%, power -5.0%), so the release run's top could not have passed its
record check against release 1.0's figures. The new file was copied into
the release clone at 22:30, while the top's sign-off run was at its routing
and timing audits and before its record check ran, and the check compared
the top with it. Release 1.1, commit 3358249, is commit 44adf82 with
that file; no input of synthesis, layout,
GDS or of any other check differs.
