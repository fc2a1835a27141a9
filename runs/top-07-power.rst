==============================
Power at the three loads
==============================

.. sectnum::

Standard-cell power was measured at TT, 0.7 V and 25 C on the routed
databases of record top-07, the ones that the sign-off runs of the same
clean clone read, with the testbench's activity for the full, idle and
decode loads (``make power-loads-tile power-loads-top``, part of ``make
own-targets``). The top's run simulates the routed top with the routed tile
in every slot, measures the top's own cells, and takes the tiles from two
measured tiles (tiles 5 and 0). Both runs passed.

Whole block
===========

The top's report reads, in watts::

  load      top cells W  of it clock      tiles W      cells W       RAMs W      block W
  full     6.789221e-02 1.896806e-02 1.323910e-01 2.002832e-01 5.531365e-02 2.555968e-01
  idle     7.338250e-03 6.993506e-03 3.697050e-03 1.103530e-02 5.287704e-02 6.391234e-02
  decode   3.273187e-02 1.499977e-02 1.947987e-02 5.221174e-02 5.315834e-02 1.053701e-01

  ratio                                value   limit  verdict
  idle / full, standard cells          0.055    0.15  PASS
  decode / full, standard cells        0.261    0.35  PASS
  idle / full, with RAMs               0.250          (estimate)
  decode / full, with RAMs             0.412          (estimate)

The standard cells of the whole block draw 200.3 mW at full load, 11.0 mW
idle (5.5%) and 52.2 mW at decode (26.1%), against limits of 15% and 35%.

RAMs
====

The sixteen RAMs draw 55.3 mW at full load, 52.9 mW idle and 53.2 mW at
decode. These figures are an estimate: the kit gives the RAM only a typical
timing view, whose power tables are flat. The RAMs' clock pins are never
gated, so nearly all of it is clock power at every load, and with the RAMs
the ratios would be 25.0% and 41.2%. The specification's ratios are of
standard-cell power, which the RAMs are not.

Tile
====

The tile's own run gives, per tile at full load, 16.6 mW (tile 5) and
16.5 mW (tile 0), 0.46 mW idle, and at decode 16.0 mW for the one busy
slice (tile 5) against 0.50 mW for an idle one (tile 0). Idle over full is
2.8% and decode over full for eight tiles 14.7%.

Clock gating
============

``scripts/gating_share.py`` counts the flops behind clock gates in the
synthesized netlists of the same build::

  Level           Flops    Gated    Share   Gates   Target  Result
  smx_tile         3237     3224   99.60%     484   >= 92%  pass
  smx_top         21117    20963   99.27%    3112   >= 92%  pass

Not measured
============

Glitch power is left out, because the activity comes from a simulation
without cell delays. Leakage is at TT, the specification's corner; at SS it
is several times higher. The sign-off run's own power check (on the
workload) is reported with the sign-off figures in record top-07-signoff.
