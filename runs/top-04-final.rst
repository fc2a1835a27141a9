====================================
Top hand-off database and its timing
====================================

.. sectnum::

The top was rebuilt from synthesis through the final stage with the
scripts of records top-01 to top-03, after the asynchronous reset pins got
a zero input delay on their own clocks. Before that, the flow's constraint
check listed both synchronizers' first stages as unconstrained endpoints,
because a set_max_delay from a pin with no input delay bounds nothing. The
RTL is that of the last commit, which samples the block tag at the edge
that accepts a block's first beat. The tile's netlist synthesized from that
RTL is identical to the one that the tile views of record tile-02 were made
from (same sha256), so the tile was not laid out again.

Results by stage
================

The table below gives the figures that each stage reports. Placement times
ideal clocks at SS. The later stages time the built tree at SS and FF, and
route and final time the extracted wires read back as SPEF. Global route
overflow counts the edges over the capacity left after a 25% adjustment;
no edge exceeds its full capacity.

==========  ========  =====  ========  ================  =====  =======  =======
Stage       Setup     TNS    Hold      Overflow          DRC    Cells    Runtime
==========  ========  =====  ========  ================  =====  =======  =======
synthesis   n/a       n/a    n/a       n/a               n/a    53,175   46 s
floorplan   n/a       n/a    n/a       n/a               n/a    n/a      4 s
pdn         n/a       n/a    n/a       n/a               n/a    n/a      5 s
place       +55.1 ps  0      +33.5 ps  n/a               n/a    68,211   89 s
cts         +7.2 ps   0      +5.0 ps   n/a               n/a    82,995   107 s
route       +1.7 ps   0      +5.1 ps   2,239 edges,      0      92,575   221 s
                                       2,508 tracks
final       +1.7 ps   0      +5.1 ps   n/a               0      92,575   23 s
==========  ========  =====  ========  ================  =====  =======  =======

Synthesis gave 21,117 registers. The 17 chains hold 1,300 to 1,305 core
flops each and 236 ring_clk flops, and were traced after the tree and
after routing. The SLVT share is 4.8% of the cells. The GDS merge took
about 3 minutes, and each mode's timing about 11 s.

Timing by mode
==============

The table below gives the worst slack of each mode and corner on the final
SPEF, from build/smx_top/timing_func/ and timing_shift/. Both modes use the
sign-off constraints (constraints/smx_top.func.sdc and smx_top.shift.sdc).
No slew, capacitance or fanout limit is broken in either.

======  ======  ==============  =============
Mode    Corner  Setup           Hold
======  ======  ==============  =============
func    SS      +1.7 ps         +15.0 ps
func    FF      +200.7 ps       +5.1 ps
shift   SS      +513.1 ps       +15.0 ps
shift   FF      +676.5 ps       +5.1 ps
======  ======  ==============  =============

The worst setup paths in func mode are still in ``u_row_stats``, in the
first stages of its log2e multiply, FP32 multiply, exp2 and subtract.

Clocks
======

The mean arrival at the top's registers is 534.6 ps at SS and 314.2 ps at
FF. The table below gives each tile's pin arrival plus its view latency
against that mean, and the lead of each RAM pair's clock over its driving
registers, from build/smx_top/final/clock.rpt.

=====  ===========  ===========  ================  ================
Tile   Tile at SS   Tile at FF   RAM lead at SS    RAM lead at FF
=====  ===========  ===========  ================  ================
0      +12.8 ps     +13.0 ps     47.1 to 47.2 ps   27.6 to 27.7 ps
1      +15.1 ps     +15.1 ps     16.3 ps           11.0 to 11.1 ps
2      +26.5 ps     +20.0 ps     45.9 to 47.3 ps   27.0 to 28.3 ps
3      +22.6 ps     +17.8 ps     23.7 ps           8.9 ps
4      +30.8 ps     +32.2 ps     47.8 to 49.8 ps   29.1 to 31.2 ps
5      +21.1 ps     +23.4 ps     41.0 to 41.1 ps   28.2 to 28.4 ps
6      +3.5 ps      +6.5 ps      37.5 to 38.4 ps   21.3 to 22.1 ps
7      +2.1 ps      +5.3 ps      44.5 to 44.8 ps   29.3 to 29.6 ps
=====  ===========  ===========  ================  ================

Hold buffers
============

Hold repair placed 23,335 buffers in all. Of these, 62 serve RAM inputs,
on three RAMs, with at most four on one input. The largest groups end at
the feeder's input registers (``skid_data`` 4,388 and ``head_data`` 2,208),
whose score inputs have a minimum delay of 0 against the registers' mean
arrival while their own clocks arrive later with 5% derates on some
530 ps, and at the feeder's distribution stages (``g_tile_stage`` 4,246 on
data and 1,572 on scan inputs), whose successive registers lie on branches
far apart.

Not checked
===========

The figures are the flow's own. The sign-off command, IR drop, DRC and LVS
of the GDS, the equivalence of the final netlist and the port-skew check
were not run. The GDS holds the eight tiles' layout and leaves the RAM
cells empty, since the kit has no layout for fakeram7_64x256.
