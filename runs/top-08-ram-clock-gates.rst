==========================
Top with RAM clock gates
==========================

.. sectnum::

Release 1.0's power record showed the sixteen score buffers drawing 52.9 to
55.3 mW at every load, because each RAM's clock pin toggled in every cycle
and the kit's RAM view charges 1.345 pJ to every edge. With the RAMs the
block's idle and decode power were 25.0% and 41.2% of full load. This
record covers the change that gates each RAM's clock on its accesses: the
plan and its review, the RTL, three faults that the first layouts showed,
and the figures of the released layout against release 1.0.

Change
======

``smx_score_ram`` now clocks its RAM through ``smx_clock_gate``, enabled by
the RAM's own chip enable and the top's reset stage ``core_rst_q``, and
opened by ``scan_en`` in shift (commit 88681ca). The specification's
section on score buffer clock gates gives the enable of each RAM, its budget
and the behaviour in reset, shift and capture. A review that saw only the
requirements and the revised specification sections found four moderate and
six minor faults (rows D1 to D10 of the design review), and the
specification was fixed before the layout.

The tile is unchanged. Its synthesis, layout and GDS come out byte for byte
those of release 1.0.

Function
========

The sign-off command's function checks ran on the top with the locked
testbench (``--only lock,design,bench,coverage,mutants``): bench 15 of 15,
coverage 3 of 3 and mutants 2 of 2 passed. One new mutant survives, drawn
in ``u_buf_0_0``::

  survivor 22 (all): rtl/lib/smx_score_ram.sv:23: u_buf_0_0.clock_en stuck at 1

It keeps that RAM clocked in every cycle, which costs power and changes
nothing at the ports, so no testbench can catch it. The testbench is locked,
and the survivor is listed. The RAM clock toggle rates of the power run
show the gates closing at idle and in idle tiles (section 5), but that run
is not a mutant test.

Layout
======

Three faults came up in turn, each on the top's flow in a build folder that
held release 1.0's tile.

Gate size
---------

The first clock tree stage took each gate's clock pin off the tree and
tapped it from the register tree, as the tap buffers of release 1.0 had
been. The RAM clocks then ran 0.4 ps ahead of their driving registers to
32.8 ps behind them at SS, against a plan of 20 to 65 ps ahead. The RTL's
ICGx2 (RVT) takes about 100 ps at SS to drive the RAM's 25 fF clock pin,
with a 170 ps transition, where the BUFx4 tap took about 45 ps. The stage
now swaps each RAM gate for an ICGx5 of the LVT library, which has the same
function and takes about 50 ps (``RAM_GATE_CELL``), and places it beside
the RAM's clock pin before the tree is built. The leads after the tree
were 18.5 to 93.2 ps at SS and 15.2 to 60.9 ps at FF.

Late trunk
----------

On extracted wires after routing, 238 port registers lay over the limit of
42.35 ps from the mean arrival at SS, the worst 62.0 ps late
(``u_relayout.a_data[30]``), and the ECO stage left 147 over it. The clock
buffers' arrivals were compared on the same routed database with estimated
and with extracted wires. They agree to about 9 ps on average, except below
one trunk net::

  clkbuf_4_2__f_core_clk output   -4.5 ps  (extracted less estimated)
  clkbuf_5_2_0_core_clk input    +36.9 ps
  clkbuf_6_2__f_core_clk output  +54.6 ps

The net ``clknet_4_2__f_core_clk`` (BUFx12 at 231, 97 um) routes 264 um to
loads about 40 and 60 um away, because its horizontal run on M6 must pass
round a tile, which blocks M6 for the top. The tree builder had priced it at
about 150 um. Every register below it, among them the score input buffer's
head and skid registers and the west A-operand registers, came out about
50 ps late.

The ECO stage's repair moved only clock pins below the clock gates, and
these registers sit behind gates, so no move gained enough. Trials on the
same routed database:

=====================================================  =========  =========  ==========  ===========
ECO trial                                              Offset SS  Over       Setup SS    Hold FF
=====================================================  =========  =========  ==========  ===========
committed settings (reach 20 um, 3 tries, 2 rounds)    56.4 ps    147        +3.7 ps     +5.2 ps
reach 60 um, 6 tries, 3 rounds                         58.1 ps    147        +0.5 ps     +5.2 ps
the router's own clock tree repair, 1 round            not kept   n/a        -46.3 ps    -43.8 ps
pins above the gates, reach 20 um                      29.4 ps    0          +1.7 ps     +5.2 ps
=====================================================  =========  =========  ==========  ===========

