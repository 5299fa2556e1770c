# Houting-NPU

Houting-NPU is the zero-skipping ternary-weight inference accelerator of an edge-AI SoC, in ASAP7 at
937.5 MHz. It runs layers with weights of -1, 0 and +1 on INT8 activations, four tokens at a time. Only
the nonzero weights are stored, as per-channel lists of input indices, so zeros cost no cycles. The
design is eight hardened tiles (`npu_tile`, 8 lanes, 16 activation banks and 4 weight-list buffers
each, 160 SRAM macros in all) and a top level (`npu_top`) with the 512-bit broadcast, the drain and
requantization, the register port, the TAP and the MBIST controller.

![Routed top with its eight tiles](runs/npu_top_rebuild_route.png)

The specification is in `doc/plan.rst`, what is seen at the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the views, clocks, power
and test protocol for integration in `doc/integration.rst`.

## Status

The design is not signed off. The RTL is frozen at 9991bad (changes since then in `doc/plan.rst`).
Both levels are routed and have a GDS. The tile has had two full `signoff run`s, and the top one that
was stopped before its DRC and a few timing checks ended. Every miss found is listed in
`signoff/pending`.

- The tile is routed with no router marker, and its GDS passes DRC and LVS. Its two full runs pass 23
  checks and miss four (hold, slew, clock slew and IR drop); the second recorded the main figures in
  `runs/signoff.csv`.
- The top is routed with 18 router markers left (`runs/npu_top_route.rst`), on tile views from the
  tile's global-route database, and its GDS holds the routed tile. Its full run reads views of the
  routed tile. Hold was not repaired at the top in this pass, so the run misses hold by up to 120 ps
  in func, and setup misses on the scan links between tiles; its LVS, grid, power, gate-level runs and
  mutants pass. It was stopped before its DRC could finish. The run and its misses are in
  `runs/npu_top_signoff.rst`.
- After a move to a new machine both levels were built again from the committed files
  (`runs/npu_top_rebuild.rst`). The tile came back unchanged. The top, with the tree balanced at
  both corners, reached global route with hold met (+3.2 ps, 9,067 hold buffers), setup -19.1 ps and
  no overflow, and its detailed route, run by hand, ended with 21 router markers of the kinds listed
  below. Its sign-off run is not done, so the top figures below are still those of 8a9ca4f.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest tile between fills | at least 5.6 entries a cycle | 6.151 | tile sign-off bench, 358e1fd |
