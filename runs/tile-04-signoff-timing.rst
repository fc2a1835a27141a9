==========================
Tile sign-off timing check
==========================

.. sectnum::

The routed tile of record tile-03 was run through the sign-off command's
timing groups alone (slack, electrical, clocks), which extract the layout
afresh and time every mode at SS, TT and FF. The configuration was the
tile's own with the port budgets of constraints/smx_tile.sdc added as
timing.port entries, since the committed one has none yet and its early run
fails the sdc check on every port for that reason.

Results
=======

The table below compares the flow's own figures with those of the sign-off
run.

=========================  ===============  ===============
Figure                     Flow             Sign-off
=========================  ===============  ===============
setup slack, func, SS      +8.0 ps          +15.0 ps
setup slack, func, TT      not timed        +135.9 ps
setup slack, shift, SS     not timed        +4,637.8 ps
hold slack, FF             +5.5 ps          +5.0 ps
hold slack, SS             not timed        +23.6 ps
clock latency, SS          187 to 234 ps    195 ps (mean)
clock latency, FF          106 to 137 ps    112 ps (mean)
clock skew, SS             47 ps            17 ps
clock slew                 not timed        30.6 ps
port skew                  not timed        10 ps
=========================  ===============  ===============

All three groups passed (slack 30 of 30 items, electrical 13 of 13, clocks
10 of 10). The early run with the same configuration passed lock,
placement, exceptions, constrained and sdc.

Open
====

The committed signoff/smx_tile.toml needs the four timing.port entries
(rd_data in func at [0, 0.300] ns first, then all ports in func at
[0, 0.450] ns, all ports in shift at [0, 5.0] ns, and the BUFx4_ASAP7_75t_L
driver and 10 fF load). The rest of sign-off (IR drop, DRC, LVS, power,
bench) was not run.
