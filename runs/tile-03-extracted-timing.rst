==============================
Tile timing on extracted wires
==============================

.. sectnum::

Cause
=====

The first routed runs reported their slack after extracting the routed
wires, but the timer keeps its estimates until the extraction is read back
as SPEF. The route stage therefore reported slacks of its global-route
estimates, and the final stage, which had no estimates loaded, timed the
tile with no wires at all. The final stage showed the error: setup far
better than the route stage, and hold missed at FF on scan shift paths,
where launch and capture flops sit on branches of the tree 26 ps apart.

::

  Corner: ff
   73.3   73.3   clock network delay (propagated)
   30.9  104.2 v u_row_max.pair_key[1][7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.0  104.2 v read_data[160]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   99.9   99.9   clock network delay (propagated)
         -7.0   slack (VIOLATED)

Fix
===

Every stage that extracts now writes the SPEF and reads it back, once for
each corner of the session (read_extracted in flow/common/report.tcl). The
abstract's timing views are written the same way, so they now carry the
routed wires. After detailed routing the route stage repairs setup and hold
on extracted wires and mends the routes around any change; on this run it
found both met and changed nothing.

Results
=======

The table below gives the routed tile as each stage reported it, before and
after the fix. Both corners are loaded in these sessions.

====================  =================  =================  ==============
Figure                Route, before      Final, before      Route and
                      (estimates)        (no wires)         final, after
====================  =================  =================  ==============
setup worst slack     +10.2 ps           +36.3 ps           +8.0 ps
setup TNS             0                  0                  0
hold worst slack      +7.4 ps            -7.0 ps            +5.5 ps
hold TNS              0                  -70.8 ps           0
router violations     0                  0                  0
====================  =================  =================  ==============

Worst paths
===========

The worst routed setup paths run from the input registers of the write word
into the first stage of the row maximum, where each score is canonicalised
and compared with its pair (write_data[173] to u_row_max.pair_key[1][15],
+8.0 ps; write_data[100] to pair_key[0][13], +12.0 ps). The read word into
the lane subtract follows (read_data[109] to
g_lane[3].u_lane.u_sub.sum_value[27], +12.3 ps). The margin on the row
maximum is under 1% of the period. If sign-off reads it lower, the first
stage of smx_row_max is the place to split, since the input register has
no logic ahead of it.

Not checked
===========

These slacks are the flow's own, from its extraction and libraries. The
sign-off timing run, which extracts afresh, was not run.
