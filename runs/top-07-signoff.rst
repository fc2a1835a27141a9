===========================================
Sign-off of both levels from one clean clone
===========================================

.. sectnum::

Both levels were built from an empty build folder in a clean clone of commit
4e3377b: ``make -j2 signoff-tile gds-top SIGNOFF_JOBS=6`` (synthesis, layout
with the ECO stage, GDS, views and the tile's sign-off run), then the top's
sign-off run ``signoff run signoff/smx_top.toml -j 10 --record``, because
the rebuilt top's figures had moved away from ``runs/signoff.csv``. The
project's own target scripts (``make own-targets``) then ran on the same
databases, from commit a889d66, which changes only the flat timing script
and documents. The tile's and the top's final DEF were byte for byte those
of a build in the working checkout, and so was the tile's GDS.

Verdicts
========

The last lines of the two runs read::

  SIGNOFF PASS smx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS smx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone that has no lock folder beside
it; in the working checkout it passes at both levels (2 of 2 items). The
top's record check is not applicable in a run with ``--record``, which
wrote 14 figures into ``runs/signoff.csv``. Some of the top's lines::

  PASS  slack        36 of 36 items passed, 1309 s
  PASS  clocks       16 of 16 items passed, 6598 s
  PASS  crossings    5 of 5 items passed, 384 s
  PASS  ir           2 of 2 items passed, 2911 s
  PASS  drc          3 of 3 items passed, 6962 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s

  port_skew/func/SS/core_clk 0.030029 ns (at most 0.04235), u_feeder.skid_data[1597]$_DFFE_PP_/CLK at 0.4425, mean 0.4725; 0 of 4754 port registers over
  port_skew/func/FF/core_clk 0.028167 ns (at most 0.04235), u_feeder.skid_data[1533]$_DFFE_PP_/CLK at 0.329, mean 0.3008; 0 of 4754 port registers over
  drop/VDD 1.2536 % (at most 1.7), 8.77 mV at u_buf_1_1.u_ram (503.935, 237.048)
  drop/VSS 1.1773 % (at most 1.7), 8.24 mV at u_tile_6 (36.882, 319.941)

The top's run took 1 h 56 min at ``-j 10``, most of it in drc, routing and
the clock checks. The project's own target scripts all passed on the same
databases: scan shift through 4 of 4 tile chains and 17 of 17 top chains,
the four-state reset check, flat timing at SS and FF (setup +1.7 ps, hold
+5.1 ps), the floorplan checks of both levels (widest channel 11.93 um),
Vt mix (SLVT 20.74% in the tile, 5.35% in the top), gating share (99.60%
and 99.27%) and power at the three loads (record top-07-power).

Burn-down by class
==================

The table lists every item that failed in the top's last runs, its cause,
the fix at the cause and the figure before and after.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Class
     - Failing line and cause
     - Fix
     - Before and after
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.045932 ns (at most 0.04235)``, 7 of
       4,753 port registers (record top-06). The tree's latency of about
       514 ps at SS, built through ten levels of padded buffers, left the
       feeder's head registers 46 ps from the mean.
     - Trunks on M6 and M7 and larger buffers (record top-07-clock-tree),
       and the ECO stage's pull of port registers over 3.5% of the period.
     - 45.9 ps at SS, 7 over (top-06); 30.0 ps at SS, 28.2 ps at FF, 0 over (top-07)
   * - crossings
     - ``reset/core_rst_n: ... stage 1 of 2 (u_ring_reset_sync.meta_q)
       must feed one flip-flop of its own clock and nothing else, and feeds
       scan_out[16]`` (first clean build of the rebuilt top, commit
       ea597ec). Chain 16 held a synchronizer first stage at both ends of
       its placed order, and the rule then was only to reverse the chain.
     - The last flop that is no synchronizer first stage moves to the end
       of every top chain (commit 4e3377b).
     - 4 of 5 items, then 5 of 5
   * - levels
     - The top's levels check failed in record top-06 because the tile's
       GDS had been written again, with new time stamps, after the tile's
       own run.
     - The GDS is written without time stamps (record gds-reproducible),
       and ``make signoff`` runs the tile's sign-off before the top's on
       the same files.
     - 0 of 1 items (top-06); 1 of 1 (top-07)
   * - ir, record
     - In record top-06 both failed only on pending rows under which
       nothing failed any more.
     - The rows were removed before the run, as the command requires.
     - ir 2 of 3 and record 0 of 1 (top-06); ir 2 of 2 (VDD 1.25%, VSS 1.18%), record written (top-07)
   * - own check: flat timing
     - ``hold func FF -3.0 ps`` on the score inputs (own targets at commit
       4e3377b). Timed flat, the tiles' registers joined the mean of the
       clock's registers, and the constraints picked another reference
       register for the port budgets than the top's own timing does.
     - Each flat session takes the reference register that the top's final
       stage picked (commit a889d66).
     - hold at FF -3.0 ps, then +5.1 ps

Margins of the flow
===================

The flow repairs to its own extraction, which reads slack differently from
the sign-off run. The table gives the flow's figures at the end of the ECO
stage against the sign-off run's, at each corner, in mode func.

===========  ==========  ==========  ==========  ==========
Level        Figure      SS          FF          Sign-off
                                                 less flow
===========  ==========  ==========  ==========  ==========
tile, flow   setup       +6.5 ps     +186.2 ps
tile, s/o    setup       +13.5 ps    +186.7 ps   +7.0 / +0.5
tile, flow   hold        +21.2 ps    +5.1 ps
tile, s/o    hold        +21.1 ps    +4.7 ps     -0.1 / -0.4
top, flow    setup       +1.7 ps     +212.1 ps
top, s/o     setup       +8.3 ps     +207.8 ps   +6.6 / -4.3
top, flow    hold        +14.6 ps    +6.2 ps
top, s/o     hold        +11.4 ps    +5.3 ps     -3.2 / -0.9
top, flow    port skew   28.3 ps     24.9 ps
top, s/o     port skew   30.0 ps     28.2 ps     +1.7 / +3.3
===========  ==========  ==========  ==========  ==========

At SS, where setup binds, sign-off reads 6.6 to 7.0 ps more setup slack
than the flow, so the flow's setup margin (SETUP_SLACK_MARGIN) stays 0. At
FF, where hold binds, sign-off reads up to 0.9 ps less hold slack, and at SS
up to 3.2 ps less, so the flow's hold margin of 5 ps (HOLD_SLACK_MARGIN)
covers the gap with about 4 ps to spare. Sign-off reads the port registers
1.7 to 3.3 ps further from the mean than the flow; the ECO stage aims at
3.5% of the period (29.6 ps), which leaves about 9 ps under the limit of
42.35 ps. In record top-06 the same gaps were +6.5 ps for setup and
-2.3 ps for hold at FF.

What was not run
================

- ``make signoff`` was not run as one command. The clone ran ``make -j2
  signoff-tile gds-top``, the top's sign-off command with ``--record``, and
  ``make own-targets``, which is what ``make signoff`` runs, with
  ``--record`` added because the figures had moved.
- The own target scripts first ran from commit 4e3377b, where flat timing
  failed as in the table above; they were run again, all of them, from
  commit a889d66.
- The tile's run wrote no figures (no ``--record``). Its figures lie within
  2% of those committed from record tile-05, so its record check passed.
- The sign-off command's release bars (``--release``) were not run.
