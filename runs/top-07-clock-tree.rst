=======================
Top clock tree redesign
=======================

.. sectnum::

The top of record top-06 missed the port register skew at sign-off (45.9 ps
against 42.35 ps at SS in func), needed 21,560 hold cells, a quarter of its
90,780 routed cells, and kept only +3.0 ps of hold at sign-off. All three
came from one cause: a clock latency of about 514 ps at SS and 313 ps at FF
at the top's registers, over twice the tile's, on which the 5% early and late
derates open a gap of about 10% wherever a launch and a capture share little
of the tree, and at every port register, whose budget counts from a register
elsewhere in the tree. The tree was rebuilt for a short latency and the hold
repair given delay cells.

Cause
=====

The builder's tree of record top-06 climbed from the south pin to the middle
of the south arm, then branched back down to the feeder at the south edge,
through eight to ten levels of BUFx12 at about 45 ps each at SS. Levels four
to six were mostly single buffers on wires of a few microns, which pad the
near branches out to the slowest one. Two trials found what sets the slowest
branch:

- With the tile clock pins taken off the tree, the mean arrival at the top's
  registers fell only from 514 to 489 ps at SS. The tiles' view latency
  (about 200 ps at SS) does not set the top's latency, so a faster tile tree
  would not shorten it either.
- The farthest registers, the distribution stages of tiles 6 and 7 and the
  A-operand registers on the west edge, lie about 540 um from the clock pin
  by Manhattan distance. On M5 (19 ohm/um) such a run costs about 0.45 ps/um
  with repeaters; on M6 and M7 (12 ohm/um) it costs about a third less.

Trials
======

Each trial ran the clock tree stage of the committed flow on the placement
of record top-06, at 4 threads, on estimated wires. Mean is the mean arrival
at the top's registers, offset the worst port register's distance from it.
Hold cells are those that the stage's repair inserted. Trials marked "tree"
stopped after the tree and the RAM taps.

=============================================  ============  ============  ===========  ==========  =======
Trial                                          Mean SS / FF  Offset SS/FF  Hold cells   Setup WNS   Time
=============================================  ============  ============  ===========  ==========  =======
record top-06 settings                         514 / 313     45.1 / 40.6   14,371       +11.2 ps    226 s
leaf clusters of 40 pins in 40 um              538 / 324     n/a           14,939       +8.8 ps     221 s
tile pins off the tree (tree)                  489 / 296     n/a           n/a          n/a         113 s
BUFx16f and BUFx24 added, BUFx24 root (tree)   499 / 313     45.3 / 32.3   n/a          n/a         128 s
the same, leaf slew aim 55 ps (tree)           457 / 290     23.2 / 23.0   n/a          n/a         126 s
the same, trunks on M5 to M7 (tree)            478 / 299     22.1 / 15.5   n/a          n/a         112 s
the same, trunks on M6 and M7 (tree)           434 / 265     19.6 / 14.8   n/a          n/a         122 s
M6 and M7, slew aim 55 ps (tree)               448 / 281     25.2 / 18.2   n/a          n/a         112 s
M6 and M7, full non-default rule (tree)        434 / 265     19.6 / 14.8   n/a          n/a         111 s
M6 and M7, leaf clusters of 40 (tree)          449 / 276     21.4 / 13.6   n/a          n/a         143 s
M6 and M7, clock gates copied (tree)           460 / 283     15.5 / 17.1   n/a          n/a         176 s
M6 and M7                                      434 / 265     19.5 / 14.9   11,004       +9.5 ps     216 s
M6 and M7, skew limit 25 ps                    470 / 297     18.3 / 13.5   14,396       +2.5 ps     239 s
M6 and M7, score registers 20 ps early         488 / 305     38.9 / 22.7   12,711       +3.2 ps     293 s
M6 and M7, HB delay cells, 8 threads           434 / 265     19.5 / 14.9   6,533        +9.5 ps     216 s
=============================================  ============  ============  ===========  ==========  =======

