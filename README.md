# Louny-SMX

Louny-SMX is the attention softmax-rescale and relayout unit of the AI
accelerator's shader core. It takes one 64x64 block of FP32 attention scores
every 64 cycles on a 2,048-bit stream, forms each score's softmax numerator in
FP8 E4M3 against a running row maximum, keeps the running row statistics of the
online softmax, and delivers the E4M3 block in A-operand register layout on a
512-bit port. It is one ASAP7 macro: a top level, eight hardened tiles and
sixteen score buffers, L-shaped around a north-east notch, clocked at 1.18 GHz
(847 ps) at SS, 0.63 V, 100 C.

![Routed top level (record top-07)](runs/smx_top.png)

## Status

Both levels are **signed off**. In a clean clone of commit `4e3377b`, make
built both levels from an empty build folder to GDS (synthesis, layout with
the ECO stage, views), and the sign-off command then ended with SIGNOFF PASS
on the tile (27 checks passed) and on the top (28 checks passed, among them
slack, clocks, electrical, drc, lvs, ir, power, crossings, equiv, gatesim,
mutants, coverage and levels). The top's run was made with `--record`,
because the rebuilt top's figures had moved, and its figures are committed
in `runs/signoff.csv`. Every project target script passed on the same
databases (record top-07-signoff). `signoff/pending` is empty. The lock
check is not applicable in a clone without the lock folder beside it; it
passes in the working checkout. The release (views of the signed-off
databases, the sign-off command's release bars and the tag) has not been
made yet.

The RTL is frozen: the outline derived from the synthesized areas (a
522.72 um square box, 273,236 um2, with the north-east quarter cut out) is in
the specification's section on RTL freeze, and a later RTL change needs a
reason from a report, a review or a failing test.

The figures below come from the runs named beside them (records in `runs/`,
sign-off figures in `runs/signoff.csv`). Both levels were built, and both
sign-off runs made, in a clean clone of commit `4e3377b`; the project's own
target scripts ran on the same databases from commit `a889d66`, which
changes only the flat timing script and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 847 ps | setup +13.5 ps, hold +4.7 ps (sign-off) | tile-06-rebuild |
| Core clock at SS, top | 847 ps | setup +8.3 ps, hold +5.3 ps (sign-off, 36 of 36 slack items); flow +1.7 ps and +6.2 ps; flat with the tiles +1.7 ps and +5.1 ps | top-07, flat_timing.py |
| Port registers from the mean clock arrival | at most 42.35 ps | top 30.0 ps (SS), 28.9 ps (TT), 28.2 ps (FF); tile 10.7 ps (sign-off) | top-07 |
| Throughput | 1 block / 64 cycles | 64 cycles (testbench `FIGURE block_cycles`) | bench, workload |
| Latency, RAM read to A-operand byte | at most 16 cycles | 13 cycles (RTL assertion) | bench |
| Tile cells | about 36,000 | 28,573 synthesized, 33,457 routed | tile-06-rebuild |
| Top cells (own) | about 28,000 | 53,146 synthesized, 84,121 placed in sign-off | top-07 |
| Tile utilization | 68% | 68% routed | tile-03 |
| Channels between macros | at most 12 um | at most 11.93 um | top-07, check_floorplan.py |
| SLVT share | at most 35% per level | tile 20.7%, top 5.3% | tile-06-rebuild, top-07-signoff |
| Flops behind clock gates | at least 92% | tile 99.6%, top 99.3% (synthesized netlists) | gating_share.py |
| Idle power / full load | at most 15% | 5.5% (top cells and tiles) | top-07-power |
| Decode power / full load | at most 35% | 26.1% (top cells and tiles) | top-07-power |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.33%; top VDD 1.25%, VSS 1.18% (sign-off) | tile-06-rebuild, top-07-signoff |
| Router violations | none | tile 0, top 0 | tile-06-rebuild, top-07-signoff |
| Scan shift through every chain | all chains | tile 4 of 4, top 17 of 17 | scan_shift.py |
| Mutants caught | 85% all, 70% control | tile 90% and 100%, top 93% and 90% | tile-06-rebuild, top-07-signoff |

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

## What is open

- The release: `signoff run --release` on both levels, the tag and the
  release notes have not been made. The views (`make views`) were built and
  read back on the signed-off databases (record views).
- Timing margins are thin: the top's sign-off reads setup +8.3 ps at SS and
  hold +5.3 ps at FF, the tile's +13.5 ps and +4.7 ps. The flow closes the
  top's setup at +1.7 ps on its own extraction, which reads about 7 ps
  worse than sign-off (record top-07-signoff).
- Hold cells are 15,460 of the top's 84,145 routed cells, 30% fewer than in
  record top-06 but not half. The score input registers' budget counts from
  a register with which they share no tree, so about 10% of the latency at
  FF must be met by delay (record top-07-clock-tree).
- `make signoff` as one command was not run: the clean clone ran its make
  targets and the top's sign-off command with `--record` by hand, in the
  order that `make signoff` takes, and the own target scripts ran from
  commit `a889d66` after the flat timing check was mended. The whole CI in
  lanes from an empty build folder has not been timed (record ci-lanes).
- The RAMs' clock pins are never gated, so the RAMs draw about 53 to 55 mW at
  every load (typical view, an estimate). Their power is outside the
  specification's ratios.
- The top's own cells are 53,146 synthesized against a plan of 28,000 and a
  locked ceiling of 56,000 (the specification gives the causes). The tile is
  28,573 against 36,000 at the largest accepted LANES.
- Mutants that survive (3 of 30 in the tile's run, named in its report) have
  no better test yet. The timing analysis has no crosstalk; the 5% derates
  stand in for it (design review, row C9).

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
target scripts. `make views` writes the hand-off views of both levels and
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
