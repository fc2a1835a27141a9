======================================
Tile rebuilt with the constraints reread
======================================

.. sectnum::

The tile of this record is the tile of record tile-05 with two flow changes
and no design change: the constraints are read again once the global routes
are estimated, so that the port budgets' reference register is picked on
wires, and the ECO stage follows the route stage. The ECO stage found
nothing to change, and the route stage's DEF passes through it byte for
byte. The tile was built and signed off in the clean clone of commit
4e3377b (record top-07-signoff).

=====================  ==============  ==============
Figure                 tile-03/05      tile-06
=====================  ==============  ==============
setup WNS, flow        +8.0 ps         +6.5 ps
hold WNS, flow         +5.5 ps         +5.1 ps
setup, sign-off, SS    +15.0 ps        +13.5 ps
hold, sign-off, FF     +5.0 ps         +4.7 ps
port skew, sign-off    n/a             10.7 ps
static drop            0.31%           0.33%
routed cells           33,593          33,457
hold cells             2,413           2,209
SLVT share             20.9%           20.7%
router markers         0               0
=====================  ==============  ==============

The run ended ``SIGNOFF PASS smx_tile: 27 passed``, its record check found
every figure within 2% of ``runs/signoff.csv`` (15 of 15 items), and the
tile's own targets (scan shift 4 of 4 chains, floorplan, power at the three
loads, Vt mix, gating share) passed.
