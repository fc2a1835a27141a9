# Louny-SMX

Louny-SMX is the attention softmax-rescale and relayout unit of the AI
accelerator's shader core. It takes one 64x64 block of FP32 attention scores
every 64 cycles on a 2,048-bit stream, forms each score's softmax numerator in
FP8 E4M3 against a running row maximum, keeps the running row statistics of the
online softmax, and delivers the E4M3 block in A-operand register layout on a
512-bit port. It is one ASAP7 macro: a top level, eight hardened tiles and
sixteen score buffers, L-shaped around a north-east notch, clocked at 1.18 GHz
(847 ps) at SS, 0.63 V, 100 C.

![Routed top level (record top-05)](runs/smx_top.png)

## Status

The design is **not signed off**. Both levels are synthesized, placed,
routed and streamed to GDS at full size (LANES = 8). The tile partition has
passed a whole run of the sign-off command (SIGNOFF PASS, record tile-05).
The top level's whole run found five faults (record top-05). Four are mended
in the committed scripts and configuration, and the rebuilt layout passes
the structure and equivalence checks. The static IR drop of the top is over
its share, and the top's whole run on the rebuilt layout has not been run to
its end. Every open item stands in `signoff/pending` with its figure.
The RTL is frozen: the outline derived from the synthesized areas (a
522.72 um square box, 273,236 um2, with the north-east quarter cut out) is in
the specification's section on RTL freeze, and a later RTL change needs a
reason from a report, a review or a failing test.

The figures below come from the runs named beside them (records in `runs/`,
sign-off figures in `runs/signoff.csv`). The tile's figures come from commit
`6c72a61` and the top's layout figures from the layout scripts of the
last commit, which give the same timing as commit `d02756e`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 847 ps | setup +15.0 ps, hold +5.0 ps (sign-off) | tile-04 |
| Core clock at SS, top | 847 ps | setup +0.8 ps, hold +8.3 ps (flow, extracted); flat with the tiles on top-04: +1.7 ps and +0.4 ps | top-05, flat_timing.py |
| Throughput | 1 block / 64 cycles | 64 cycles (testbench `FIGURE block_cycles`) | bench, workload |
| Latency, RAM read to A-operand byte | at most 16 cycles | 13 cycles (RTL assertion) | bench |
| Tile cells | about 36,000 | 28,578 synthesized, 33,593 routed | tile-01, tile-03 |
| Top cells (own) | about 28,000 | 53,175 synthesized, 95,130 routed | top-05 |
| Tile utilization | 68% | 68% routed | tile-03 |
| Channels between macros | at most 12 um | at most 11.89 um | top-floorplan |
| SLVT share | at most 35% per level | tile 20.9%, top 5.9% | tile-03, top-05 |
| Flops behind clock gates | at least 92% | tile 99.6%, top 99.3% (synthesized netlists) | gating_share.py |
| Idle power / full load | at most 15% | 2.8% (tile only) | power_loads.py |
| Decode power / full load | at most 35% | 14.7% (tiles only, estimate) | power_loads.py |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.31%; top VDD 3.35%, VSS 1.75% (open) | tile-05, top-05 |
| Router violations | none | tile 0, top 0 | tile-03, top-05 |
| Scan shift through every chain | all chains | tile 4 of 4, top 17 of 17 | scan_shift.py |
| Mutants caught | 85% all, 70% control | tile 90% and 100%, top passing | tile-05 |

The top's cell count is well over the plan. About 10,500 of its synthesized
cells are one inverter for each flop of the feeder's pipeline, because the
kit's scan flop has only an inverted output, and about 23,000 of the routed
cells are hold buffers on the score inputs and distribution stages, where the
top's clock insertion of about 535 ps meets a minimum input delay of 0.

## What is open

- Static IR drop of the top: VDD 3.35% and VSS 1.75% against 1.7%, worst on
  one row beside the inner corner of the notch and, without it, 2.12% in the
  south strip. The grid needs denser straps there.
- The top's whole sign-off run on the layout with its scan segments after the
  tiles, and the top's row in `runs/signoff.csv`.
- Power at the three loads covers the tiles only; the top's own cells and
  RAMs are not in it.
- The top's own cells are 53,175 against a plan of 28,000 and its routed
  cells 95,130, for the causes given above. The tile is 28,578 against
  36,000 at the largest accepted LANES.
- Timing margins are thin: +0.8 ps of setup at the top and +0.4 ps of hold
  flat at FF in shift.

## Building and testing

`make ci` is the test command. It runs the reference model's tests, every
own check against its bad input, the sign-off command's function checks
(testbench and mutants), the flow of both levels through detailed routing with
a gate on every stage report, the floorplan checks, the early sign-off run on
both placed levels, and the equivalence proof of both final netlists.
`make help` lists the layout stages of each level; every stage writes its
database under `build/`.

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
