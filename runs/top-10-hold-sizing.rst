=======================
Top hold sizing, once
=======================

.. sectnum::

At commit ``027d3d6`` the top ended with 15,847 hold cells against an aim of
5,000. Record top-09-area-and-hold showed that most of them were sized for
clock arrivals that the routed tree does not have: the clock tree and route
stages repair hold on estimated wires and on global routes, and the ECO then
moves the port registers' clocks. This record covers the change that sizes
the top's hold cells once, on the routed and extracted layout, and three
attempts that did not enter the flow.

Over-padding
============

On the final database of commit ``027d3d6`` most hold cells had 20 to 30 ps
of slack at FF at their own outputs, against the ECO's margin of 8 ps. The
worst case found was ``s_data[1059]`` into ``u_feeder.skid_data[1059]``,
with six hold cells in series and +83.8 ps of hold slack at FF. Each stage
had padded its ends for its own picture of the clock, and no later stage
takes a cell out.

Strip and repair
================

The ECO now takes every hold cell of the earlier stages out after its
repair rounds, routes the freed nets again and repairs hold on the
extraction that sign-off uses, with the unchanged margin of 8 ps and
hold uncertainty of 8 ps (commit ``7e9cae5``, ``flow/top/hold_recovery.tcl``).
The hold rounds pad only the ends that miss the margin (commit
``48b8aeb``). The tile's ECO is unchanged, and its database came out
byte for byte the same. The ECO's reports on the new flow read:

::

  removed 12325 hold cells; 8101 nets to route again
  after the strip: setup at SS +41.9 ps, hold at FF -111.6 ps
  round 1  hold at FF -111.6 ->   +7.9 ps, 6409 cells placed or moved
  round 2  hold at FF   +7.9 ->   +8.0 ps, 11 cells placed or moved

The next table compares the two final databases on the same netlist, each
hold cell counted once at its endpoint (``hold_cells.rpt``) and each placed
cell by ``scripts/cell_classes.py``. The figures of the new flow come from a
build of commit ``53d3fad`` from an empty build folder.

==================================  ============  ============
Figure, top                         027d3d6       53d3fad
==================================  ============  ============
score input registers (D)           6,350         3,477
scan inputs (SI)                    2,643         902
distribution stages (D)             4,869         1,558
row statistics                      n/a           285
relayout                            n/a           130
RAM inputs and other                n/a           62
hold cells, total                   15,847        6,414
placed cells, own                   77,669        68,236
setup at SS, flow                   +20.0 ps      +22.9 ps
hold at FF, flow                    +8.3 ps       +8.0 ps
tile 4 from the mean at SS          +65.0 ps      +65.2 ps
port registers, worst at SS         n/a           33.3 ps
==================================  ============  ============

The classes of commit ``027d3d6`` other than the three largest were not
kept. On the new layout the scan shift simulation passed 17 of 17 chains,
flat timing passed (+20.4 ps at SS and +5.1 ps at FF, inside the tiles),
and the equivalence proof of the final netlist against the RTL passed.
The sign-off command's slack check, run alone with ``--record``, gave setup
+23.6 ps at SS and hold +8.0 ps at FF on this layout (release 1.1: +7.9 ps
and +0.16 ps), and its placement check a cell area of 12,516 um2 against
13,316 um2 at commit ``4ab206f``. The full sign-off runs are those of the
release (record release-1.2).

The top still has 6,414 hold cells against the aim of 5,000. The score
inputs hold 3,477 of them. Their registers are clocked through the upper
trunks that detour round the tiles (record top-09-area-and-hold), and the
minimum input delay of 0 leaves the clock insertion's derate to hold cells.

Attempts not in the flow
========================

Fit recovery. A first recovery removed only the hold cells whose end had
more slack than the cell's delay above the margin. With the escaped
instance names read wrongly it removed 7,220 cells and ended with 8,575
and setup +14.9 ps; with the names read correctly it removed 45, because an
end's worst slack counts paths that do not pass the cell. The full strip
replaced it.

Clock tree repair on the routed top. A repair of the clock tree after
routing lowered the top's skew from 200 to 163 ps, but setup at SS fell by
1.2 ps and hold at FF by 6.9 ps, and the round was undone.

Tile clock pull. Moving a tile's clock pin, or the input of its leaf
buffer, to another tree net within 200 um was tried twelve times. Moving
the input of tile 4's leaf buffer (``clkbuf_leaf_4``, at 187.9, 50.5 um)
from ``clknet_3_3__f`` to ``clknet_1_0__f`` timed tile 4 at about -14 ps at
SS, but every such move gave slews of 60 to 360 ps on the direct long
wire. A usable move needs a buffered tap on a planned trunk, as record
top-09-area-and-hold derives.

Not checked
===========

- The tiles' clock window is missed: tile 4 at +65.2 ps, tile 3 at +34.2 ps
  and tile 6 at +31.5 ps from the top's mean at SS, against 30 ps.
- The planned trunk of record top-09-area-and-hold was not built.
- The strip routes the freed nets again, so the final wires differ from the
  route stage's. The setup and hold figures above are the flow's on the
  sign-off extraction.
