# Louny-SMX

Louny-SMX is the attention softmax-rescale and relayout unit of the AI
accelerator's shader core. It takes one 64x64 block of FP32 attention scores
every 64 cycles on a 2,048-bit stream, forms each score's softmax numerator in
FP8 E4M3 against a running row maximum, keeps the running row statistics of the
online softmax, and delivers the E4M3 block in A-operand register layout on a
512-bit port. It is one ASAP7 macro: a top level, eight hardened tiles and
sixteen score buffers, L-shaped around a north-east notch, clocked at 1.18 GHz
(847 ps) at SS, 0.63 V, 100 C.

![Routed top level of release 1.0 (record top-07, commit fbf5661)](runs/smx_top.png)

## Targets

Release 1.0 is commit `fbf5661`, tagged `v1.0`. Every figure below comes
from the release run, record release-1.0: one `make` in a clean clone of
that commit with an empty build folder built both levels to GDS, ran the
sign-off command with the release bars on the tile and then on the top, ran
the project's own target scripts and wrote and read back the hand-off views,
all on the same databases. The column Run names the check or script of that
run, and the record that describes the layout in full. The final databases
are byte for byte those of records tile-06-rebuild and top-07-signoff.

| Target | Specification | Measured in release 1.0 (commit `fbf5661`) | Run |
|---|---|---|---|
| Core clock at SS, tile | 847 ps | setup +13.5 ps at SS, hold +4.7 ps at FF (sign-off, 30 of 30 slack items) | release-1.0 (slack); tile-06-rebuild |
| Core clock at SS, top | 847 ps | setup +8.3 ps at SS, hold +5.3 ps at FF (sign-off, 36 of 36 slack items); flat with the tiles +1.7 ps and +5.1 ps | release-1.0 (slack, flat_timing.py); top-07-signoff |
| Port registers from the mean clock arrival | at most 42.35 ps | top 30.0 ps (SS), 28.9 ps (TT), 28.2 ps (FF); tile 10.7 ps (SS) | release-1.0 (clocks) |
| Throughput | 1 block / 64 cycles | 64 cycles | release-1.0 (bench, goals) |
| Latency, RAM read to A-operand byte | at most 16 cycles | 13 cycles, held by an RTL assertion in every testbench run | release-1.0 (bench) |
| Tile cells | about 36,000 | 28,578 synthesized, 33,457 placed | release-1.0 (sign-off report) |
| Top cells (own) | about 28,000 | 53,146 synthesized, 84,121 placed | release-1.0 (sign-off report) |
| Tile utilization | 68% | 68.1% | release-1.0 (sign-off report) |
| Channels between macros | at most 12 um | at most 11.93 um | release-1.0 (check_floorplan.py) |
| SLVT share | at most 35% per level | tile 20.7%, top 5.3% | release-1.0 (vt_mix.py) |
| Flops behind clock gates | at least 92% | tile 99.6%, top 99.3% (synthesized netlists) | release-1.0 (gating_share.py) |
| Idle power / full load | at most 15% | 5.5% (top cells and tiles) | release-1.0 (power_loads.py); top-07-power |
| Decode power / full load | at most 35% | 26.1% (top cells and tiles) | release-1.0 (power_loads.py); top-07-power |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.33%; top VDD 1.25%, VSS 1.18% | release-1.0 (ir) |
| Router and deck violations | none | tile 0 and 0, top 0 and 0 (the deck on sampled windows) | release-1.0 (routing, drc) |
| Scan shift through every chain | all chains | tile 4 of 4, top 17 of 17 | release-1.0 (scan_shift.py) |
| Mutants caught | 85% all, 70% control | tile 90% and 100%, top 93.3% and 90% | release-1.0 (mutants) |

The top's cell count is well over the plan. About 10,500 of its synthesized
cells are one inverter for each flop of the feeder's pipeline, because the
kit's scan flop has only an inverted output, and 15,460 of the routed cells
are hold cells, most of them on the score inputs, the distribution stages
and the scan hops, where the 5% derates act on about 300 ps of clock latency
at FF that launch and capture do not share (record top-07-clock-tree). The
top synthesizes to 53,146 cells against a locked ceiling of 56,000, so a
later RTL change must be weighed against it.

Power at the three loads is standard-cell power at TT, 0.7 V and 25 C, as
the specification states it: the top's own cells measured on the routed top
with the routed tile in every slot, and the tiles from two measured tiles.
The RAMs draw about 53 to 55 mW at every load in the kit's typical view, an
estimate from flat tables, because their clock pins are never gated; with
them the ratios would be 25.0% and 41.2%.

## Status

Both levels are **signed off**, and release 1.0 (commit `fbf5661`, tag
`v1.0`) is made: in the release run
both sign-off runs ended with SIGNOFF PASS, judged with the release bars
(`--release`), every own target script passed, and the views read back
with VIEWS PASS (record release-1.0). `signoff/pending` is empty. The clone
stood beside the specification's lock folder, so the lock check was made;
in a clone without it that check is not applicable.

