==============================
ECO stage on the routed layout
==============================

.. sectnum::

Both levels now pass through an ECO stage (``make eco-tile``, ``make
eco-top``) between routing and the hand-off database. It extracts the
routed layout, times it at SS and FF, and mends what a sign-off run would
still report: setup, hold, slew and capacitance, and the clock arrival at
port registers against the mean arrival of their clock's registers. Its run
record is ``eco.rpt`` in the stage folder. This record gives what the stage
did on the tile and on a copy of the top's routed database of record
top-06.

Port register skew
==================

The top's sign-off run of record top-06 failed one item::

  fail port_skew/func/SS/core_clk: 0.045932 ns (at most 0.04235),
       u_feeder.head_data[467]$_DFFE_PP_/CLK at 0.5413, mean 0.4954;
       7 of 4753 port registers over

The seven registers are bits 462 to 468 of the feeder's head word. All of
them sit behind one clock gate (``clockgate$_1404``), whose output feeds
four leaf buffers (BUFx4) at x = 478 um, y = 61 to 95 um, with one to three
registers each. On the flow's extraction the gate's output arrives at the
mean itself (0.1 ps ahead of it at SS), and the leaf buffers below it add
another 37 ps. The flow's extraction reads the worst of them 7.2 ps earlier
than the sign-off run does (+38.7 ps against +45.9 ps), so the stage aims at
3.5% of the period (29.6 ps) on its own figures, against the
specification's 5% (42.35 ps).

The stage weighs three moves for each port register over the aim: moving a
clock pin, from the register's own up to its clock gate's, to another net
of the same clock within 20 um; resizing the buffer that drives the
register's net; and, for a register that is early at every corner, a buffer
of its own ahead of its clock pin. Each move is made on the spot, timed and
taken back before one is chosen, and none may raise the transition at a
clock pin over 40 ps at SS. A first version of the stage, without that
bound, moved all seven onto the gate's output net. That took them well
inside the aim, but the gate then drove them at 66 ps of transition at SS,
against 13 to 17 ps before. With the bound that move is refused, and the
stage made these changes instead (from ``eco.rpt``)::

  resized  u_feeder.head_data[467]$_DFFE_PP_  +38.7 ps  driver clkbuf_leaf_3__027874_ BUFx4_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 29.1 ps
  resized  u_feeder.head_data[463]$_DFFE_PP_  +38.6 ps  driver clkbuf_leaf_2__027874_ BUFx4_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 29.2 ps
  resized  u_feeder.head_data[462]$_DFFE_PP_  +36.8 ps  driver clkbuf_leaf_1__027874_ BUFx4_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 26.6 ps
  moved    u_feeder.head_data[464]$_DFFE_PP_  +37.2 ps  pin u_feeder.head_data[464]$_DFFE_PP_/CLK clknet_leaf_0__027874_ -> clknet_leaf_1__027874_, 28.0 ps
  removed  clkbuf_leaf_0__027874_             no load left

The smaller leaf buffers load the gate's output less, so the gate and the
leaves both switch earlier. Four nets were routed anew, no other wire
changed, and the router left no marker. The clock pin transition at the
seven registers went from 12.8 to 16.5 ps to 12.3 to 15.1 ps at SS.

Results
=======

The table below gives the figures of ``eco.rpt`` for the copy of the top,
on the flow's extraction. Port register offsets are against the mean
arrival of the clock's registers (490.8 ps at SS, 289.0 ps at FF), over
4,754 core_clk port registers.

======================================  ==========  ==========  ==========  ==========
Figure                                  SS before   SS after    FF before   FF after
======================================  ==========  ==========  ==========  ==========
setup WNS                               +6.6 ps     +6.6 ps     +212.8 ps   +212.8 ps
hold WNS                                +8.8 ps     +8.8 ps     +5.3 ps     +5.3 ps
slew and capacitance violations         0           0           0           0
worst core_clk port register offset     +38.7 ps    +28.2 ps    +22.1 ps    +22.1 ps
port registers over the aim (29.6 ps)   7           0           0           0
ring_clk worst port register offset     6.2 ps      6.2 ps      6.0 ps      6.0 ps
======================================  ==========  ==========  ==========  ==========

No timing repair was needed, so the repair hook did not run. The top's
final stage on the ECO database gave setup +6.6 ps, hold +5.3 ps and 90,779
cells, one fewer than the route stage.