| Throughput per lane | at least 0.7 | 0.769 | tile sign-off bench, 358e1fd |
| Activation latency from request | at most 5 cycles | 5 cycles (C0 to C4) | tile RTL, `doc/plan.rst` |
| Bench runs on the RTL | all pass | 12 of 12 at the tile, 17 of 17 at the top | tile sign-off, 358e1fd; top sign-off, 8a9ca4f |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 at each level | tile sign-off, 358e1fd; top sign-off, 8a9ca4f |
| Coverage, lines and branches | at least 90% | tile 99.4%, 99.3%; top 99.8%, 99.8% | tile sign-off, 358e1fd; CI dry run, 0f10feb |
| Mutants caught, all and control | at least 85%, 70% | tile 93.3%, 85.0% (control 90.0% at 4c4fe55); top 100%, 90.0% | tile sign-off, 358e1fd; top sign-off, 8a9ca4f |
| Tile cells | estimate 25,000, ceiling 50,000 | 27,290 synthesized, 35,100 routed | tile sign-off, 358e1fd |
| Top cells | estimate 15,000, ceiling 30,000 (45,000 synthesized) | 41,741 synthesized, 47,011 routed | `runs/npu_top_route.rst`, 8a9ca4f |
| Tile outline and utilization | 1:1.5 at 52% | 145.8 x 218.7 um, 52% placed, 54.1% routed | `runs/npu_tile_signoff.rst` |
| Tile setup, SS, extracted, 5% OCV | no violation in four modes | +25.0 ps | tile sign-off, 358e1fd |
| Tile hold, FF, extracted | no violation in four modes | -6.6 ps, 7 of 14,132 endpoints (open) | tile sign-off, 358e1fd |
| Top setup, SS, extracted, 5% OCV | no violation in four modes | -495.1 ps in func and capture on 51 scan links between tiles, met otherwise (open) | top sign-off, 8a9ca4f |
| Top hold, extracted | no violation in four modes | -119.5 ps in func (6,933 endpoints at SS), -462.0 ps in shift (open, not repaired) | top sign-off, 8a9ca4f |
| Tile slew, clock slew | Liberty's and 60 ps | 6 pins at up to 0.347 ns, 21 clock pins at up to 108 ps (open) | tile sign-off, 358e1fd |
| DRC, LVS | clean | tile clean; top LVS clean, top DRC not finished (open) | tile sign-off, 358e1fd; top sign-off, 8a9ca4f |
| Static IR drop | tile 0.4%, top 2.0% | tile 0.62%, top 2.99% (open) | tile sign-off, 358e1fd; top sign-off, 8a9ca4f |
| SLVT share | at most 35% | tile 9.3%; top 6.9% of its own cells, 8.9% with its tiles, rebuilt and routed | `scripts/check_vt_share.py`, b5a036e |
| Four-state reset, `tck` held | no unknown control output | RTL and the rebuilt routed netlists pass | `scripts/reset_xcheck.sh`, RTL at 70b3415, routed netlists of the rebuilt top (`runs/npu_top_rebuild.rst`), b5a036e |
| Tile clock insertion and skew | at most 350 ps, 100 ps | 225 to 313 ps, skew 88 ps, extracted | `scripts/check_clock_tree.tcl` on the final tile, 358e1fd |
| Chip clock insertion and skew | at most 595 ps root to flop, 100 ps | 551 to 702 ps, skew 151 ps, routed and extracted (open) | `scripts/check_clock_tree.tcl` on the rebuilt routed top, b5a036e |
| Scan chains, tile | 8 within 5%, scan wire at most 6% | 803 or 804 flops, scan wire 3.30% routed; shift simulation of every chain passes on the final netlist | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 358e1fd |
| Scan chains, top | 8 within 5%, scan wire at most 6%, lockup latches | segments of 1,300 or 1,301, chains of 7,724 to 7,733, 73 lockup latches, scan wire 4.11% routed; shift simulation of every chain passes on the routed netlists | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 8a9ca4f |
| MBIST in simulation | under 20,000 core cycles, every macro | 2,593 cycles on the routed netlists of the rebuilt top and the tile, faulted macros flagged exactly | `scripts/mbist_netlist.py`, b5a036e |

Figures are from the runs and commits named. SRAM timing and power rest on the typical-only fakeram
views, so every figure that crosses a macro is an estimate. The top's figures at 8a9ca4f come from
the database routed by that commit's route stage from the global-route database of 4e7e380, with the
tile's views from its global-route database; the routed top's netlist, SPEF and GDS carry the routed
tile of 358e1fd.

### Open

- Top setup on the scan links between tiles in func and capture (-495.1 ps from tile 3 to tile 4),
  since the tile's views carry their `scan_in` arcs into every mode. The func, capture and mbist SDC
  now leave out the setup of these links (b189259), which no sign-off run has judged yet.
- Top hold: not repaired in this pass. The next tree (`runs/npu_top_clock_ff.rst`) balances the top at
  both corners and lets repair finish (9,067 buffers in the rebuilt top), and its route is not done.
  In shift mode the reg_clk-to-clk functional D pins missed hold by up to 462 ps, although the
  Liberty's D checks hold only while SE is low. The cause is not found yet.
- Chip clock insertion misses 595 ps (702 ps routed in the rebuilt top), and the skew root to flop is 151 ps.
- Top static IR drop: 2.99% on VDD and 2.80% on VSS against the top's share of 2.0%, worst at tile
  pins. Top slew: 375 pins over the limit at SS, worst at the `tck` root buffer (0.56 ns).
- Top DRC: the full run was stopped after 3 hours 13 minutes with about 220 of its 672 DRC windows done;
  the check needs a run of its own.