The RTL is frozen: the outline derived from the synthesized areas (a
522.72 um square box, 273,236 um2, with the north-east quarter cut out) is in
the specification's section on RTL freeze, and a later RTL change needs a
reason from a report, a review or a failing test.

`make ci`, the test command, passed in 1,088 s in a clean clone of commit
`4084128` with an empty home folder, with the zeros test in its function
checks.

## What is open

- Timing margins are thin: the top's sign-off reads setup +8.3 ps at SS and
  hold +5.3 ps at FF, the tile's +13.5 ps and +4.7 ps. The flow closes the
  top's setup at +1.7 ps on its own extraction, which reads about 7 ps
  worse than sign-off (record top-07-signoff). The tile's clock pin in the
  top meets its minimum period at SS by +5.7 ps.
- Hold cells are 15,460 of the top's 84,145 routed cells, 30% fewer than in
  record top-06 but not half. The score input registers' budget counts from
  a register with which they share no tree, so about 10% of the latency at
  FF must be met by delay (record top-07-clock-tree).
- The RAMs' clock pins are never gated, so the RAMs draw about 53 to 55 mW at
  every load (typical view, an estimate). Their power is outside the
  specification's ratios.
- The top's own cells are 53,146 synthesized against a plan of 28,000 and a
  locked ceiling of 56,000 (the specification gives the causes). The tile is
  28,578 against 36,000 at the largest accepted LANES.
- The locked cell ceilings (72,000 for the tile and 56,000 for the top) are
  twice the requirements' figures of about 36,000 and 28,000. The sign-off
  runs judge the locked figures; the targets table gives the requirements'.
- Seven mutants survive (tile 0, 4 and 30; top 0, 9, 105 and 109). None
  changes what the specified ports can show, so no test can catch them;
  record release-1.0 gives the reason for each.
- The tile's store bypass of the running maximum never fires at LANES = 8
  (top mutant 0), so it is logic that the function does not use. Its
  removal is an RTL change and needs a new layout.
- The testbench test zeros, which puts -0, +0 and subnormals of both signs
  at every score position of every tile and tops rows with each of them,
  came after release 1.0. Release 1.0's own runs had them in one row of the
  committed case files only. The sign-off bench, coverage, mutants and
  gatesim checks pass with it on both levels, gatesim on the release's
  synthesized and final netlists, and the same seven mutants survive. On a copy of the RTL in which every lane's
  canonicalization passes -0 and subnormals through, every test still
  passes, because the subtract and the maximum's key order already take them
  as zero; on a copy that turns them into -inf, zeros and edge fail.
- The sign-off command's rtl check, the RTL against the synthesized
  netlist, is not a full proof: 341 of the tile's 9,866 compare points and
  82 of the top's 73,163 rest on 20,000 random cycles. Its equiv check
  proved the final netlists equal to the synthesized ones at every output,
  register and macro input, with scan_en at 0, and `make ci` runs the
  project's own equivalence proof of both final netlists against the RTL.
- The drc check reads sampled windows at release too (36 of 70 in the tile,
  562 of 2,809 in the top); the router reports no violation over the whole
  layout.
- The timing analysis has no crosstalk; the 5% derates stand in for it
  (design review, row C9).
- `runs/signoff.csv` holds the tile's figures as an earlier tile run
  recorded them (setup +15.0 ps, hold +5.0 ps). The record check accepts the
  released tile's figures within its tolerance, and the flat timing
  script's column "tile sign-off" prints the recorded ones.

## Building and testing

`make ci` is the test command. It runs the reference model's tests, every
own check against its bad input, the sign-off command's function checks
(testbench and mutants), the flow of both levels through detailed routing and
the ECO stage with a gate on every stage report, the floorplan checks, the
early sign-off run on both placed levels, and the equivalence proof of both
final netlists, in three lanes side by side (record ci-lanes).
`make help` lists the layout stages of each level; every stage writes its
database under `build/`. `make signoff` rebuilds both levels to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
target scripts; `make signoff SIGNOFF_FLAGS=--release` adds the release
bars to both sign-off runs, as the release run did. `make views` writes the hand-off views of both levels and
`make check-views` reads them back; the integration notes list them.

Required tools: `signoff` (the installed sign-off command, which is the
project's sign-off), OpenROAD, Yosys, KLayout and Verilator, Python 3.11, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. The ASAP7 platform is taken from `$FLOW_HOME`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, scan and reset benches |
| `model/` | bit-exact reference model in Python and its tests |
| `tests/cases/` | cases generated by the model, and bad inputs of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | own checks: floorplan, stage gate, gating share, Vt mix, reset, scan shift, power loads |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |
