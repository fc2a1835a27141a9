==========================
Top clock trunks as priced
==========================

.. sectnum::

In release 1.2 the clock tree stage placed every tile's clock pin within
25.1 ps of the top's mean register arrival at SS, and the routed tree then
clocked tile 4 at +65.2 ps, tile 3 at +34.2 ps and tile 6 at +31.5 ps,
against the plan's 30 ps. The tree builder prices its nets on M5 along
their pins' bounding box. The router was free to take the upper clock
nets onto any layer from M6 up, and wherever the tiles and RAMs crowd the
upper layers it went round them or down to M2.

Cause
=====

Tile 4 hangs below five tree nets. On the final database of release 1.2
the longest of them, ``clknet_2_0_0_core_clk``, which also serves tiles 3
and 7, routed 301 um against a bounding box of 225 um, with 18 um of it on
M2 in short jogs beside the RAM columns. Tile 4's pin arrival rose from
258.9 ps at the clock tree stage to 313.6 ps after routing, while the
mean rose by 18.5 ps. Record top-09-area-and-hold had estimated that
routing the upper nets as priced would put tile 4 near +8 ps.

Change
======

The route stage now lists every clock net above the leaf buffers (216 on
the top) and holds each to M6 and M7 and to at most 1.15 times its pins'
bounding box plus 10 um (``CLOCK_TRUNK_LAYERS``, ``CLOCK_TRUNK_STRETCH``
and ``CLOCK_TRUNK_ALLOWANCE`` in ``flow/top/config.mk``). The router takes
such nets first and gives way with them last. Ways into pins may leave the
layers. Nothing else in the flow changed, and the margins stay as they
were: hold uncertainty 8 ps, the ECO's hold margin 8 ps.

Trial
=====

The change was tried on a copy of release 1.2's build folder, from its
clock tree stage on, with the same commands given in the route stage's
hook. The next table compares the flow's final reports of release 1.2 and
of the trial. Flow figures from the route stage on are on the sign-off
extraction.

=========================================  ============  ============
Figure, top                                release 1.2   trial
=========================================  ============  ============
``clknet_2_0_0_core_clk`` routed           301.4 um      256.3 um
of it on M2 to M5                          28.2 um       0.2 um
tile 4 from the mean, route stage, SS      +51.6 ps      +19.8 ps
worst port register, route stage, SS       72.8 ps       40.2 ps
setup at SS, route stage                   +33.6 ps      +9.8 ps
hold at FF, route stage                    +3.9 ps       -7.2 ps
tiles from the mean, final, SS             -19.5 to      -14.3 to
                                           +65.2 ps      +24.3 ps
tiles from the mean, final, FF             -23.1 to      -18.0 to
                                           +46.0 ps      +16.2 ps
worst port register, final, SS and FF      33.3, 29.9    25.4, 20.7
setup at SS, final                         +22.9 ps      +29.2 ps
hold at FF, final                          +8.0 ps       +8.1 ps
hold cells, final                          6,414         5,916
score input registers (D)                  3,477         2,993
scan inputs (SI)                           902           877
distribution stages (D)                    1,558         1,537
placed cells, own                          68,236        67,772
SLVT cells                                 3,962         3,956
ECO stage run time                         526 s         1,655 s
=========================================  ============  ============

Every tile now lies within the plan's 30 ps at SS (tile 0 at +24.3 ps is
the latest), and the port registers lie closer to the mean than in release
1.1 (29.2 ps). The route stage's own repair ends at -7.2 ps of hold, which
the ECO's hold rounds then size once on the sign-off extraction. The hold
cells fell by 498, most of them at the score inputs, but stay over the aim
of 5,000.

The sign-off command's placement, slack and power checks, run alone with
``--record`` on the trial's layout with the tile's report in place, gave
setup +29.4 ps at SS, hold +8.04 ps at FF, a cell area of 12,481.7 um2
(12,516.2 in release 1.2) and 261.85 mW, and wrote them to
``runs/signoff.csv``. The worst setup path at the route stage, +9.8 ps,
recovered in the ECO.

The ECO stage took three times as long. Its detailed route after the hold
rounds spent most of that on a gated clock net
(``clknet_2_2_0__026470_``), whose list entry also holds it to M6 and M7,
and ended with 0 violations.

Not checked
===========

- The trial's figures are the flow's, but for those of the record run.
  The full sign-off runs of this change are those of its release run.
- The gated clock nets above their leaf buffers are held to M6 and M7
  too. Whether leaving them free shortens the ECO stage was not tried.
- The hold cells remain over the aim of 5,000. The score input registers
  still need 2,993 of them at a minimum input delay of 0.