The clocks group of the sign-off command was then run on that final DEF
(``signoff run signoff/smx_top.toml --only clocks -j 4`` with an output
folder of its own, 1 h 43 min, most of it in the timing sessions). Every
port skew and clock slew item passed, and the only failure is the pending
row of the item that now passes. The console and three items of its
``report.json`` read::

  FAIL  clocks       16 of 17 items passed, 6166 s
        fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row smx_top:clocks:port_skew/func/SS/core_clk: remove the row

  port_skew/func/SS/core_clk  pass  0.035362 ns (at most 0.04235), u_feeder.head_data[467]$_DFFE_PP_/CLK at 0.5307, mean 0.4954; 0 of 4753 port registers over
  port_skew/func/FF/core_clk  pass  0.020707 ns (at most 0.04235), u_relayout.a_valid$_DFF_P_/CLK at 0.3139, mean 0.2932; 0 of 4753 port registers over
  slew/func/TT                pass  30.83 ps (at most 60), u_feeder.g_tile_stage[2].word_q[2][38]$_DFFE_PP_/CLK; 0 of 21117 pins over

The worst register moved 10.6 ps earlier in the sign-off run (541.3 ps to
530.7 ps), as the stage's own figures had it (10.5 ps). The row in
``signoff/pending`` stays until a rebuilt top of record passes the same way.

The tile needed nothing. Its worst port register lies 9.7 ps from the mean
at SS and 8.6 ps at FF, setup is +8.0 ps and hold +5.5 ps, and no limit is
broken. The ECO stage then changes nothing, and its DEF is the route
stage's byte for byte. The record says so::

  Nothing was changed: the layout is that of the route stage.

The stage took 11 to 12 s on the tile at 4 threads and 10 s at 8, and
103 s and 111 s on the top at 4 threads (two runs).

Repeatability
=============

The tile was built from synthesis to the final stage at 8 threads, the
committed setting, after a build to the ECO stage at 4 threads. Both gave
the same route and ECO DEF byte for byte and the same ``eco.rpt``. The ECO stage on the copy of
the top was run twice at 4 threads and gave the same DEF, SPEF and
``eco.rpt``. The top was not run at 8 threads.

Moves that the top did not need
===============================

To exercise the other moves, the stage was run once more on the same copy
with an aim of 2.2% (18.6 ps), which 544 port registers missed. It moved 49
clock pins, resized 8 buffers and put 197 buffers ahead of early registers,
and the repair hook then added 17 hold buffers. 195 registers stayed over
that aim, the worst at +30.0 ps, setup stayed at +6.6 ps, hold ended at
+5.1 ps, and the router left no marker. That run took 8 min 48 s at 4
threads. This setting is not committed.

On the top of record top-07
===========================

The top of record top-07, with the rebuilt clock tree, went through the
stage in its clean-clone build of commit 4e3377b, at 8 threads, in 118 s.
Eight port registers lay over the aim, the worst 32.8 ps ahead of the mean
at SS. The stage moved two clock gates onto other leaf nets and the hold
repair added five delay cells on the scan inputs whose hold the moves had
cut. From ``eco.rpt``::

  moved    u_feeder.head_data[1599]$_DFFE_PP_        -32.8 ps  pin clockgate$_1566/CLK clknet_leaf_66_core_clk -> clknet_leaf_159_core_clk, 9.6 ps
  moved    u_row_stats.running_max[1][3]$_DFFE_PP_   +30.3 ps  pin clockgate$_2061/CLK clknet_leaf_106__026470_ -> clknet_leaf_21__026470_, 15.7 ps

======================================  ==========  ==========  ==========  ==========
Figure                                  SS before   SS after    FF before   FF after
======================================  ==========  ==========  ==========  ==========
setup WNS                               +1.7 ps     +1.7 ps     +212.2 ps   +212.1 ps
hold WNS                                +17.1 ps    +14.6 ps    +6.2 ps     +6.2 ps
worst core_clk port register offset     -32.8 ps    -28.3 ps    +26.2 ps    -24.9 ps
port registers over the aim (29.6 ps)   8           0           0           0
======================================  ==========  ==========  ==========  ==========

Ten nets were routed anew, and the router left no marker. The tile's stage
changed nothing, as before.

What was not checked
====================

- On the copy of record top-06 the stage ran with the environment of
  ``make eco-top``, not through make. The top of record top-07 went through
  it by make.
- Only the clocks group of the sign-off command was run on the top copy
  after the ECO. Slack, electrical, drc, lvs and the other groups were not
  run again, nor any sign-off run on the tile, whose layout is unchanged.
- The stage times SS and FF only. Clock pin transition at TT, which the
  sign-off run limits to 60 ps, is held by the 40 ps bound at SS, and was
  seen at TT only in the sign-off run on the top copy.
- The router's stop on a pin with no access point (DRT-1231), which the
  stage answers by routing every signal net again, did not occur, so that
  branch has not run.
- ``make ci`` with the stage was run on a clone of commit ea597ec whose
  layout stages were already built (ci: PASS in 1,444 s), not from an
  empty build folder.
