# Louny-SMX

Louny-SMX is the attention softmax-rescale and relayout unit of the AI
accelerator's shader core. It takes one 64x64 block of FP32 attention scores
every 64 cycles on a 2,048-bit stream, forms each score's softmax numerator in
FP8 E4M3 against a running row maximum, keeps the running row statistics of the
online softmax, and delivers the E4M3 block in A-operand register layout on a
512-bit port. It is one ASAP7 macro: a top level, eight hardened tiles and
sixteen score buffers, L-shaped around a north-east notch, clocked at 1.18 GHz
(847 ps) at SS, 0.63 V, 100 C.

![Routed top level (record top-06)](runs/smx_top.png)

## Status

The design is **not signed off**. Both levels are synthesized, placed,
routed and streamed to GDS at full size (LANES = 8). The tile partition has
passed a whole run of the sign-off command (SIGNOFF PASS, record tile-05).
The top of record top-06, with a reworked power grid and a denser
placement, has been through a whole run of the sign-off command on the
layout that the committed scripts build. 26 checks passed, among
them slack (setup +13.1 ps, hold +3.0 ps), drc, lvs, power and the static
drop (VDD 1.13%, VSS 0.87% against 1.7%). The port register skew at SS in
func is 45.9 ps against 42.35 ps (7 of 4,753 port registers over). The run's
levels check failed because the tile's GDS had been written again since the
tile's own run (same layout, new time stamps). The tile's sign-off run was
made again on that file, and the top's levels check was then run alone.
The ir and record checks failed only because their pending rows had to go.
Every open item stands in `signoff/pending` with its figure.
The RTL is frozen: the outline derived from the synthesized areas (a
522.72 um square box, 273,236 um2, with the north-east quarter cut out) is in
the specification's section on RTL freeze, and a later RTL change needs a
reason from a report, a review or a failing test.

The figures below come from the runs named beside them (records in `runs/`,
sign-off figures in `runs/signoff.csv`). The tile's figures come from commit
`6c72a61`, whose tile the later scripts rebuild unchanged, and the top's from
commit `5fb4929`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 847 ps | setup +15.0 ps, hold +5.0 ps (sign-off) | tile-04 |
| Core clock at SS, top | 847 ps | setup +13.1 ps, hold +3.0 ps (sign-off, 36 of 36 slack items); flow +6.6 ps and +5.3 ps; flat with the tiles +6.6 ps and +5.5 ps | top-06, flat_timing.py |
| Throughput | 1 block / 64 cycles | 64 cycles (testbench `FIGURE block_cycles`) | bench, workload |
| Latency, RAM read to A-operand byte | at most 16 cycles | 13 cycles (RTL assertion) | bench |
| Tile cells | about 36,000 | 28,578 synthesized, 33,593 routed | tile-01, tile-03 |
| Top cells (own) | about 28,000 | 53,175 synthesized, 90,780 routed | top-06 |
| Tile utilization | 68% | 68% routed | tile-03 |
| Channels between macros | at most 12 um | at most 11.93 um | top-06, check_floorplan.py |
| SLVT share | at most 35% per level | tile 20.9%, top 4.6% | tile-03, top-06 |
| Flops behind clock gates | at least 92% | tile 99.6%, top 99.3% (synthesized netlists) | gating_share.py |
| Idle power / full load | at most 15% | 5.3% (top cells and tiles) | top-06, power_loads_top.py |
| Decode power / full load | at most 35% | 26.5% (top cells and tiles) | top-06, power_loads_top.py |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.31%; top VDD 1.13%, VSS 0.87% (sign-off) | tile-05, top-06 |
| Router violations | none | tile 0, top 0 | tile-03, top-06 |
| Scan shift through every chain | all chains | tile 4 of 4, top 17 of 17 | scan_shift.py |
| Mutants caught | 85% all, 70% control | tile 90% and 100%, top passing | tile-05, top-06 |

The top's cell count is well over the plan. About 10,500 of its synthesized
cells are one inverter for each flop of the feeder's pipeline, because the
kit's scan flop has only an inverted output, and 21,965 of the routed cells
are hold buffers on the score inputs and distribution stages, where the
top's clock insertion meets a minimum input delay of 0.

Power at the three loads is standard-cell power at TT, 0.7 V and 25 C, as
the specification states it: the top's own cells measured on the routed top
with the routed tile in every slot, and the tiles from two measured tiles.
The RAMs draw about 53 mW at every load in the kit's typical view, because
their clock pins are never gated; with them the ratios would be 24.5% and
41.4%.

## What is open

- Port register skew of the top: 45.9 ps against 42.35 ps at SS in func,
  for 7 of the feeder's 4,753 port registers (record top-06). The clock tree
  stage bounds the skew of the whole tree, not that of the port registers
  against their own mean.
- The top has no SIGNOFF PASS. Once the skew is mended, a whole run must be
  made again; the last one took 2 h 40 min, most of it in drc.
- `make signoff` from a clean checkout: a clone of commit `5fb4929` ran
  `.ci/run` (ci: PASS in 47 minutes, with the same top DEF byte for byte)
  and built both GDS files. After a pull of documents only (`c4af4ae`) it
  ran the tile's sign-off run (SIGNOFF PASS) and every own target (all
  passed). Its top run was stopped to leave the machine to the run of
  record, which was made on the same DEF.
- The GDS files are written without time stamps (record gds-reproducible),
  so a rebuild from the same layout gives the same file. The tile's sign-off
  run must be made once more on its first GDS so written before the top's
  levels check can pass.
- The top's own cells are 53,175 against a plan of 28,000 and its routed
  cells 90,780, for the causes given above. The tile is 28,578 against
  36,000 at the largest accepted LANES.
- Timing margins are thin: +13.1 ps of setup and +3.0 ps of hold at the
  top's sign-off, +5.5 ps of hold flat at FF.
- The RAMs' clock pins are never gated, so the RAMs draw about 53 mW at every
  load (typical view). Their power is outside the specification's ratios.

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
