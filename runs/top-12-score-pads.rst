=====================================================
Top route stage gate, shared score pads, tile clocks
=====================================================

.. sectnum::

Release 1.3 (commit 48189e2) signed off, but the CI run on it failed after
2,740 s at the top's route stage gate, with hold at FF of -7.2 ps:

::

   setup                9.8 ps  ok
   hold                -7.2 ps  FAIL
   flow_gate: build/smx_top/route: FAIL (hold)

The release run does not call the stage gates, and the CI run had not been
made on that commit. The same run also showed the top's ECO stage at
1,560 s, against 570 s on commit 278167e. This record covers the cause of
both, the trials that followed and the hold cells at the score inputs,
which stayed over the aim of 5,000 in release 1.3.

Route stage hold
================

The failing path runs from ``u_buffer_ctrl.read_rows[1][42]`` to
``u_row_stats.sum_stage_valid[5]``, whose capture clock comes through two
clock gates and reaches the register 86 ps after the launch at FF. The
route stage's repair ended at +5.2 ps of hold on the layout tool's own
extraction, and the report's extraction then read -7.2 ps. The next table
gives the worst hold at FF and the capture clock's arrival on release
1.3's route stage database, with each extraction loaded in one session.

===========================================  ============  ============
Extraction                                   hold at FF    capture clock
===========================================  ============  ============
OpenROAD's, as the reports and sign-off      -7.2 ps       316.3 ps
layout tool's, selective (the repair's)      +2.9 ps       303.1 ps
layout tool's, every net priced exactly      +2.9 ps       303.1 ps
layout tool's, resistors up to 5,000 ohm     +3.9 ps       305.6 ps
===========================================  ============  ============

The whole difference lies on one gated clock net, ``_029559_``, from its
root buffer (BUFx24) to the leaf buffer of the row statistics: 65.8 ps
against 55.9 ps. It is the case of record top-09-area-and-hold, a long
wire whose coupling OpenROAD's extractor puts at the far end, and no
option of the layout tool's extractor gives OpenROAD's figure. The route
stage therefore now ends with one hold round on the report's extraction
when hold at FF misses there, with the ECO's hold hook, placement and
routing procedures. The ECO still takes these cells out with the others
and sizes them anew.

ECO run time
============

In release 1.3 the route stage held every clock net above the leaf
buffers to M6 and M7 and to its priced length, the trees behind the clock
gates included. Each detailed route of the ECO then took 145 to 308 s.
Trial A held only the trees that start at a clock port (91 nets against
216). Its ECO's detailed routes took 1 to 18 s, and the stage 593 s.

Trial A's final report placed tile 6 at +31.0 ps at SS, 10.7 ps later than
in release 1.3. Its clock passes a net named as a leaf,
``clknet_leaf_0_core_clk``, that also drives a buffer of the next level,
and neither list held it. Its stage to ``clkbuf_3_0__f_core_clk`` took
70.9 ps against 60.2 ps. Trial C therefore held every net of the port
trees that drives a clock buffer, whatever its name (156 nets).

Score input hold cells
======================

Each score bit reaches the head register through its multiplexer and the
skid register directly. On release 1.3's final database 4,096 registers
captured from ``s_data``, their clocks lying -12.6 to +16.8 ps from the
mean at FF, and they carried 2,993 hold cells, each end padded on its own.
The input delay counts from a register near the mean, whose early arrival
at FF is 258.2 ps, while a capturing register's late arrival is about
300 ps. The derate on the clock insertion thus leaves about 20 to 30 ps of
hold to pad at each bit, the same at both ends.

The ECO's first hold round now puts one delay cell behind the input
buffer of each bit whose ends miss the margin of 8 ps, sized by the
shortfall (``flow/top/score_pads.tcl``), and steps it up or down once more
by the timer. The repair then pads only the ends still short. In trial A
this placed 1,800 shared cells. In trial C2 it placed 1,596 (80 HB1, 118
HB2, 263 HB3 and 1,135 HB4), and the score input class fell from 2,993 to
1,639 cells.

Tile clocks in the pull
=======================

Trial C placed tile 4 at +31.8 ps. The ECO's port register pull now also
takes the tiles' clock pins, each with its offset taken as the pin's
arrival plus its view's latency, as ``clock.rpt`` gives it
(``flow/top/tile_clocks.tcl``). In trial C2 the pull resized tile 4's leaf
buffer from BUFx8 to BUFx3 against an estimate of 27.1 ps. The estimate
leaves out the view latency's rise with the slew at the pin (197.4 to
199.7 ps), and the tile ended at +30.3 ps. Trial C3 lowered the pull's aim
from 3.5% to 3% of the period to leave room for that. Its port register
pulls above the clock gates then moved tile 4 to +39.0 ps, where no move
gained enough, and it ended at +39.8 ps. The aim stays at 3.5%.

Trials
======

Each trial ran from release 1.3's clock tree stage. The next table gives
the flow's reports, from the route stage on with OpenROAD's extraction.
Delay cells that other repairs add under other names (rebuffers) are not
counted as hold cells. They numbered 265 in release 1.3 and 403 in trial
C2.

=======================================  =========  =========  =========  =========  =========
Figure, top                              rel. 1.3   A          C          C2         C3
=======================================  =========  =========  =========  =========  =========
trunks held                              216        91         156        156        156
tile pull, aim                           no, 3.5%   no, 3.5%   no, 3.5%   yes, 3.5%  yes, 3%
setup at SS, route stage                 +9.8 ps    +23.8 ps   +7.7 ps    +7.7 ps    +7.7 ps
hold at FF, route stage                  -7.2 ps    +2.1 ps    +5.1 ps    +5.1 ps    +5.1 ps
ECO stage run time                       1,560 s    593 s      667 s      575 s      625 s
setup at SS, final                       +29.2 ps   +40.5 ps   +24.1 ps   +24.1 ps   +24.1 ps
hold at FF, final                        +8.1 ps    +8.1 ps    +8.1 ps    +8.1 ps    +8.1 ps
hold cells                               5,916      4,761      4,391      4,408      4,350
score input registers (D)                2,993      1,834      1,637      1,639      1,637
scan inputs (SI)                         877        897        881        880        877
distribution stages (D)                  1,537      1,569      1,465      1,463      1,437
row statistics                           322        279        261        276        252
tiles from the mean, SS, latest          +24.3 ps   +31.0 ps   +31.8 ps   +30.3 ps   +39.8 ps
port registers, worst, SS                25.4 ps    27.5 ps    25.7 ps    25.7 ps    25.2 ps
=======================================  =========  =========  =========  =========  =========

Trial A's route stage did not need the new hold round. Trial C's placed
36 cells. The sign-off command's slack and electrical checks, run alone
on trial A's final layout, passed with setup +40.8 ps at SS and hold
+7.9 ps at FF. Trial C2's settings went into the release run. A trial B,
which kept the gated trees held and added only the hold round and the
shared pads, was stopped in its ECO once trial A had shown the run time.

Not checked
===========

- Tile 4 lies 0.3 ps beyond the plan's 30 ps at SS in trial C2. The pull's
  estimate of a tile's move leaves out the view latency's dependence on
  slew, which was not mended.
- The distribution stages still carry about 1,460 hold cells. On release
  1.3's layout a stage-0 register of tile stage 0 was clocked 65 ps ahead
  of the stage-1 register it drives, each behind its own clock gate, and
  the tree builder does not balance gated trees against each other.
- Trials A, C and C3 were not taken through the sign-off command but for
  trial A's slack and electrical checks.
