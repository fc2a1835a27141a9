==================
CI in three lanes
==================

.. sectnum::

``make ci`` took 2,799 s (47 min) on a clean clone of commit ``5fb4929``,
against an aim of 30 minutes, because it ran every step one after the
other. The sign-off function checks and the early sign-off runs need no
layout thread, so they now run beside the flow. The expected time is 25 to
27 minutes, set by the flow. No check was dropped, and the layout still runs
on 8 threads.

Step times
==========

The table gives the time of each step in the clean clone's run, where
every step ran alone, and the layout stage times of the build of record
top-06 from each stage's runtime.txt. The clean clone's early sign-off
runs and function checks report their elapsed time per check, and the
longest of these is given.

==================================  =======  ===============  ============
Step                                Lane     Clean clone (s)  top-06 (s)
==================================  =======  ===============  ============
model tests and own checks          checks   about 45         n/a
function checks, ``-j 8``           signoff  786              n/a
synthesis, tile                     flow     130              93
floorplan and grid, tile            flow     5                4
placement, tile                     flow     48               19
clock tree, tile                    flow     43               21
routing, tile                       flow     46               22
abstract, tile                      flow     46               20
final, tile                         flow     9                5
synthesis, top                      flow     86               55
floorplan and grid, top             flow     24               14
placement, top                      flow     240              188
clock tree, top                     flow     259              255
routing, top                        flow     397              398
final, top                          flow     32               28
stage gates and floorplan checks    checks   about 54         n/a
early run, tile                     signoff  128              n/a
early run, top                      signoff  323              n/a
equivalence, tile                   flow     38               n/a
equivalence, top                    flow     46               n/a
==================================  =======  ===============  ============

An earlier clone (``f6b3c70``) took 732 s for the function checks at
``-j 8`` and 119, 156 and 264 s for the top's placement, clock tree and
routing.

Function checks at -j 3
=======================

The function checks were timed on their own with
``signoff run signoff/smx_top.toml -j 3 --only lock,design,bench,coverage,mutants
--out build/ci/function``, while other layout runs kept the machine's load
average between 9 and 17. The run passed in 1,226 s. It used 2.7 cores on
average, sampled every 10 s, and 4.1 at most while the simulator's models
were compiled.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  bench        14 of 14 items passed, 260 s
  PASS  coverage     3 of 3 items passed, 267 s
  PASS  mutants      2 of 2 items passed, 1222 s

A fixed part and a part shared among the jobs fit both runs (522 s and
2,112 job-seconds), which gives about 870 s at ``-j 6``.

Lanes
=====

``make ci`` now starts one make with three jobs on three chains of targets.
Order-only prerequisites, set only for this make, hold each chain to one
job at a time, so that no two jobs of a lane overlap:

- flow, on THREADS (8): synthesis and stages of the tile, its abstract,
  its final stage, synthesis and stages of the top, then the equivalence
  proofs of the top and of the tile;
- signoff, on CI_SIGNOFF_JOBS (6): the function checks, then the early runs
  of the tile and of the top once each is placed;
- checks, on one thread: model tests, own checks against their bad inputs,
  the floorplan checks once each level is placed, and the stage gates once
  the top's final stage is done.

The tile's abstract goes before its final stage, because the top's
synthesis waits for it. Every target is built by the one make, so no folder
or stamp is written by two jobs. Output is grouped by target
(``--output-sync=target``), so the lines of a failing step stay together
with make's error line, and each line is stamped with the time at which it
was printed. The lanes use 8 + 6 + 1 = 15 threads, the machine's core count.

Critical path
=============

The flow lane is the critical path. With the clean clone's step times it
takes 1,449 s, against about 1,320 s for the sign-off lane (870 s of
function checks and the two early runs) and well under that for the checks
lane. Adding contention between the lanes, the expected time is 25 to
27 minutes.

=========  ==========================================================  ========
Lane       Steps                                                       Time (s)
=========  ==========================================================  ========
flow       synthesis and layout of both levels, both proofs            1,449
signoff    function checks at ``-j 6``, early runs of tile and top     1,321
checks     model tests, own checks, floorplan checks, stage gates      about 100
=========  ==========================================================  ========

Measured
========

``.ci/run`` was run once on a clean clone of commit ea597ec, whose build
folder held a copy of a finished layout of the same scripts, so that make
rebuilt only the tile's final stage. It ended ``ci: PASS`` in 1,444 s. The
sign-off lane then set the time: the function checks ended after 1,017 s
(mutants 1,027 s of it, at ``-j 6``), the early run of the tile 130 s later
and that of the top 281 s after that. The machine was running a layout and
a sign-off run of another clone at the same time.

Not run
=======

The whole CI in lanes from an empty build folder was not run. ``make -n -j ci`` printed the expected
order (abstract before the tile's final stage, the top's synthesis after
it, the proofs last). The lane order was also checked with every recipe
replaced by a stand-in shell that only sleeps: no lane ever ran two jobs at
once, and at most three jobs ran together. The function checks at
``-j 6`` and the time of the lanes side by side are estimates.