- Top: 18 router markers (rectangle-only on the clock trunk's double-width wires on M5 and M6, and
  M3 spacing to VSS via stacks over the spine).
- Top equivalence: sign-off's `[[inserted]]` takes top-level ports only, so the tiles' `scan_in`
  pins, which the top's chains drive after placement, count as 64 differing macro inputs (a 'tool:'
  row). The scan shift simulation of every chain on the routed netlists stands in for them.
- Top RTL comparison: the routed top was synthesized with its state machines recoded. Synthesis now
  keeps their encoding, and a new synthesis passes the comparison; the top must be built again.
- The four-state reset run passes on the rebuilt routed netlists, with `scan_out` gated by `scan_en`.
  The rebuilt top misses setup by 94.5 ps and hold by 17.4 ps after routing (flow SDC, extracted),
  and the flow has no repair after routing yet. Its scan shift and MBIST runs pass, and its flat
  timing run is not done.
- Flat timing across the hierarchy misses in every mode (`signoff/pending`), from the unrepaired hold,
  the shift-mode crossings above, and the scan links from tile 3 to tile 4, whose SI pins are timed in
  functional modes as well.
- Tile: hold at 7 SRAM write-data inputs, slew at 6 pins, clock slew at 21 register clock pins under
  one leaf buffer, and the IR drop at SRAM clock buffers beside the macros (`signoff/pending`). The
  reworked ECO stage (`make npu_tile-eco`) makes the fixes, but its route worked over the whole tile
  and stopped on DRT-1231 in its third iteration, so it is not in the final chain
  (`runs/npu_tile_route.rst`).
- The top is 2.8 times its cell estimate; the drain buffers and row registers set it (see
  `runs/trial_synthesis.rst`).
- Mutant survivors, each answered by reasoning and not yet by a test: at the top, row 3's broadcast
  taking every beat as valid (93), which tile 7 ignores because every write also needs the activation
  or weight flag, and a weight buffer's read phase without its reset (108), which changes only which
  lane of a pair reads first. At the tile, an arbiter's reset grant order (5) and a lane's entry count
  for load balancing (24) change only timing that the specification leaves free, and a lane's request
  register without its reset (96) and a lane's count-state compare (99) cannot be seen from the top,
  since every tile reset lasts two cycles and a start reaches only idle lanes. Tile mutant 101 is caught
  by the back-pressure run since 4c4fe55.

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
| `make npu_tile-scan`, `npu_tile-cts`, `npu_tile-grt`, `npu_tile-route`, `npu_tile-final` | Tile scan stitching, clock tree with repair, global route with repair, detailed route with fill, and the final database, netlist, DEF, SDC, SPEF and GDS |
| `make npu_top-scan` and on to `npu_top-final` | The same stages for the top, whose chains pass through the tiles |
| `make npu_top-place` | Top synthesis, floorplan with the eight tiles, and placement |
| `make signoff` | Both levels to GDS, `signoff run` of every check at each level, the own checks and the hand-off views; hours, never in CI |
| `make handoff` | GDS, netlist, DEF, SDC and SPEF of both levels, the tile's LEF and Liberty, and the top's LEF and Liberty (`doc/integration.rst`) |
| `make npu_tile-eco` | ECO on the routed tile: wide clock leaves split, SRAM clock buffers moved off the macro edges, slew and hold repair; not yet in the chain to the final views (see `runs/npu_tile_route.rst`) |
| `make early-npu_tile` | `signoff run --early` on the placed tile |
| `make check-floorplan` | The placed databases against the floorplan targets |
| `make -k checks` | The project's own checks on the final databases and netlists: four-state reset, Vt share, utilization, clock tree, scan chains, scan shift, MBIST, flat timing |
| `make npu_top-bumps` | Writes `signoff/npu_top.bumps.toml`, the bump feed points for the top's IR analysis, from the floorplan |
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
| `scripts/` | The project's own checks, the bump feed-point generator and the CI script |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run records, layout pictures and report excerpts |
