===========
Release 1.0
===========

.. sectnum::

Release 1.0 is commit fbf5661. A clean clone of that commit ran one
command::

  make -j2 signoff views check-views SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

so that both sign-off runs judged the release bars as well as every check,
the project's own target scripts ran on the same databases, and the
hand-off views were written from them and read back. The command began at
10:40 and ended at 13:30 with exit status 0 on a host of 15 cores. The clone stood beside
the lock folder, so the lock check was made, not skipped.

The clone began with an empty build folder, so make built both levels
from the RTL (synthesis, layout with the ECO stage, GDS), then ran the two
sign-off runs, the own target scripts and the views. Every layout stage runs
on 8 threads and repeats exactly at that count, and the final databases came
out byte for byte those of records tile-06-rebuild and top-07-signoff, built
from commit 4e3377b, whose inputs of synthesis, layout and the GDS are those
of fbf5661:

====================  ==================
File                  sha256, first 16
====================  ==================
``smx_tile.def``      6c9d981357d62965
``smx_tile.gds``      f64938667befd2f3
``smx_top.def``       0a93fcc1acd86f47
``smx_top.gds``       f19f2ef0e001ae07
====================  ==================

Verdicts
========

Both levels ended with SIGNOFF PASS, with the release bars: each run's
report gives the verdict PASS, ``release`` true and no check left unrun.
The runs used the sign-off command's version 1.6d. Each excerpt is the
run's check lines as it printed them, in the order they ended.

