===========================
Tile synthesis at LANES = 8
===========================

.. sectnum::

The tile was synthesized at the SS corner (0.63 V, 100 C) from the full RTL
with LANES = 8, at high effort, with LVT, RVT and SLVT libraries, registers
kept one for one with their stored polarity, and fine clock gates inferred
from register enables on ICGx1_ASAP7_75t_L. Flops are LVT only.

Cell count
==========

The table below compares the first synthesis with the planning estimate of
36,000 cells.

==========================  ============  ===========
Item                        Plan          Synthesis
==========================  ============  ===========
cells                       36,000        28,578
registers                   (not given)   3,237
clock gates                 (not given)   483 + 1
flops behind a fine gate    at least 92%  97.4%
cell area (um2)             3,960         3,661
SLVT share                  at most 35%   23.3%
==========================  ============  ===========

The count is 21% under the plan. The RTL changed between the first runs
(3,245 and then 3,237 registers); the figures above are those of the last. A synthesis that kept the module hierarchy
(low effort, 32,400 cells) shows where the difference lies: an exponent
lane takes about 3,300 cells against the 3,600 planned (log2e multiply 875,
subtract with alignment 1,200, exp2 with its table 1,100, rounding 90), and
the tile's own boundary and pipeline registers take 2,900 against 3,000.
Flat synthesis shares logic between the lane stages, which brings a lane to
about 3,000. The architecture's figure of 36,000 is therefore an
overestimate of the lanes, not a sign of missing logic. The register record
holds 3,286 bits of the RTL, of which 3,237 have a flop. The other 49 are
never read and are dropped: the sign bit and bit 31 of the subtract and
scale stages of every lane (u_sub.y[31], u_scale.y[31],
u_scale.product_sign). They are left for the RTL to remove.

Port timing in synthesis
========================

The first run's estimate missed the clock by 34 ps, on the path from the
p_valid register to its output port, which had 79 ps of the period left.
Synthesis counts an output delay from the clock source and subtracts its
estimated tree depth (130 ps) from the time at the port. The tile's budgets
count from the mean clock arrival at the registers (at_mean_arrival behind
the tree), so that subtraction does not apply. The synthesis script now sets
a zero clock latency after reading the constraints, so that the clock
arrives as given at ports and registers alike. The log lines are kept in
tools/logs/tile-01-synthesis.txt.

The table below gives the estimate before and after.

======================  ==============  ================
Figure                  Before          After
======================  ==============  ================
estimated slack         -34 ps          0 ps
latest path             p_valid port    lane multiply
cells                   28,573          28,578
registers               3,245           3,237
======================  ==============  ================

The latest path after the change runs from the subtract into the log2e
multiply of a lane (g_lane[n].u_lane.u_sub.y to u_scale.product_high),
which is the expected critical path of the tile. The estimate meets the
clock with no margin; the layout of record tile-02 meets it by 10 ps.

Not checked
===========

Equivalence of the netlist with the RTL was not run in this record. The
hints and stages for it are written to build/smx_tile/synth/hints and
build/smx_tile/synth/stages.
