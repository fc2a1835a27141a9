===================================
Top clock tree and RAM clock taps
===================================

.. sectnum::

The top's core_clk tree drives 20,818 sinks: the top's registers and clock
gates and the eight tile clock pins, whose timing views give the tiles'
own insertion delay (max_clock_tree_path, about 200 ps at SS and 122 ps at
FF at the pin's slew). The tree builder counts that delay for a macro sink,
so the tiles' pins are reached early and the top's registers late. The 16
RAM clock pins are taken off before the tree and tapped from it afterwards,
each through a buffer of its own beside the pin.

Cause
=====

A first tap chose, for each RAM, the tree net whose driver's arrival plus
a nominal 30 ps buffer delay came nearest to 60 ps ahead of the mean
arrival at the RAM's 273 driving registers, at SS only. The leads came out
between 29 and 78 ps at SS but between 7.5 and 48.5 ps at FF, where the
RAM's 50 ps hold binds, and tile 6's two RAMs took 107 and 110 hold
buffers (up to three on one input).

Guesses from the driver's arrival miss because the tap joins a trunk at
its nearest point, whose wire the guess leaves out. Three variants that
ranked nets by guesses alone (both corners, the branch of the driving
registers, the nearest pin's arrival) gave leads from -23 to 157 ps.

Fix
===

The nets are still ranked by the guess at both corners, but the best six
within twice the 40 um reach are now connected in turn, timed at SS and FF
on estimated wires, and the one nearest to a 60 ps lead at both corners
is kept (RAM_TAP_TRIES in flow/top/config.mk). A buffer delay scales
with the corner, while the lead is set by the branch structure, so a
single tap cannot give 60 ps at both. The best ones are off by about
22 ps in sum, and the RAMs in the north-west cluster by up to 76 ps.

Results
=======

The table below gives the leads at the end of the clock tree stage, after
setup and hold repair.

=============================  ==================  ==================
Figure                         Guess at SS         Six timed trials
=============================  ==================  ==================
lead at SS                     28.7 to 77.6 ps     26.5 to 71.4 ps
lead at FF                     7.5 to 48.5 ps      17.3 to 49.3 ps
hold buffers at RAM inputs     223                 0
longest hold chain at a RAM    3                   0
setup WNS after repair         +17.3 ps            +2.4 ps
hold WNS after repair          +5.1 ps             +5.1 ps
=============================  ==================  ==================

The table below gives the tiles' pins plus their view latency against the
mean arrival at the top's registers (585.6 ps at SS, 350.3 ps at FF), from
build/smx_top/cts/clock.rpt.

=============  ===========  ===========
Tile           SS           FF
=============  ===========  ===========
u_tile_0       +19.8 ps     +12.8 ps
u_tile_1       +15.8 ps     +8.5 ps
u_tile_2       +21.0 ps     +17.6 ps
u_tile_3       +16.8 ps     +12.6 ps
u_tile_4       +20.8 ps     +14.2 ps
u_tile_5       +22.3 ps     +17.4 ps
u_tile_6       +22.1 ps     +24.3 ps
u_tile_7       +23.0 ps     +21.3 ps
=============  ===========  ===========

Tree
====

core_clk has 1,328 buffers (BUFx4 to BUFx12 on M5, at most 20 sinks a
cluster, -max_skew 40 ps). The builder reports 382 to 595 ps of latency;
the timer puts the registers 118 ps apart with derates. ring_clk has 32
buffers over its 236 flops and 3 ps of skew, so it needs no buffer by hand.
Before repair the clock gates' enables missed by up to 312 ps, because each
gate sits near the root and its enable register at a leaf. Setup repair
closed them with sizing and 824 buffers.

Hold repair added 13,971 buffers: 2,359 drive a scan input, 2,834 a data
input, and 8,843 lengthen those chains. In a probe of an earlier tree, two
registers of one feeder stage were clocked 78 ps apart at FF, so chains
stitched by location need delay on many SI pins.

Scan
====

The trace of the 17 chains now follows clock inverters (CKINVDC) too,
which repair chose for one stage of chain 3's input at the north edge, and
follows up to 64 repeaters, since a chain's way from a tile to the north
pins is longer than six. All 21,046 top flops are traced after the tree
and after routing.

Not checked
===========

The leads and slacks are on estimated wires. The latency to the top's
registers (586 ps at SS) is over twice the tile's, so the 5% derates
weigh heavily on paths between far branches; whether sign-off's skew and
port-skew checks pass was not run.
