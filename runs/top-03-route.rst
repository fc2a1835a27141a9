===========================
Top routing and the M6 halo
===========================

.. sectnum::

The first detailed route of the top left 20 violations, all on M6 at the
east edge of tile 7, and the extraction that follows refused the layout.
A halo around every macro in the power grid removed them.

Cause
=====

The router's summary placed every marker at x = 198.00 um, 0.106 um east
of tile 7's edge (x = 197.894 um), at the heights of the core grid's M6
straps (3.66 um plus multiples of 5.4 um)::

   Violations left: 16 Short on M6, 4 Metal Spacing on M6.
     2 at ( 198.00 289.73 ) - ( 198.06 290.05 ): pins or wires hemmed in by obstructions or supply wires
     2 at ( 198.00 300.51 ) - ( 198.06 300.80 ): pins or wires hemmed in by obstructions or supply wires
   [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

The power grid cut the core's M5 and M6 straps at each macro's own
outline, and the cut ends fell wherever the strap pattern allowed. Beside
tile 7 one end came within 0.11 um of the tile's M6 pins on its east edge,
which carry the write and read words. At the other tiles the gap was
0.59 um or more, and no marker appeared there.

Fix
===

The tile and RAM grids in flow/top/pdn.tcl now take a halo of
MACRO_HALO (1.08 um), so the core straps stop at least that far from every
macro. At the same height beside tile 7 the strap now starts at
x = 203.4 um. The grid check passed with 75 bumps on each rail.

Results
=======

The table below compares the two route stages. The second run also came
from a new clock tree (the placement moved with the grid), whose setup
repair had stopped at -53.7 ps; the route stage's own repair closed it.

=================================  ==================  ==================
Figure                             No halo             Halo 1.08 um
=================================  ==================  ==================
global route edges over capacity   3,803 (3,967        2,623 (2,718
less 25% adjustment                tracks)             tracks)
edges over full capacity           0                   0
first detailed route               344 s               41 s
router violations at the end       20 (M6)             0
setup WNS, extracted, SS and FF    +14.6 ps            +0.6 ps
setup TNS                          0                   0
hold WNS, extracted                +9.3 ps             +8.9 ps
cells                              n/a                 89,637
route stage runtime                failed              138 s
=================================  ==================  ==================

The congestion that remains lies in the 12 um gaps between the cluster
rows, beside the west column (x = 152.8 um, y = 161.9 um, 146%), under the
north-west clusters (y = 260.5 um) and in the mouths between stacked RAMs
(235.4, 100.9 um). Every such edge still has free tracks, and the detailed
router closed them.

Not checked
===========

These slacks are the flow's own on its own extraction. Hold took 6,099
buffers at the global route and 864 after detailed routing, on top of the
clock tree stage's, which record top-02 discusses. The sign-off command
was not run on this layout.