With ``ECO_SKEW_ABOVE_GATES`` the walk from a port register goes on through
its clock gate to the root, port registers behind gates count below a trunk
pin, and the move within the aim that carries the most port registers goes
first. The repair moved one leaf trunk up a level and four clock gates onto
earlier leaves. The tile keeps the old behaviour.

Sign-off margins
----------------

A sign-off run with only the timing checks then failed hold at FF by
1.1 ps on two scan hops in the row statistics
(``u_row_stats.running_sum[59][30]`` to ``sum_collect_old[7][30]``), where
the flow read +5.2 ps, and read the score input paths at 0.0 ps of setup,
where the flow read +1.7 ps. On the hop the capture clock's last leaf
buffer reads 45.8 ps in sign-off and 38.0 ps in the flow, on the same
routed wires. The input paths carry up to three hold cells that the route
stage sized while their registers still hung below the late trunk, before
the ECO moved it earlier.

The top's ECO stage now keeps its own margins (``top.eco.HOLD_SLACK_MARGIN``
8 ps and ``top.eco.SETUP_SLACK_MARGIN`` 10 ps), and its setup repair shrinks
those hold cells:

=====================================================  ==========  ==========  ==========
ECO margins (hold, setup)                              Setup SS    Hold FF     Cells added
=====================================================  ==========  ==========  ==========
5 ps, 0 ps (as in release 1.0)                         +1.7 ps     +5.2 ps     140
10 ps, 0 ps                                            -0.4 ps     +9.3 ps     1,996
8 ps, 10 ps (committed)                                +11.2 ps    +8.0 ps     920
=====================================================  ==========  ==========  ==========

With 10 ps of hold margin alone the repair put more hold cells on the score
inputs and left one of them 0.4 ps short of setup. The committed margins
gave, in the same timing-only sign-off run, setup +7.9 ps at SS and hold
+0.2 ps at FF. The same pair of registers stays the worst hold path, now
through the capture flop's data input, because the flow's extraction reads
the capture leaf's input wire 7.8 ps faster than sign-off does (the scan
input of the same flop reads +19.2 ps in the flow). That difference was not
resolved.

Against release 1.0
===================

The released layout (record release-1.1) is compared with release 1.0 in
the next table. Sign-off figures come from the two release runs, flow
figures from the final stage's report, and the clock figures from the flat
timing script's clock report.

==========================================  ===================  ===================
Figure                                      release 1.0          release 1.1
==========================================  ===================  ===================
setup slack, sign-off, func at SS           +8.3 ps              +7.9 ps
hold slack, sign-off, func at FF            +5.3 ps              +0.2 ps
port registers from the mean, sign-off      30.0 ps              29.2 ps
port registers, flat clock report, SS       31.2 ps              36.4 ps
minimum period at the tile clock pin, SS    +5.7 ps              +5.7 ps
flat timing, setup at SS and hold at FF     +1.7 ps and +5.1 ps  +6.5 ps and +5.1 ps
setup and hold, flow (final stage)          +1.7 ps and +6.2 ps  +11.2 ps and +8.0 ps
tiles' mean from the top's, SS (flat)       -36.3 to -3.5 ps     -16.0 to +62.2 ps
RAM clock lead, SS                          31.9 to 62.9 ps      12.5 to 100.9 ps
RAM clock lead, FF                          19.1 to 39.7 ps      9.4 to 73.5 ps
hold cells                                  15,460               9,964
routed cells (flow)                         84,145               78,222
placed cells (sign-off)                     84,121               78,198
synthesized cells (sign-off size check)     53,146               53,271
synthesized cells (synthesis report)        53,170               53,295
SLVT share                                  5.35%                3.92%
static IR drop, VDD and VSS                 1.25% and 1.18%      1.08% and 1.17%
==========================================  ===================  ===================

Seven figures got worse.

- Setup at SS fell from +8.3 to +7.9 ps in sign-off, on the score input
  path ``s_data[1397]`` to ``u_feeder.head_data[1397]``, which carries the
  hold cells of a port register on the late trunk.
- Hold at FF fell from +5.3 to +0.2 ps (0.16 ps) in sign-off. The worst
  path runs in the row statistics from ``running_sum[59][30]`` to
  ``sum_collect_old[7][30]``, whose capture leaf sign-off reads 7.8 ps
  slower than the flow (section 3.3). The ECO's hold margin of 8 ps in the
  flow covers that only just.
