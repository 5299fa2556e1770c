# Houting-NPU

Houting-NPU is the zero-skipping ternary-weight inference accelerator of an edge-AI SoC, in ASAP7 at
937.5 MHz. It runs layers with weights of -1, 0 and +1 on INT8 activations, four tokens at a time. Only
the nonzero weights are stored, as per-channel lists of input indices, so zeros cost no cycles. The
design is eight hardened tiles (`npu_tile`, 8 lanes, 16 activation banks and 4 weight-list buffers
each, 160 SRAM macros in all) and a top level (`npu_top`) with the 512-bit broadcast, the drain and
requantization, the register port, the TAP and the MBIST controller.

![Placed top with its eight tiles](runs/npu_top_place.png)

The specification is in `doc/plan.rst`, what is seen at the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off. Both levels are synthesized and placed at the real clock, the bench
passes on the full-size RTL, and the tile has scan chains, a clock tree and a global route without
overflow. Routing, GDS, the top's
clock tree and the full sign-off runs are open, so no level has a `signoff run` of every check yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest tile between fills | at least 5.6 entries a cycle | 6.151 | bench `workload`, 2cac32f |
| Throughput per lane | at least 0.7 | 0.769 | bench `workload`, 2cac32f |
| Activation latency from request | at most 5 cycles | 5 cycles (C0 to C4) | tile RTL, `doc/plan.rst` |
| Bench runs on the RTL | all pass | 12 of 12 | `make ci`, 2cac32f |
| Coverage, lines and branches | at least 90% | 99.5%, 99.3% | `make ci`, 2cac32f |
| Mutants caught, all and control | at least 85%, 70% | 96.7% (29 of 30), 95% (19 of 20) | `make ci`, 2cac32f |
| Tile cells | estimate 25,000, ceiling 50,000 | 27,290 synthesized, 28,272 placed | `runs/trial_synthesis.rst`, `runs/npu_tile_place.rst` |
| Top cells | estimate 15,000, ceiling 30,000 (45,000 synthesized) | 41,741 synthesized, 45,425 placed | `runs/npu_top_place.rst`, 87090c1 |
| Tile outline and utilization | 1:1.5 at 52% | 145.8 x 218.7 um, 52% | `runs/npu_tile_place.rst`, 20a3ef9 |
| Tile setup at SS after placement | WNS at least -53 ps (trial goal) | +49.3 ps | `runs/npu_tile_place.rst`, 20a3ef9 |
| Top setup at SS after placement | WNS at least -53 ps (trial goal) | +19.4 ps | `runs/npu_top_place.rst`, 87090c1 |
| SLVT share | at most 35% | tile 11.6%, top 8.0% after placement | placement reports |
| Four-state reset, `tck` held | no unknown control output | pass | `scripts/reset_xcheck.sh`, ecb9fc0 |
| Tile clock insertion and skew | at most 350 ps, 100 ps | 232 to 324 ps, skew 92 ps, clock wires estimated on M5 | `scripts/check_clock_tree.tcl` on the tile's clock-tree database, b9c9d42 |
| Chip clock insertion | at most 595 ps root to flop | not built | open |
| Scan chains, tile | 8 within 5%, scan wire at most 6% | 8 chains of 803 or 804 flops, scan wire 3.9% (half-perimeter estimate at global route); shift simulation passes on the stitched netlist | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, b71da2c |
| Scan chains, top | 8 within 5%, lockup latches | not stitched | open |
| Setup and hold in four modes, SS and FF, extracted | no violation | not run | open |
| Static IR drop | tile 0.4%, top 2.0% | not run | open |
| DRC, LVS | clean | no GDS yet | open |

Figures are from the commits named. SRAM timing rests on the typical-only fakeram views, so every
timing figure that crosses a macro is an estimate.

### Open

- Routing, GDS and the hand-off views of both levels, and the full `signoff run` at both levels. The
  tile's routing stage is being brought up; see `runs/runs.rst`.
- The top's clock tree, scan stitching with lockup latches, port buffers and hold repair.
- Flat timing across the hierarchy, scan shift and MBIST simulation on the final netlists, insertion
  delay and IR drop: the scripts exist in `scripts/`, their inputs do not yet.
- Two surviving mutants at 2cac32f: a weight buffer's MBIST compare switched off, which only a
  memory fault shows, and a weight buffer's read phase without its reset, which changes only which
  lane of a pair reads first. The bench now has SRAM models of its own that can hold a stuck cell in
  any macro (d00711b), and its MBIST run must flag exactly the faulted macros. A mutant run on that
  commit caught 30 of 30 and 19 of 20; the read-phase mutant is left, since the specification fixes
  no cycle count.
- The top is 2.8 times its cell estimate; the drain buffers and row registers set it (see
  `runs/trial_synthesis.rst`).
- The tile RTL's write assertion fires in gate-level simulation from random and all-ones starts,
  before the tile's pipelined reset has arrived, so the top's gatesim fails (listed in
  `signoff/pending`; every run passes with assertions off).


## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs a
level off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at the top, lock, design and bench at the tile, the model's self-test, the tile through placement, the floorplan check, and `signoff --early` at both levels |
| `make npu_tile-place` | Tile synthesis, floorplan with scan flops, and timing-driven placement |
| `make npu_tile-abstract` | The tile's abstract LEF and Liberty views for the top |
| `make npu_tile-scan`, `npu_tile-cts`, `npu_tile-grt` | Tile scan stitching, clock tree with hold repair, and global route |
| `make npu_top-place` | Top synthesis, floorplan with the eight tiles, and placement |
| `make early-npu_tile` | `signoff run --early` on the placed tile |
| `make check-floorplan` | The placed databases against the floorplan targets |
| `make -k checks` | The project's own checks on the final databases and netlists: four-state reset, Vt share, utilization, clock tree, scan chains, scan shift, flat timing |
| `scripts/reset_xcheck.sh` | Four-state reset run of `npu_top` in Icarus with `tck` held |
| `python3 model/npu_model.py --self-test` | The reference model's own test |
| `python3 model/throughput.py` | The cycle model behind the plan's throughput figures |

Products go to `build/`. Each stage reads the previous stage's database, and is rerun when the content
of its inputs changes. `runs/` keeps the records of the runs that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `npu_top`, `top_*`, `npu_tile`, `tile_*`, and the SRAM, clock-gate and synchronizer wrappers `npu_*` |
| `tb/` | The self-checking top-level testbench `npu_top_tb` and its reference model |
| `model/` | The bit-exact reference model, the case generator and the throughput cycle model |
| `tests/` | `cases/` (inputs the project writes) and `xcheck/` (the four-state reset bench) |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | The Tcl flow library (`lib/`) and each level's setup, floorplan and make rules |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `scripts/` | The project's own checks and the CI script |
| `doc/` | Plan, interface and design review |
| `runs/` | Run records, layout pictures and report excerpts |