The tile, 28 checks passed and 6 not applicable, in 23 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    6 of 6 items passed, 60 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  equiv        5 of 5 items passed, 172 s
  PASS  parasitics   3 of 3 items passed, 181 s
  PASS  electrical   13 of 13 items passed, 182 s
  PASS  grid         7 of 7 items passed, 184 s
  PASS  slack        30 of 30 items passed, 185 s
  PASS  corners      11 of 11 items passed, 193 s
  PASS  crossings    2 of 2 items passed, 206 s
  PASS  lvs          7 of 7 items passed, 218 s
  PASS  routing      6 of 6 items passed, 657 s
  PASS  bench        13 of 13 items passed, 1125 s
  PASS  rtl          6 of 6 items passed, 1197 s
  PASS  power        3 of 3 items passed, 1206 s
  PASS  coverage     3 of 3 items passed, 1215 s
  PASS  gatesim      20 of 20 items passed, 1288 s
  PASS  ir           2 of 2 items passed, 1308 s
  PASS  exceptions   3 of 3 items passed, 1338 s
  PASS  constrained  19 of 19 items passed, 1338 s
  PASS  clocks       10 of 10 items passed, 1338 s
  PASS  sdc          20 of 20 items passed, 1340 s
  PASS  drc          3 of 3 items passed, 1365 s
  PASS  mutants      2 of 2 items passed, 1384 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, 30 checks passed and 4 not applicable, in 140 minutes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 90 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  structure    6 of 6 items passed, 117 s
  PASS  placement    4 of 4 items passed, 225 s
  PASS  bench        14 of 14 items passed, 298 s
  PASS  crossings    5 of 5 items passed, 360 s
  PASS  equiv        6 of 6 items passed, 407 s
  PASS  grid         7 of 7 items passed, 493 s
  PASS  coverage     3 of 3 items passed, 890 s
  PASS  macros       11 of 11 items passed, 998 s
  PASS  gatesim      20 of 20 items passed, 1078 s
  PASS  parasitics   3 of 3 items passed, 1092 s
  PASS  electrical   13 of 13 items passed, 1094 s
  PASS  slack        36 of 36 items passed, 1110 s
  PASS  corners      11 of 11 items passed, 1114 s
  PASS  power        4 of 4 items passed, 1238 s
  PASS  rtl          7 of 7 items passed, 1501 s
  PASS  lvs          7 of 7 items passed, 1567 s
  PASS  ir           2 of 2 items passed, 3399 s
  PASS  routing      6 of 6 items passed, 5248 s
  PASS  mutants      2 of 2 items passed, 5468 s
  PASS  exceptions   3 of 3 items passed, 6634 s
  PASS  clocks       16 of 16 items passed, 6636 s
  PASS  constrained  19 of 19 items passed, 6636 s
  PASS  sdc          23 of 23 items passed, 6640 s
  PASS  drc          3 of 3 items passed, 8386 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS smx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs, from their reports (the tile's in brackets):

========================================  ==============================
Figure                                    Top (tile)
========================================  ==============================
setup slack, func at SS                   +8.3 ps (+13.5 ps)
hold slack, func at FF                    +5.3 ps (+4.7 ps)
port registers from the mean arrival      30.0 ps (10.7 ps)
minimum period at the tile clock pin, SS  +5.7 ps
static IR drop                            VDD 1.25%, VSS 1.18% (0.33%)
router and deck violations                0 and 0 (0 and 0)
mutants caught, all and control           93.3% and 90% (90% and 100%)
line and branch coverage                  99.2% and 99.0% (99.1% and 99.4%)
cells synthesized, placed                 53,146 and 84,121 (28,578 and 33,457)
cells of the size check                   53,144 (28,573)
block cycles in the testbench             64 (64)
========================================  ==============================

The top's mutant run set aside 24 drawn mutants by its own rule, without
proof, because each changes only a RAM's idle pins, unused reads, the
order of words or scan mode, and drew others in their place.

Own targets
===========

``make signoff`` ran the project's own target scripts on the same
databases after the layouts were built (``own-targets``), beside the
sign-off runs. Every one passed. Their summary lines, from the run's log::

  FLOORPLAN PASS                          tile and top (check_floorplan.py, placed DEF)
  PASS  channels               widest 11.93 um (u_tile_5 to u_tile_7), limit 12.0
  scan_shift tile: 1684 cycles at 100 MHz, PASS      4 of 4 chains
  scan_shift top: 5914 cycles at 100 MHz, PASS       17 of 17 chains
  XCHECK PASS                             power-up, core and ring reset
  FLAT TIMING PASS                        func SS setup +1.7 ps, func FF hold +5.1 ps
  smx_tile         3237     3224   99.60%     484   >= 92%  pass
  smx_top         21117    20963   99.27%    3112   >= 92%  pass
  smx_tile        33457     6939  20.74%  (SLVT)           <= 35%  pass
  smx_top         84121     4498   5.35%  (SLVT)           <= 35%  pass
  power_loads tile: PASS
  power_loads top: PASS

The gating lines are ``scripts/gating_share.py`` on the synthesized
netlists (flops, flops behind a gate, share, gates) and the SLVT lines are
``scripts/vt_mix.py`` on the final DEFs (cells, SLVT cells, share).

The top's power run at TT, 0.7 V and 25 C, with the testbench's activity
for each load, measured on the routed databases of this build (the top's
own cells, and the tiles from tiles 5 and 0), reads, in watts::

  load      top cells W  of it clock      tiles W      cells W       RAMs W      block W
  full     6.789221e-02 1.896806e-02 1.323910e-01 2.002832e-01 5.531365e-02 2.555968e-01
  idle     7.338250e-03 6.993506e-03 3.697050e-03 1.103530e-02 5.287704e-02 6.391234e-02
  decode   3.273187e-02 1.499977e-02 1.947987e-02 5.221174e-02 5.315834e-02 1.053701e-01

  ratio                                value   limit  verdict
  idle / full, standard cells          0.055    0.15  PASS
  decode / full, standard cells        0.261    0.35  PASS
  idle / full, with RAMs               0.250          (estimate)
  decode / full, with RAMs             0.412          (estimate)

The RAM figures come from the kit's typical view of the RAM, whose tables
are flat, so they are an estimate; the RAMs' clock pins are not gated. The
figures are those of record top-07-power, to the last digit, as the
databases are the same.

Views
=====

``make views`` wrote the views of both levels from the final databases and
``make check-views`` read them back: ``VIEWS PASS``. Some of its lines::

  PASS  lef smx_top            522.720 x 522.720 um, 2741 signal and 2 supply pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  PASS  lib ff smx_top         2741 pins, 0 not in the LEF, 0 of the LEF's not in the view
  PASS  outline                LEF size 522.72 x 522.72 um, specification 522.72 um square
  PASS  notch                  north-east quarter 261.36 to 522.72 um free of obstructions, pins and supplies
  PASS  gds smx_top            16 fakeram7_64x256, 8 smx_tile, smx_tile with layout, fakeram7_64x256 empty (the kit ships no layout)
  PASS  corner ff smx_top      view at 0.77 V, 0.0 C; kit's FF libraries at 0.77 V, 0.0 C
  PASS  sdc func smx_top       core_clk 847 ps, ring_clk 10000 ps, scan_en held at 0, 17 scan_in bits held at 0
  PASS  budget ff s_data hold  2048 bits, worst margin +8.0 ps at s_data[1683]
  PASS  budget ff st_data hold 72 bits, worst margin +25.2 ps at st_data[63]
  VIEWS PASS

All 44 port budget lines passed; the worst margins are those of record
views for top-07.

Surviving mutants
=================

Seven mutants of the two runs survive. None of them changes anything that
the specification lets a user observe, so no test can catch them, and none
was written. The reasons come from the RTL and the specification. The two
canonicalization mutants were also simulated, on mutated copies wider than
the drawn ones (every lane, and score position 0 of every tile), against a
stimulus that puts -0 and subnormals at every lane and score position; both
copies passed the testbench. The store bypass was probed on five tests of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no port can show it
   * - tile 0, ``exponent_zero`` of lane 5's canonicalization never true
     - A score with a zero exponent field then enters the subtract raw
       instead of as +0. The subtract already takes it as zero, so only its
       sign differs, for -0 and negative subnormals. That sign changes the
       difference only if m' is a negative normal number, and m' is at
       least the row's block maximum, in which the same score counts as +0.
   * - tile 4, bit 6 of lane 2's E4M3 byte stuck at 0
     - Bit 6 is the top bit of the E4M3 exponent, set only for values of 2.0
       and above. The difference d is never above 0, so p is never above
       1.0 (``0x38``), and the bit is always 0.
   * - tile 30, the block maximum register loads on every cycle
     - The register still holds the right value in the cycle its valid bit
       is high, and the top reads it only at its take strobe, which falls in
       that cycle. The tile's ports are not part of the specified interface.
   * - top 0, tile 6's store bypass never taken
     - The bypass serves an m' written in the same cycle as the row's first
       read. At LANES = 8 a row's last write comes at least 57 cycles
       before its first read, and the maximum pass has a fixed latency of
       at most 23 cycles, so the case never arises. The probe found at
       least 34 cycles between the two on every row.
   * - top 9, ``exponent_zero`` of tile 4's row maximum, score 0, never true
     - -0 and subnormals then enter the compare raw. Their keys keep value
       order, so the maximum can only turn from +0 into -0 or a subnormal.
       Every later step takes a zero exponent as zero, so a, l, the masked
       flag and every p stay bit for bit the same.
   * - top 105, tile 5's entry clock gate never closes
     - Every register behind the gate has its own enable, or is a valid bit
       that falls to 0, so only power changes. The testbench cannot see
       the tile's clock, and the power runs measure the whole block.
   * - top 109, tile 5's sum valid bit loses its reset
     - Its input is reset, so the bit clears at the second reset edge.
       Even a reset seen at one edge only gives one spurious strobe at the
       tile, which the top does not read; it reads the sums only at its own
       take strobe, after each real sum has loaded them.

The bypass of the fourth row is logic that the function never uses at
LANES = 8. It is listed as open, because its removal is an RTL change and
needs a new layout.

Not run
=======

The sign-off command states these limits of its own runs in their reports;
they are listed here as they stand, and none is a pass by itself:

- drc ran the deck on sampled windows, 36 of the tile's 70 and 562 of the
  top's 2,809, at release too; the router reports no violation over the
  whole layout. Markers in rules that the kit's own blocks break (14,215 in
  the tile, 556,238 in the top) are not judged.
- The rtl check is not a full proof: 341 of the tile's 9,866 compare points
  and 82 of the top's 73,163 rest on 20,000 random cycles. The equiv check
  proved every output, register, clock, reset and macro input of the final
  netlists equal to the synthesized ones, with scan_en at 0 and the scan
  outputs left out.
- lvs traced the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, so no device was extracted, the RAMs are black boxes taken as
  their LEF pins, and the tiles inside the top are traced to their pins.
- The kit has no antenna rules, so antenna is not applicable.
- One set of RC rules serves the slow and the fast corner, and the timing
  has no crosstalk; the 5% derates stand in for it.
- Power has no glitch power (activity from a run without cell delays), and
  the RAMs' power and their share of IR drop are estimates from the
  typical view.
- Paths that touch a RAM are timed on its typical view only.
- core_rst_n and ring_rst_n are timed by their maximum delay alone, with no
  port budget.
- crossings checks structure only (Gray coding, pulse widths and data
  stability are left to the testbench), and mode shift was not searched.

``make ci`` was not part of this run.
