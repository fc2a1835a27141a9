========================
Hand-off views read back
========================

.. sectnum::

The views of both levels were built by ``make views`` from the final
databases of the top of record top-06 (final DEF sha256 ``f38cd854``) and
its tile, and read back once by ``make check-views``. Every view is present,
loads into the layout tool, matches its partner view pin for pin, and the
top's timing models meet every port budget of the interface description at
SS and FF. The first read-back did not pass, for the three causes below,
and each was mended in the flow or the check before the run of record.

Views of record top-07
======================

The views were built again by ``make views`` from the final databases of the
top of record top-07 (commit 4e3377b, built in a clean clone and copied into
the working build folder, where make found every stage up to date), and
``make check-views`` passed (VIEWS PASS). The worst margins of the top's
timing models against the port budgets were these:

=================  ==========  ==========
Budget             SS          FF
=================  ==========  ==========
s_data setup       +55.2 ps    +271.5 ps
s_data hold        +18.8 ps    +8.0 ps
a_data setup       +15.9 ps    +243.3 ps
a_data hold        +71.4 ps    +19.3 ps
st_data setup      +131.8 ps   +284.8 ps
st_data hold       +82.2 ps    +25.2 ps
=================  ==========  ==========

The sections below describe the first read-back, on record top-06.

Read-back
=========

The check loads the two LEF abstracts and the four timing models into the
layout tool in one session and compares what the tool read. Some of its
lines::

  PASS  lef smx_top            522.720 x 522.720 um, 2741 signal and 2 supply pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
  PASS  lib ff smx_top         2741 pins, 0 not in the LEF, 0 of the LEF's not in the view
  PASS  outline                LEF size 522.72 x 522.72 um, specification 522.72 um square
  PASS  notch                  north-east quarter 261.36 to 522.72 um free of obstructions, pins and supplies
  PASS  gds smx_top            16 fakeram7_64x256, 8 smx_tile, smx_tile with layout, fakeram7_64x256 empty (the kit ships no layout)
  PASS  corner ff smx_top      view at 0.77 V, 0.0 C; kit's FF libraries at 0.77 V, 0.0 C
  PASS  sdc func smx_top       core_clk 847 ps, ring_clk 10000 ps, scan_en held at 0, 17 scan_in bits held at 0
  VIEWS PASS

The tile's abstract is 69.444 x 98.280 um with 778 signal pins, and its
models agree with it. The logical netlists hold no filler, decap or tap, and
the physical ones hold 21,901 (tile) and 404,819 (top) with their supply
pins.

Port budgets
============

Each margin is the slack that the budget leaves with the model standing for
the macro: the budget counts from the reference register's arrival in the
view's clock report, the specified ``BUFx4_ASAP7_75t_L`` drives each input
and 10 fF loads each output, the clock pin sees an ideal edge, and 25 ps of
setup and 8 ps of hold uncertainty apply. The table gives the worst bit of
each interface in ps.

===================  ========  =======  ========  =======
Ports                SS setup  SS hold  FF setup  FF hold
===================  ========  =======  ========  =======
s_data (2,048 bits)  +16.7     +29.3    +247.3    +10.7
s_valid              +31.4     +65.1    +213.1    +25.7
s_ready              +168.8    +141.0   +327.3    +55.1
a_data (512 bits)    +79.2     +79.5    +256.4    +36.4
a_valid              +166.9    +106.6   +288.5    +53.7
st_data (72 bits)    +125.7    +94.8    +273.7    +44.6
st_valid             +163.6    +111.0   +290.7    +51.9
ring_in_data         +3810.4   +49.0    +4398.6   +11.9
ring_out_data        +4477.0   +88.3    +4740.1   +40.3
===================  ========  =======  ========  =======

The check was compared with the timer on the final database, in a session
of one corner with the sign-off constraints (drivers on every input), for
the worst bits. The view's figure is lower where the timer gives credit for
the clock path that the port register shares with the reference register,
which a model cannot carry (up to 22 ps on st_data). It is higher at SS by
about 5 ps, because the constraints' driver on core_clk slows the clock edge
at the pin and delays the reference register a little less than the
capturing one, which an ideal clock pin does not do. The driver's load is
lumped in the check, which gives up to 4 ps more hold margin than the timer.

