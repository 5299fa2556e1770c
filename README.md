# Houting-NPU

Houting-NPU is the zero-skipping ternary-weight inference accelerator of an edge-AI SoC, in ASAP7 at
937.5 MHz. It runs layers with weights of -1, 0 and +1 on INT8 activations, four tokens at a time. Only
the nonzero weights are stored, as per-channel lists of input indices, so zeros cost no cycles. The
design is eight hardened tiles (`npu_tile`, 8 lanes, 16 activation banks and 4 weight-list buffers
each, 160 SRAM macros in all) and a top level (`npu_top`) with the 512-bit broadcast, the drain and
requantization, the register port, the TAP and the MBIST controller.

![Routed top with its eight tiles, 9fe80ab](runs/npu_top_routed_9fe80ab.png)

The specification is in `doc/plan.rst`, what is seen at the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the views, clocks, power
and test protocol for integration in `doc/integration.rst`.

## Status

The tile is signed off; the top is not. The RTL is frozen at 9991bad (changes since then in
`doc/plan.rst`). Every open miss is listed in `signoff/pending`.

- The tile's flow and RTL have not changed since 8a342a5 (leaves of at most 40 um, the SRAMs on a
  clock branch of their own, strap pairs at macro-edge row ends, slew repaired to 260 ps). Built by
  make from an empty build folder at 24ac895 on this machine, it gives SIGNOFF PASS in a full run:
  setup +23.2 ps, hold +5.2 ps, IR 0.28%, clock slew 42.4 ps, DRC and LVS clean, and its clock is
  252.1 to 288.7 ps from its pin (`runs/npu_tile_signoff_24ac895.rst`). Its stages match the
  8a342a5 and 9d273fe builds up to the clock tree and part from them at the global route's repair,
  which repeats on the machines since. Those two builds gave setup +23.8 ps and hold +9.7 ps
  (`runs/npu_tile_signoff_8a342a5.rst`, `runs/npu_tile_signoff_9d273fe.rst`).
- The tile was built again by make from an empty build folder on a new machine at 71cf926 and gave
  the 24ac895 build to the last digit (`runs/npu_top_build_8316d8c.rst`).
- The last finished layout of the top is the one of 9fe80ab, and every top figure below comes from
  it. Since then the top's flow has changed at the causes of its misses
  (`runs/npu_top_build_8316d8c.rst`):
  - The tile abstract's M4 obstruction is cut back around each signal pin, so the top reaches the
    edge pins from outside the tile only.
  - Register arrays are mapped without port widening ahead of synthesis, so `partial_1` keeps the
    names that the `rtl` check pairs. The check passes on the new synthesized netlist.
  - The ECO stage runs a second pass on the extraction of its own route.
  - The flat-timing script joins both halves of every net across a tile edge.
- The top was being laid out again from its synthesis with these changes at 8316d8c when this README
  was written, and that layout stopped in the ECO's second route (DRT-1231) and has not reached
  sign-off. Its route stage left no marker at a tile edge.
- The 9fe80ab layout was laid out by `make npu_top-final` at 3f56f2c, from its clock stage on, on the
  tile of 24ac895 (`runs/npu_top_build_3f56f2c.rst`). Its synthesis, floorplan, placement and scan stages are
  those of the b4d94fa build, which ran from an empty build folder (`runs/npu_top_build_b4d94fa.rst`).
  At 9fe80ab the final views come from the ECO stage on that route (`runs/npu_top_build_9fe80ab.rst`).
  The ECO reads the route's extracted parasitics, makes a fresh resistance-aware global route, repairs
  slew, setup and hold with the SPEF kept on every net it leaves alone, and routes the top again.
- A full sign-off run with `--record` on the 9fe80ab layout passes DRC, IR (see the table), power,
  placement, macros, grid, crossings, bench, coverage, mutants, equiv and gatesim. Setup and hold pass
  in every mode at SS, TT and FF: setup +6.7 ps at SS in func, capture and mbist and +2.2 ps in
  shift, on the TAP's capture of row 0's fail flags, and hold +4.5 ps at FF. The slack check reads
  the pending row of the earlier layout as stale, and passes once it is removed
  (`signoff run --only slack`). LVS finds one short at tile 3's east edge, where the router left 6
  short markers. Eleven pins are over the slew limit at SS, and the `rtl` check still misses.
- The `rtl` check pairs registers by name, and the 9fe80ab synthesized netlist names the requantizer's
  `partial_1` array as two words of 112 bits where the check's reading of the RTL has four of 56, so
  92 registers differ. `equiv` and `gatesim` pass on the same netlists.
- The chip's clock runs 505.7 to 584.0 ps from the pin with 78.3 ps of skew. Every stream check passes
  against the fabric's endpoints at SS and FF, the input hold at FF by 8.1 ps.