The trunk layers decided most. The builder prices trunks, the nets that
reach no register or macro pin, on the layers that the router will give them,
and on M6 and M7 it needed fewer repeaters. A tighter skew limit, larger
clusters, a looser slew aim and copied clock gates all made the tree later.
Asking for the score registers 20 ps ahead of the rest, so that their input
paths need less hold delay, made the whole tree 54 ps later and saved
nothing. The last trial, with the kit's HB delay cells open to the hold
repair, first stopped at the stage's scan chain check, whose trace did not
follow chains through a delay cell. The trace was mended, and the stage
then passed. Its hold cells are counted from the main pass of the repair.

Not tried: a branch of the tree shared by each distribution pipeline's
successive stages, and a hand-built trunk. The builder offers no way to keep
chosen registers on one branch short of building the branches by hand, and
the chosen settings already put every port register within 25 ps of the
mean.

Results
=======

The committed flow takes the trunks on M6 and M7, the larger buffers and the
delay cells. It also reads its constraints again once the wires are known, so
that the port budgets' reference register is picked on them, keeps
synchronizer first stages off the ends of the scan chains, and has the new
ECO stage. The table compares the top of record top-06 with the top of this
record, built from a clean clone of commit 4e3377b, both timed by the flow on
extracted wires at the end of the final stage.

===================================  ==================  ==================
Figure                               top-06              top-07
===================================  ==================  ==================
mean arrival, top registers, SS      about 514 ps        466.9 ps
mean arrival, top registers, FF      about 313 ps        295.2 ps
worst port register offset, SS       45.9 ps (sign-off)  28.3 ps
worst port register offset, FF       40.6 ps (stage)     24.9 ps
tile pin plus view, from the mean    -1 to +43 ps (SS)   -20 to +13 ps (SS)
setup WNS (flow)                     +6.6 ps             +1.7 ps
hold WNS (flow)                      +5.3 ps             +6.2 ps
hold cells                           21,965              15,460
cells                                90,780              84,145
SLVT share                           4.6%                5.3%
run time, clock tree stage           259 s               197 s
run time, route stage                397 s               251 s
===================================  ==================  ==================

The ECO stage moved two clock gates onto other leaf nets, which pulled eight
port registers from up to 32.8 ps to within the aim of 29.6 ps, and added
five hold cells on the scan inputs that the moves had cut short.

The hold cells fell by 30%. The table below splits them by the kind of
register that they delay, counting each chain once at its endpoint.

===================================  ==========  ==========
Endpoints                            top-06      top-07
===================================  ==========  ==========
score input registers (D)            6,950       3,968
distribution stages (D)              3,596       2,117
scan inputs (SI)                     5,797       4,861
other data inputs                    5,063       4,134
RAM inputs                           154         239
===================================  ==========  ==========

About 7,900 of the hold cells are HB1xp67, which delays about as much as a
BUFx2 and is the smallest of the delay cells. The rest are HB2 to HB4
(7,320) and buffers (211). The placement decides much of the count: one
build of commit ea597ec, with the same tree but the scan chains stitched in
the earlier order, which moved the placement, ended with 12,414 hold cells
(43% fewer than top-06), +39.6 ps of setup and a mean of 457.4 ps at SS.

Setup was lost: the flow ends at +1.7 ps against +6.6 ps, and sign-off
reads +8.3 ps against +13.1 ps. The worst paths are the row statistics'
decay and argument multiplies, 20 gates deep, whose launch register sits on
a late leaf of the row statistics' gated branch. The placement decides them
too: the build of commit ea597ec ended at +39.6 ps on the same tree.

Why not half
------------

The score input registers still take the largest share. Their budget counts
from one reference register, with which they share no part of the tree, so
their hold at FF needs about 10% of the latency (30 ps at 295 ps) plus the
8 ps uncertainty and the flop's hold time, against about 26 ps of input
buffer and wire. Halving the cells there would need a mean arrival of about
200 ps at FF, which a tree balanced to registers 540 um from its pin does
not reach. Asking for these registers early on purpose made the whole tree
later (last trials). The scan hops fell least, by 16%, because the chains are
stitched by place and not by branch.

What was not checked
--------------------

The tree trials were judged on estimated wires and at 4 threads, while the
committed flow runs at 8. A check of the layout of the first rebuild, with
the trunks on M6 and M7 and the delay cells but before the reference register
was picked again, passed sign-off's slack and electrical checks (36 of 36
and 13 of 13 items); its clocks check was stopped after 80 minutes, because
that layout had been replaced.
