=========================
Louny-SMX design review
=========================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R13 come from the first review and rows S1 to S4 from a
second review of the same plan. Each finding, its fix in the plan and the test
or run that covers it are listed below. The fixes are part of the Louny-SMX
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single row-statistics pipeline had to make 128 passes in 64 cycles.
       In the second block, m' for row 0 came back about 64 cycles after row 0
       had been read.
     - serious
     - Separate maximum and sum passes, each one row per cycle.
     - testbench run test=workload, RTL assertion in smx_tile (m' written
       before the row's first read)
   * - R2
     - One rescale factor per row was overwritten by block n+1's maximum pass
       before block n's sum pass used it. Maxima 0, 1.0, 1.0 with S = 64 gave
       a = 1.0 and l' = 128 instead of 0.3679 and 87.54. A start at block n+1
       also cleared l before block n's sum pass.
     - serious
     - a travels to the tile with m' and back with S. The maximum pass writes
       only m and the sum pass only l. The start travels with the block.
     - model test test_second_block, testbench run test=sequence
   * - R3
     - One core mask served a block over two block periods, so a commit during
       a read made gated tiles read stale m' or dropped a block's sums.
     - serious
     - Mask and start are sampled when each block's first beat is accepted
       and travel with the block. Gate enables use this copy.
     - testbench run test=commits (first, middle and last beat)
   * - R4
     - The tile's entry gate closed at the same edge as its reset stage, so
       gated flops never saw reset and the tile control could not wake.
     - serious
     - Tile control, enable registers and reset stage on the ungated clock.
       Every enable is forced open during reset.
     - four-state simulation after reset, testbench run test=core_reset with
       an idle slice
   * - R5
     - A toggle handshake lost step when one side was reset after an even
       number of commits, and a ring reset could change data the core was
       still waiting to use.
     - serious
     - Four-phase level handshake, held copy on the ring side, immediate copy
       in the core, and a table of what each reset does alone.
     - testbench runs test=core_reset and test=ring_reset, model tests in
       test_ring
   * - R6
     - At LANES = 4 block n+2 could write the buffer still read for block n,
       and holding it back let block n+1's m' replace block n's during the
       read.
     - serious
     - At LANES = 4, block n+1 is admitted from the 64th read cycle of block n
       and block n+2 after that read ends. Latency is stated per LANES value.
     - testbench run test=workload on a LANES = 4 build
   * - R7
     - Three tiles with RAMs on both sides needed 526 um in a 175 um quarter,
       and the 350 um box was about 97% packed before growth.
     - serious
     - Clusters of a tile and one RAM column (about 115 x 100 um), six in the
       south arm and two in the north-west quarter, in a box of about 530 um.
     - placed floorplan check (utilization, channels, pin sides)
   * - R8
     - No layer carried the top's east-west wires over a tile, which left
       about 680 wires to the hub without a route.
     - serious
     - A 38 um horizontal channel along the south arm for relayout bytes,
       maxima and sums, with their register slices.
     - global route of the top with no overflow
   * - R9
     - 3,960 um2 of cells in a 5,900 um2 tile rises to 73 to 83% after the
       growth seen on this kit.
     - minor
     - Tile area is the synthesized area x 1.2 / 0.68.
     - tile utilization on the routed tile
   * - R10
     - The top's budget omitted the RAM hold buffers and undercounted the row
       statistics state.
     - minor
     - RAM clock pins about 60 ps ahead of their driving registers. Row
       statistics state counted at 4,096 flops.
     - hold at the fast corner and the top's hold-buffer count in runs/
   * - R11
     - Shift mode got no hold repair with the gates' test enable held at 1,
       and a lockup latch joined the two asynchronous clocks.
     - minor
     - ``scan_en`` left free in the flow's constraints. Chain 16 holds the
       ring_clk flops alone.
     - sign-off run in mode shift, scan shift simulation through every chain
   * - R12
     - A beat accepted at the first reset edge was lost, because ``s_ready``
       and the feeder buffer shared one reset register.
     - minor
     - ``s_ready`` falls no later than the first edge at which the feeder is
       reset.
     - testbench run test=core_reset (reset with ``s_valid`` high, checked
       beat by beat)
   * - R13
     - The rescale formula left m - m' unrounded, unlike the unit and the
       FP32 rule.
     - minor
     - a = FP32(exp2(FP32(FP32(m - m') x log2e))).
     - model test test_r13 and test_rounded_difference_changes_scale,
       testbench run test=edge (rescale vectors)
   * - S1
     - A start with only rows 0 to 7 valid left row 40 at m = 12 and l = 50,
       because its registers were gated. A later commit of all rows without a
       start continued row 40 from the old sequence.
     - serious
     - Per-row empty flags for m and l, set by a start outside the row's clock
       gate. A start clears all 64 rows.
     - model test test_row_40_starts_fresh, testbench runs test=sequence and
       test=edge (blocks 5 and 6 of the model's stream)
   * - S2
     - A commit without a start, made before the next block, overwrote a
       pending start. A commit made during a transfer had nowhere to go and
       was lost.
     - serious
     - The core keeps a received start until a block takes it. The ring side
       queues a commit made during a transfer and sends the latest mask with
       every unsent start afterwards.
     - model tests test_second_commit_keeps_pending_start and
       test_commit_during_transfer_is_queued, testbench run test=commits
   * - S3
     - A read response left its node with hop count 0 and was taken by the
       next node, so only the last core on the ring could be read.
     - serious
     - Every node forwards operation 2 unchanged, whatever its hop count.
     - model test test_response_with_zero_hops_passes, testbench run
       test=edge (response with hop count 0 on ``ring_in_data``)
   * - S4
     - Software could not tell when a commit had reached the core, and a
       block sent too early took the old mask and no start.
     - serious
     - STATUS bit 0 is set from the commit until the core acknowledges its
       copy. Software waits for 0 before the first block of a sequence.
     - model test test_status_until_core_copy, testbench run test=commits
       (STATUS polling)

Checked and found sound
=======================

The reviews also worked the following through and found them sound: the two
index formulas are one to one, the LANES = 8 ping-pong schedule holds with
input gaps, the latency of 13 cycles is within the limit of 16, the 7.9
fixed-point block sum cannot overflow, the statistics port carries 64 words
per 64 cycles, the 2,052 south pins fit in about 98 um of M5, the one-cycle
paths at SS (compare-select about 450 ps, RAM read into the tile about
500 ps) close, the scan chains shift at 100 MHz, and the cell counts fit the
sign-off command.