- The port registers lie further from the mean in the flat clock report
  (36.4 against 31.2 ps at SS), because the ECO pulled the late trunk's
  registers to within its aim of 29.6 ps of the mean that it measures, not
  to the mean.
- The tiles' clocks reach tiles 4 and 5 62.2 and 49.1 ps after the top's
  mean at SS, against 3.5 to 36.3 ps before it in release 1.0. Their entry
  pins lie in the south-west, below the same region of the tree that the
  routed trunk made late, and the ECO moves only port registers. Paths into
  and out of the tiles meet the flat timing (+6.5 ps setup, +5.1 ps hold),
  and the worst of them lie inside the tiles.
- The RAM clocks of ``u_buf_7_0`` and ``u_buf_7_1`` lead their registers by
  only 12.5 ps at SS and 9.4 ps at FF, under the plan's 20 and 10 ps, and
  that of ``u_buf_2_0`` by 100.9 ps at SS, over the plan's 65 ps. The taps
  are chosen on estimated wires. Hold cells make up the RAM inputs' hold,
  and the sign-off slack check passes on every RAM pin.
- The top synthesizes to 125 more cells by the synthesis report (53,295
  against 53,170) and 125 more by the sign-off size check (53,271 against
  53,146), of which 32 are the gates and their enables, and the rest come
  from the mapping of the logic around them. That leaves 2,729 cells under
  the ceiling of 56,000.
- The top's mutants caught fell from 93.3% to 90% (27 of 30; limit 85%),
  because the draw took the new survivor of section 2.

The hold cells fell by 5,496, because the ECO moved the late trunk before
its own repair and then shrank the hold cells that the route stage had put
on the score inputs for it, and the routed cells fell with them.

The gates' enables, timed on the flow's extraction of the final database,
meet setup at SS by 134.5 ps at worst, on the reset term from
``core_rst_q`` to the gate of ``u_buf_2_0``, and hold at FF by 129.2 ps,
from ``half_q`` of tile 4's copy in the buffer control to the gate of
``u_buf_4_0``. Sign-off's slack check times them with every other
endpoint.

Power
=====

The power run of release 1.1 (``power_loads_top.py``, record release-1.1)
measured the top at TT, 0.7 V and 25 C with the testbench's activity for
each load, on the same databases as the sign-off runs. RAM power comes from
the kit's typical RAM view, so it is an estimate. The RAM clock pins'
toggle rates are read from the same activity files, on the nets behind the
gates.

============  ===============  ===============  ==============================
Load          RAMs, 1.0 (mW)   RAMs, 1.1 (mW)   RAM clock pins clocked, 1.1
============  ===============  ===============  ==============================
full          55.3             44.5             78.7% of cycles (all 16)
idle          52.9             2.1              0% (all 16)
decode        53.2             7.1              74.8% in tile 5, 0% in tile 0,
                                                9.3% over the 16
============  ===============  ===============  ==============================

At full load every RAM is selected in every cycle of the block stream. The
workload's 1,628 cycles also hold the configuration, the first block's
writes before any read, and the drain after the last, so the clock runs in
78.7% of them. In release 1.0 every RAM clock pin ran in every cycle of
every load.

==============================  ===========  ===========  =======
Ratio                           1.0          1.1          Limit
==============================  ===========  ===========  =======
idle / full, standard cells     0.055        0.054        0.15
decode / full, standard cells   0.261        0.260        0.35
idle / full, with the RAMs      0.250        0.052        0.15
decode / full, with the RAMs    0.412        0.242        0.35
==============================  ===========  ===========  =======

The ratios with the RAMs are estimates, from the typical RAM view. The
flops behind clock gates are 99.60% in the tile and 99.27% in the top, as
in release 1.0, because the RAMs are not flops.

Not checked
===========

- The capture of a scan test with the gates is not simulated. The scan
  shift simulation runs every chain with the gates open.
- The static IR drop was judged with each RAM at 2 mW, as the requirements
  set it, and not at the 3.2 mW that the view's clock energy gives a RAM
  selected in every cycle.
- The difference between the flow's extraction and sign-off's on the row
  statistics' clock leaves was found on one path and not traced further.
- The tile clock pins of tiles 4 and 5 reach the tiles 62.2 and 49.1 ps
  after the top's mean at SS (flat timing), against a plan of 30 ps. The
  flat timing passes, and the tiles' insertion is unchanged, so the cause
  lies in the top's tree below the same late region, which was not traced.