- `flow/npu_top/eco_clock.tcl`, the ECO's clock step that swaps the trunk buffers to SLVT and moves
  far leaf buffers, ran at 38f7d62 on the ea94720 route (`runs/npu_top_eco_trunk.rst`) and is not
  used since, because the clock stage now does both.
- Test and hand-off: the test protocol (`doc/test_protocol.rst`) and a chain description generated
  from the final netlists (`doc/scan_chains.rst`, the same from the b4d94fa, 3f56f2c and 9fe80ab netlists),
  which the scan shift and MBIST netlist runs read. `make handoff-package` and `make check-views` package and read
  back every view (14 of 14 on the 7a001f1 build, `runs/handoff.rst`).
- Mutants: tile 93.3% and 95.0% (control), top 100% and 95.0% on the RTL of 19a634a with the bench of
  53cbf61, whose drain-share test (in the `drain_stress` run since d4cb01c) checks each tile's
  one-eighth share of a saturated drain and catches the two merge-weight mutants that the new draw
  found; the survivors are explained in `runs/mutant_survivors.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest tile between fills | at least 5.6 entries a cycle | 6.151 | tile sign-off bench, 358e1fd |
| Throughput per lane | at least 0.7 | 0.769 | tile sign-off bench, 358e1fd |
| Activation latency from request | at most 5 cycles | 5 cycles (C0 to C4) | tile RTL, `doc/plan.rst` |
| Bench runs on the RTL | all pass | every bench item passes, 15 at the tile and 17 at the top | tile sign-off, 24ac895; top sign-off, 9fe80ab |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 at each level | tile sign-off, 24ac895; top sign-off, 9fe80ab |
| Coverage, lines and branches | at least 90% | tile 99.4%, 99.3%; top 99.8%, 99.8% | tile sign-off, 24ac895; top sign-off, 9fe80ab |
| Mutants caught, all and control | at least 85%, 70% | tile 93.3%, 95.0% with the tile bench of its own (90.0% by the design bench alone); top 100%, 95.0% | tile mutants run of 0284af2 (`runs/mutant_survivors.rst`); top sign-off, 9fe80ab |
| Tile cells | estimate 25,000, ceiling 50,000 | 27,290 synthesized, 37,513 routed | tile sign-off, 24ac895 |
| Top cells | estimate 15,000, ceiling 30,000 (45,000 synthesized) | 41,375 synthesized, 63,038 routed, over the ceiling after the hold, slew and timing repair (open) | final stage, 9fe80ab |
| Tile outline and utilization | 1:1.5 at 52% | 145.8 x 218.7 um, 51.7% placed, 55% routed | `scripts/check_utilization.py`, final stage, 8a342a5 |
| Tile setup, SS, extracted, 5% OCV | no violation in four modes | +23.2 ps | tile sign-off, 24ac895 |
| Tile hold, FF, extracted | no violation in four modes | +5.2 ps | tile sign-off, 24ac895 |
| Top setup, SS, extracted, 5% OCV | no violation in four modes | +6.7 ps (func, capture, mbist), +2.2 ps (shift), the TAP's capture of row 0's fail flags | top sign-off, 9fe80ab |
| Top hold, extracted | no violation in four modes | +4.5 ps at FF, +11.9 ps at TT, +19.9 ps at SS, every mode | top sign-off, 9fe80ab |
| Tile slew, clock slew | Liberty's and 60 ps | clock 42.4 ps, no slew miss | tile sign-off, 24ac895 |
| DRC, LVS | clean | tile clean; top DRC clean (672 of 3,360 windows), LVS one short at tile 3's east edge (open) | tile sign-off, 24ac895; top sign-off, 9fe80ab |
| Static IR drop | tile 0.4%, top 2.0% | tile 0.28%; top 1.51% on VDD, 1.54% on VSS | tile sign-off, 24ac895; top sign-off, 9fe80ab |
| SLVT share | at most 35% | tile 8.7%; top 6.5% of its own cells, 8.3% of the chip | `scripts/check_vt_share.py`, 24ac895 tile, 9fe80ab top |
| Four-state reset, `tck` held | no unknown control output | RTL and the routed netlists pass | `scripts/reset_xcheck.sh`, RTL at 70b3415, routed netlists of 9fe80ab |
| Tile clock insertion and skew | at most 350 ps, 100 ps | 252.1 to 288.7 ps, extracted; sign-off skew 40.2 ps | `scripts/check_clock_tree.tcl` and tile sign-off, 24ac895 |
| Chip clock insertion and skew | at most 595 ps root to flop, 100 ps | 505.7 to 584.0 ps, skew 78.3 ps, routed and extracted | `scripts/check_clock_tree.tcl`, 9fe80ab |
| Scan chains, tile | 8 within 5%, scan wire at most 6% | 803 or 804 flops, scan wire 3.47% routed; shift simulation of every chain passes on the final netlist | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 24ac895 |
| Scan chains, top | 8 within 5%, scan wire at most 6%, lockup latches | segments of 1,301 or 1,302 flops, chains of 7,725 to 7,734, scan wire 4.19% routed; shift simulation of every chain passes on the routed netlists, against `doc/scan_chains.rst` | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 9fe80ab |
| Flat timing across the hierarchy | no violation in four modes, SS and FF | setup +3.6 ps at SS; hold -1.1 ps at FF in func, capture and mbist inside four tiles, with the nets across the tile edges read from the top's half only (open; the script now joins both halves) | `scripts/flat_timing.sh`, 9fe80ab |
| Stream ports against the fabric's endpoints at 595 ps | 480 ps in and 430 ps out from the fabric's endpoints | input setup +42.7 ps at SS, output hold +61.7 ps at FF, input hold +8.1 ps at FF, func | `scripts/stream_ports.tcl`, 9fe80ab (`runs/npu_top_build_9fe80ab.rst`) |
| MBIST in simulation | under 20,000 core cycles, every macro | 2,593 cycles on the routed netlists, faulted macros flagged exactly | `scripts/mbist_netlist.py`, 9fe80ab |

Figures are from the runs and commits named. SRAM timing and power rest on the typical-only fakeram
views, so every figure that crosses a macro is an estimate. The tile's figures come from its build at
24ac895 on an earlier machine, whose stages part from the 8a342a5 and 9d273fe builds at the global
route's repair. No file that the tile's stages read has changed since 8a342a5, and the build of
71cf926 on this machine repeats 24ac895. The top's routed figures come
from `make npu_top-final` at 9fe80ab, whose ECO stage ran on the route of the 3f56f2c build, from
the full sign-off run with `--record` on it and from the project's scripts on it
(`runs/npu_top_build_9fe80ab.rst`). The flow changes from 6948114 on make `make` lay the top out
again from its synthesis.

### Open

The pending rows carry the figures of the top laid out at 9fe80ab.

- LVS: one short, `gen_row[3].u_broadcast.data[469]` to `gen_row[3].u_merge.left_data[16]` at tile
  3's east edge (152.8, 891.5 um). The tile abstract covered its M4 pins with its M3 to M6
  obstruction, so the router reached them from inside it and ran a wire along the edge across the
  pins. The abstract now cuts the M4 obstruction back around each signal pin, which has not been
  through a finished route yet.
- Routing: those 6 short markers and 2 M3 spacing faults at VSS via stacks (208.9, 15.1 um;
  187.5, 74.0 um). The ECO's second pass now routes the nets in markers again. The route stage of
  8316d8c left 21 M3 markers against the supply grid and none at a tile edge. Those we looked at
  lie beside the 0.5 um M3 bars of the seven-cut via stacks from the M2 rails to the M7 straps,
  which the floorplan stage builds.
- Top slew: 11 pins over 0.32 ns at SS in every mode, none at TT or FF. The worst is `wire34842/Y`
  at 0.399 ns, and 7 of them are outputs of repeaters that the ECO's repair placed on long nets. The
  ECO's second pass repairs on the extraction of its own route. On a copy of the routed tile it took
  27 slew misses to 1 (0.9 ps over), so one pass does not always clear every pin.
- Flat timing: hold -1.1 ps at FF in func, capture and mbist inside tiles 2, 3, 6 and 7, on their
  own scan links into `g_bank[15].u_bank.read_done`. The flat run read each net across a tile edge
  from the top's SPEF alone, and the tile clock net lost its 9.4 fF of wire inside the tile.
  `scripts/spef_stitch.py` now joins both halves. On the global-route database of 8316d8c the path
  went from -0.98 to +9.68 ps with it. It has not run on final netlists. Setup at SS is +3.6 ps,
  below the +7.9 ps of the ea94720 layout.
- Register matching with the RTL (`rtl`): the 9fe80ab synthesized netlist names the requantizer's
  `partial_1` as two words of 112 bits where sign-off's reading of the RTL has four of 56, so 92
  registers paired by name differ. synth's memory pass had widened the array's ports. The top now
  maps its register arrays with `memory -nowiden` ahead of synth, and `signoff run --only rtl`
  passes on that synthesized netlist.
- The top's layout with these changes, started from its synthesis at 8316d8c, stopped in its ECO
  stage. Its route stage completed pin access at every tile pin and left 21
  markers, none at a tile edge, all on M3 against the supply grid (17 spacing faults, 3 shorts and
  one end-of-line keep-out), where the 3f56f2c route left 3 markers in all. The ECO's full route
  left 2 markers, both M3 spacing faults against VSS. Its second pass changed 2 cells, and its route
  with the other wires kept then stopped on DRT-1231 at a pin that the pass did not touch, so
  `make npu_top-final` at this commit stops in the ECO stage. The second pass's route must not keep
  the other wires, or must be left out, before the top can be laid out to the end. A whole top build from an empty folder takes about 70 minutes
  to the global route, about an hour for each of the two full routes, and sign-off about two hours.
- The final stage's own report reads the constraints before the SPEF, since its script is shared
  with the signed-off tile, so it takes the stream offset without parasitics and reports -190.2 ps of
  setup and -182.7 ps of hold on the stream ports. Sign-off and the project's scripts read the SPEF
  first.
- The global-route stage's repair is followed by legalization and an incremental route with no
  repair after them. The ECO stage repairs what they lose, at the cost of a second full route.
- The repair at global route runs without buffer removal, since with it OpenROAD stops on GRT-0228
  (an edge usage that wraps below zero), also with the clock nets' non-default rules taken off.
- The top's routes should have the machine to themselves: the route stage peaked at 39.8 GB at
  3f56f2c, the ECO's router at 37.1 GB at 9fe80ab, and the fill after a route reached 46.6 GB at
  3df9b2d.
- Top cells: 63,038 routed against a ceiling of 30,000.
- The hand-off package was not redone on the 9fe80ab layout. The chain description, the scan shift
  run, the MBIST netlist run and the four-state reset run on the routed netlists were.
- Release 1.0 is not named: no commit has had `make signoff` run from an empty build folder to the
  end at both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs a
level off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at the top, lock, design and bench at the tile, the model's self-test, the scan chain tracer on its broken cases, the tile through placement, the floorplan check, and `signoff --early` at both levels |
| `make npu_tile-place` | Tile synthesis, floorplan with scan flops, and timing-driven placement |
| `make npu_tile-abstract` | The tile's abstract LEF and Liberty views for the top |
| `make npu_tile-scan`, `npu_tile-cts`, `npu_tile-grt`, `npu_tile-route`, `npu_tile-final` | Tile scan stitching, clock tree with repair, global route with repair, detailed route with fill, and the final database, netlist, DEF, SDC, SPEF and GDS |
| `make npu_top-scan` and on to `npu_top-final` | The same stages for the top, whose chains pass through the tiles |
| `make npu_top-place` | Top synthesis, floorplan with the eight tiles, and placement |
| `make signoff` | Both levels to GDS, `signoff run` of every check at each level, the own checks and the hand-off views; hours, never in CI |
| `make handoff` | The final views of both levels, the generated scan chain description, the hand-off package in `build/handoff/` and its read-back (`doc/integration.rst`, `runs/handoff.rst`) |
| `make handoff-package`, `make check-views` | The package alone (GDS with the tiles merged, LEF, Liberty SS/TT/FF, netlists, SPEF SS/TT/FF, a stand-alone SDC per mode, manifest), and each view read back by a tool that uses it |
| `make check-views-fails` | The read-back on broken copies of the views, each of which must fail |
| `make scan-chain-order` | Writes `doc/scan_chains.rst` (chip chains, tile chains, lockup latches, MBIST flag order) from the final netlists |
| `make npu_top-eco`, `make npu_tile-eco` | ECO on the routed block: a fresh resistance-aware global route, slew, setup and hold repair on its extracted parasitics, a second full detailed route, then a second pass on that route's extraction that repairs what still misses and routes only the changed nets and the nets in markers; the top's final views come from it, the tile's from its route stage (`runs/npu_top_build_9fe80ab.rst`, `runs/npu_top_build_8316d8c.rst`) |
| `make early-npu_tile` | `signoff run --early` on the placed tile |
| `make check-floorplan` | The placed databases against the floorplan targets |
| `make -k checks` | The project's own checks on the final databases and netlists: four-state reset, Vt share, utilization, clock tree, scan chains, the chain tracer's broken cases, scan shift and MBIST against `doc/scan_chains.rst`, flat timing |
| `scripts/net_correlation.tcl` | Wire capacitance and delay of the nets on the worst paths, from the global-route estimate or from extraction (`runs/npu_top_correlation.rst`) |
| `openroad -python -no_splash -exit scripts/list_grid_vias.py DB` | Lists a database's supply-grid via arrays by cut layer with their cut spacing (a diagnostic for the deck's via spacing rules) |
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
| `tb/` | The self-checking top-level testbench `npu_top_tb`, its reference model, and the tile's own reset bench `npu_tile_tb` |
| `model/` | The bit-exact reference model, the case generator and the throughput cycle model |
| `tests/` | `cases/` (inputs the project writes) and `xcheck/` (the four-state reset bench) |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | The Tcl flow library (`lib/`) and each level's setup, floorplan and make rules |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `scripts/` | The project's own checks, the bump feed-point generator and the CI script |
| `doc/` | Plan, interface, design review, integration notes, test protocol and the generated scan chain description |
| `runs/` | Run records, layout pictures and report excerpts |