================  =====  ======  =========  ==========
Port              Check  Corner  View (ps)  Timer (ps)
================  =====  ======  =========  ==========
s_data[316]       setup  SS      +16.7      +11.3
s_data[1895]      hold   SS      +29.3      +21.1
s_valid           setup  SS      +31.4      +25.8
s_ready           setup  SS      +168.8     +177.7
a_data[206]       hold   SS      +79.5      +88.3
s_data[1691]      hold   FF      +10.7      +9.0
ring_in_data[17]  hold   FF      +11.9      +9.4
a_data[52]        setup  FF      +256.4     +264.1
st_data[34]       setup  FF      +273.7     +295.4
st_data[64]       hold   FF      +44.6      +66.0
================  =====  ======  =========  ==========

The figures of the sign-off command (setup +13.1 ps and hold +3.0 ps over
the whole top, record top-06) stay the binding ones. The check holds the
views to the budgets and catches a view that was written wrongly.

Findings of the first read-back
===============================

The mode constraints lost every driving cell. The filter that takes the slow
library's name out of ``set_driving_cell`` matched lazily throughout, since
the first quantifier of a Tcl expression sets the greed of the whole, and
cut the command name itself. The check then found no driver on the inputs
and read a hold miss of 9.8 ps on s_data at SS, exactly what the timer gives
with ideal drivers. The filter now matches the option alone, and the check
adds each driver's delay beyond its unloaded delay, as the timer does.

The timer also showed that the model's check arcs carry the constraints' 5%
derates while its delay arcs are nominal, so that the chip's timing derates
the delay arcs itself. The first check read clock to output as it stands,
36 ps early on a_data[308] at SS. It now derates it.

The mode constraints were first written before the parasitics were read, so
their reference registers were picked on unrouted wires. At SS the one so
picked (``u_row_stats.sum_collect_valid[1]``) is clocked at 515.6 ps, 66 ps
after the mean of 449.1 ps. The session now reads the SPEF of both corners
first. The flow's own final stage reads its constraints in the same order
as before, so its reports of port paths count from such a register. The
sign-off command reads the parasitics first and is not affected.

The table gives the worst margins before and after these changes.

=================  =========  ========
Margin             Before     After
=================  =========  ========
SS s_data hold     -9.8 ps    +29.3 ps
SS s_data setup    +45.4 ps   +16.7 ps
FF s_data hold     -8.9 ps    +10.7 ps
SS a_data setup    +128.9 ps  +79.2 ps
FF a_data hold     +40.3 ps   +36.4 ps
=================  =========  ========

Bad inputs
==========

``make test-check-views`` breaks the built views three ways, and each case
ended with exit 1 and its expected lines::

  missing   FAIL  view                   smx_top/smx_top.lef missing
  swapped   FAIL  corner ff smx_top      view at 0.63 V, 100.0 C; kit's FF libraries at 0.77 V, 0.0 C
            FAIL  budget ff a_data setup 512 bits, worst margin -85.4 ps at a_data[16]
  late      FAIL  budget ss a_valid setup 1 bits, worst margin -43.1 ps at a_valid

Without ``LIBS_SS`` in its environment the check ends with exit 2.

Run times
=========

With three threads, ``views-tile`` took 28 s and ``views-top`` 100 s (two
corner sessions and two mode sessions each), the check 26 s and the three
bad cases 88 s. The merge of the GDS files that the views copy took about
4 minutes for the top and 30 s for the tile.

What was not run or compared
============================

- Only mode ``func`` has timing models. The scan ports have no arcs, and
  their shift budgets, the reset bounds and the combinational paths (there
  are none between ports) were not compared.
- The GDS files were merged again here and not run through DRC or LVS, which
  the sign-off runs of records tile-05 and top-06 did on their own copies.
  The new files carry new time stamps.
- The logical netlists were not proved against the RTL. The flow's final
  netlist, which keeps the physical cells, is the one proved in CI.
- The LEF abstract was not placed in a chip floorplan, and the notch was
  checked only as free of shapes. The kit has no overlap layer for a
  placer to read.
- The SS and FF SPEF files come from two extractions with the same rules and
  differ only in the fourth digit of a few values.
- The mode constraints were not read by the sign-off command.
