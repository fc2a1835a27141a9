=======================
Tile sign-off run
=======================

.. sectnum::

The routed tile of record tile-03 passed a whole run of the sign-off command
with its own configuration (signoff/smx_tile.toml), tested in place by the
top's testbench at every tile copy. The run gave SIGNOFF PASS with 26 checks
passed and none open, and its figures are recorded in runs/signoff.csv.

Runs before it
==============

The first whole run failed on the testbench build, because design.json did
not list the bench's stimulus file. The second failed in gate-level
simulation, because RTL assertions fired from a random start state before
any reset had acted, and in mutants, with 24 of 30 caught (80%). The
assertions are now armed only after their domain's reset has been low for
four edges. The surviving mutants changed the rounding of the log2e product
by one ulp, which reaches the E4M3 output only near rounding boundaries, so
the testbench's edge run now drives blocks crafted by the model in which
each such fault changes an output byte in every lane of every tile.

=========  ==================  ==================
Check      Before              After
=========  ==================  ==================
gatesim    0 of 20, assertion  20 of 20
mutants    24 of 30 (80%)      27 of 30 (90%)
=========  ==================  ==================

Report lines
============

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  drc          3 of 3 items passed
  ir drop/VDD pass 0.30971 % (at most 0.8), 2.17 mV at clkbuf_leaf_12_clk
  power total pass 15.54 mW on the run test=workload, mode func, corner TT
  mutants all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  coverage lines pass 99.084 % (at least 90), 649 of 655 covered
  coverage branches pass 99.374 % (at least 90), 476 of 479 covered
  clocks slew/func/TT pass 30.601 ps (at most 60)
  SIGNOFF PASS smx_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

Left unchecked
==============

The three surviving mutants change nothing that the top's ports can show: a
canonicalization of zero-exponent scores that the subtract already takes as
zero, bit 6 of an E4M3 byte that no value up to 1.0 sets, and the block
maximum register loading between valid cycles, which the top samples only at
its strobe. The drc check ran the flow's deck on 36 of the die's 70 windows.
