=================================
Louny-SMX integration notes
=================================

.. sectnum::
   :depth: 2

Design
======

Louny-SMX is delivered as one hard macro, ``smx_top``, for each shader core.
It holds eight copies of the hardened partition ``smx_tile`` and sixteen
``fakeram7_64x256`` score buffers. The macro is built on the ASAP7 kit and is
timed at 847 ps (1.18 GHz) at SS, 0.63 V, 100 C. Its ports, formats and
behaviour are given in the Louny-SMX specification and the Louny-SMX
interface description. This note covers what the chip needs around it.

Views
=====

Every view is rebuilt by ``make`` from the repository. The table below lists
the hand-off views and the targets that write them.

================================  ====================================  ==========================
View                              File                                  Target
================================  ====================================  ==========================
tile abstract                     build/smx_tile/abstract/smx_tile.lef  ``make abstract-tile``
tile timing, SS and FF            build/smx_tile/abstract/smx_tile_ss   ``make abstract-tile``
                                  .lib and smx_tile_ff.lib
tile netlist, parasitics          build/smx_tile/final/smx_tile.v,      ``make final-tile``
                                  .spef
tile GDS                          build/smx_tile/final/smx_tile.gds     ``make gds-tile``
top netlist, parasitics, GDS      build/smx_top/final/                  ``make gds-top``
constraints, by mode              constraints/smx_top.func.sdc,         committed
                                  constraints/smx_top.shift.sdc
================================  ====================================  ==========================

Each timing view is written in a session that loads one corner only, so
that the fast view carries fast clock-to-output delays.

Outline and pins
================

The macro is L-shaped. Its bounding box is a square of 527.04 um, and the
north-east quarter (263.52 um square) is cut out for the load-store unit. The
macro blocks placement and routing on every layer over the notch and puts no
supply grid there, so the notch is free for the neighbour.

Pins are grouped by edge. The score stream (``s_*``) enters on the south edge
in four groups of 512 bits, one per tile pair from east to west, with
``core_clk`` and ``core_rst_n`` at the middle. The A-operand and statistics
ports (``a_*``, ``st_*``) leave on the west edge. The ring, ``scan_en`` and
the scan chains are on the north edge of the west arm.

Clocks and resets
=================

``core_clk`` (847 ps) and ``ring_clk`` (10 ns) are asynchronous. The only
paths between them are the configuration handshake, which passes two-flop
synchronizers and is bounded by a maximum delay of 847 ps. ``core_rst_n`` and
``ring_rst_n`` are asynchronous inputs. Each is synchronized in its own
domain and acts synchronously, so either may be asserted alone at any time
with the outcome that the specification states.

The port budgets are counted from the mean clock arrival at the port
registers. The score inputs have 340 ps, ``s_ready`` 340 ps, the A-operand
and statistics outputs 380 ps and the ring ports 5 ns. In scan shift every
port has 5 ns against 100 MHz clocks.

Power
=====

The macro's supply grid is a mesh on M8 and M9 with one bump site per rail
every 50 um, and the chip grid must feed it there. The tiles connect to it
through their M6 straps and the top's M7 straps. The static IR drop limit of
2.5% is split as 0.8% inside a tile and 1.7% at the top, with each score
buffer taken at 2 mW.

Bring-up
========

After both resets the ring registers hold every row valid and no sequence
start. The core asks for the committed configuration after its own reset and
holds ``s_ready`` low until it has arrived, so the first block can be offered
at once. To start a sequence, software writes ROWS0 to ROWS3, writes CTRL with
commit and sequence start, and polls STATUS until bit 0 reads 0 before it
sends the first block of the sequence.
