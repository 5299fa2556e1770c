# Houting-NPU

Houting-NPU is the zero-skipping ternary-weight inference accelerator of an edge-AI SoC, in ASAP7 at
937.5 MHz. It runs layers with weights of -1, 0 and +1 on INT8 activations, four tokens at a time. Only
the nonzero weights are stored, as per-channel lists of input indices, so zeros cost no cycles. The
design is eight hardened tiles (`npu_tile`, 8 lanes, 16 activation banks and 4 weight-list buffers
each, 160 SRAM macros in all) and a top level (`npu_top`) with the 512-bit broadcast, the drain and
requantization, the register port, the TAP and the MBIST controller.

![Routed top with its eight tiles, b4d94fa](runs/npu_top_routed_b4d94fa.png)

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
  which repeats on this machine. Those two builds gave setup +23.8 ps and hold +9.7 ps
  (`runs/npu_tile_signoff_8a342a5.rst`, `runs/npu_tile_signoff_9d273fe.rst`).
- The last top judged by a full sign-off run is the one built by `make npu_top-final` at 7a001f1 on
  that tile (`runs/npu_top_signoff_7a001f1.rst`). That run with `--record` passes DRC (672
  windows), LVS, IR, levels and the function checks, and misses slack (setup -11.5 ps on 5 endpoints,
  hold -10.5 ps at FF), slew on 9 pins, `tck` clock slew and routing (2 judged M3 spacing faults at
  the VSS via stacks on the spine's centre line). Its figures are in `runs/signoff.csv`. Chip clock
  skew is 80.1 ps and passes; insertion is 609.6 ps against 595.
- The top was built by `make npu_top-final` from an empty build folder at b4d94fa, from its synthesis
  to its GDS in one run, on the tile of 24ac895 (`runs/npu_top_build_b4d94fa.rst`). Against the
  ea94720 build (`runs/npu_top_build_ea94720.rst`), its stream budgets count from the fabric's
  endpoints at 595 ps (the plan, Clocks and crossings), each side's trunk repeater and side buffer
  are SLVT BUFx24, and the clock stage moves `tck` and `reg_clk` leaf buffers that stand over 20 um
  from their registers to them. The chip's clock runs 509.0 to 587.1 ps from the pin with 78.0 ps of
  skew, inside the 595 ps limit in the chain for the first time. Sign-off's clocks check passes
  (clock slew 43.4 ps at TT), and LVS, placement, macros, grid, power and IR pass.
- Sign-off's timing group on that build misses setup at SS by 28.4 ps (33.2 ps in shift) on the TAP's
  capture of row 0's fail flags, hold at FF by 15.9 ps on 7 endpoints from `scan_in` into the first
  flop of chain 1, and slew on 5 pins. Flat timing reads -31.8 ps and -18.7 ps. The router left 3
  markers, all M3 spacing at VSS via stacks.
- That build's global-route stage read its constraints before any parasitics, so the stream offset
  came out at 278 ps (107.7 ps on its global routes), and the repair chased those budgets: it sped up
  the `m_axis_tready` paths and gave each stream output a chain of hold buffers. The stream checks
  pass at sign-off on it, counted from the fabric's endpoints (input setup +129.9 ps at SS, output
  hold +183.2 ps at FF). From 40ae750 the top's back end reads its constraints again once parasitics
  are in. That reruns the top from its clock stage, which has not been done yet.
- The repair at global route still needs `-skip_buffer_removal`: with the clock nets' non-default
  rules taken off, the repair with buffer removal stopped on GRT-0228 again at its first move.
- The ECO stage (`make npu_top-eco`, by hand) repairs on the extracted parasitics and routes the top a
  second time in full. It ran at 38f7d62 on the ea94720 route with a clock step of the top's own
  (`flow/npu_top/eco_clock.tcl`, the SLVT trunk swap and leaf move that the clock stage now makes),
  and left 117 router markers and a -74.4 ps setup path (`runs/npu_top_eco_trunk.rst`). It was not
  run on the b4d94fa build, and the final views come from the route stage.
- Test and hand-off: the test protocol (`doc/test_protocol.rst`) and a chain description generated
  from the final netlists (`doc/scan_chains.rst`, regenerated for the b4d94fa build), which the scan
  shift and MBIST netlist runs read. `make handoff-package` and `make check-views` package and read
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
| Bench runs on the RTL | all pass | every bench item passes, 15 at the tile and 17 at the top | tile sign-off, 24ac895; top bench run on d4cb01c |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 at each level | tile sign-off, 24ac895; top sign-off, 7a001f1 |
| Coverage, lines and branches | at least 90% | tile 99.4%, 99.3%; top 99.8%, 99.8% | tile sign-off, 24ac895; top function run on the RTL of 19a634a |
| Mutants caught, all and control | at least 85%, 70% | tile 93.3%, 95.0% with the tile bench of its own (90.0% by the design bench alone); top 100%, 95.0% | tile mutants run of 0284af2 (`runs/mutant_survivors.rst`); top function run on d4cb01c |
| Tile cells | estimate 25,000, ceiling 50,000 | 27,290 synthesized, 37,513 routed | tile sign-off, 24ac895 |
| Top cells | estimate 15,000, ceiling 30,000 (45,000 synthesized) | 41,375 synthesized, 62,285 routed, over the ceiling after 9,546 hold buffers and the slew and timing repair (open) | final stage, b4d94fa |
| Tile outline and utilization | 1:1.5 at 52% | 145.8 x 218.7 um, 51.7% placed, 55% routed | `scripts/check_utilization.py`, final stage, 8a342a5 |
| Tile setup, SS, extracted, 5% OCV | no violation in four modes | +23.2 ps | tile sign-off, 24ac895 |
| Tile hold, FF, extracted | no violation in four modes | +5.2 ps | tile sign-off, 24ac895 |
| Top setup, SS, extracted, 5% OCV | no violation in four modes | -28.4 ps (func, capture, mbist) and -33.2 ps (shift) on the TAP's capture of row 0's fail flags (open) | top sign-off timing group, b4d94fa |
| Top hold, extracted | no violation in four modes | -15.9 ps at FF on 7 endpoints in every mode, `scan_in` into chain 1's first flop; +3.2 ps at TT (open) | top sign-off timing group, b4d94fa |
| Tile slew, clock slew | Liberty's and 60 ps | clock 42.4 ps, no slew miss | tile sign-off, 24ac895 |
| DRC, LVS | clean | tile clean; top LVS clean; top DRC clean on 672 of 3,360 windows at 7a001f1, not run since | tile sign-off, 24ac895; top layout checks, b4d94fa |
| Static IR drop | tile 0.4%, top 2.0% | tile 0.28%; top 1.51% on VDD, 1.54% on VSS | tile sign-off, 24ac895; top layout checks, b4d94fa |
| SLVT share | at most 35% | tile 8.7%; top 8.9% of its own cells, 8.8% of the chip | `scripts/check_vt_share.py`, 24ac895 tile, b4d94fa top |
| Four-state reset, `tck` held | no unknown control output | RTL and the routed netlists pass | `scripts/reset_xcheck.sh`, RTL at 70b3415, routed netlists of the 7a001f1 build |
| Tile clock insertion and skew | at most 350 ps, 100 ps | 252.1 to 288.7 ps, extracted; sign-off skew 40.2 ps | `scripts/check_clock_tree.tcl` and tile sign-off, 24ac895 |
| Chip clock insertion and skew | at most 595 ps root to flop, 100 ps | 509.0 to 587.1 ps, skew 78.0 ps, routed and extracted | `scripts/check_clock_tree.tcl`, b4d94fa |
| Scan chains, tile | 8 within 5%, scan wire at most 6% | 803 or 804 flops, scan wire 3.47% routed; shift simulation of every chain passes on the final netlist | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 24ac895 |
| Scan chains, top | 8 within 5%, scan wire at most 6%, lockup latches | segments of 1,301 or 1,302 flops, chains of 7,725 to 7,734, scan wire 4.18% routed; shift simulation of every chain passes on the routed netlists, against `doc/scan_chains.rst` | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, b4d94fa |
| Flat timing across the hierarchy | no violation in four modes, SS and FF | setup -31.8 ps at SS and hold -18.7 ps at FF in func, capture and mbist; shift hold -14.3 ps at FF (open) | `scripts/flat_timing.sh`, b4d94fa |
| Stream ports against the fabric's endpoints at 595 ps | 480 ps in and 430 ps out from the fabric's endpoints | input setup +129.9 ps at SS, output hold +183.2 ps at FF, func | `scripts/stream_ports.tcl`, b4d94fa (`runs/npu_top_build_b4d94fa.rst`) |
| MBIST in simulation | under 20,000 core cycles, every macro | 2,593 cycles on the routed netlists, faulted macros flagged exactly | `scripts/mbist_netlist.py`, 7a001f1 |

Figures are from the runs and commits named. SRAM timing and power rest on the typical-only fakeram
views, so every figure that crosses a macro is an estimate. The tile's figures come from its build at
24ac895 on this machine, whose stages part from the 8a342a5 and 9d273fe builds at the global route's
repair; no file that the tile's stages read has changed since 8a342a5. The top's routed figures come
from `make npu_top-final` at b4d94fa, its first build from an empty folder to its GDS in one run, and
from sign-off's timing and layout groups and the project's scripts on it, except where a row names
7a001f1 (`runs/npu_top_signoff_7a001f1.rst`, the last full sign-off run). The flow at HEAD differs
from b4d94fa in the top's back end only (the constraints read again once parasitics are in, 40ae750),
so `make` reruns the top from its clock stage.

### Open

The pending rows for slack, slew, routing and flat timing carry the figures of the top built at
b4d94fa (`runs/npu_top_build_b4d94fa.rst`). DRC was last run at 7a001f1
(`runs/npu_top_signoff_7a001f1.rst`).

- Top setup: -28.4 ps at SS (-33.2 ps in shift) on the TAP's capture of row 0's fail flags
  (`gen_row[0].u_status.fail[7]` to `u_tap.data_next[2]`, under the 1,000 ps crossing bound). Flat
  timing also finds the row reset into `gen_row[1].u_status.above_retire[24]` at -21.0 ps.
- Top hold: -15.9 ps at FF on 7 endpoints, from `scan_in` into the first flops of chains 1 and 7.
  Flat timing adds `m_axis_tready` into the output registers (-6.7 ps), paths that the global-route
  repair had sped up for its wrong stream offset.
- Top slew: 5 pins over 0.32 ns at SS (worst 0.3905 ns).
- The b4d94fa build's global-route repair read the stream offset as 278 ps. The fix (40ae750) has not
  been run through the flow.
- The clock stage's hold repair stopped after one pass (551 buffers, -16.9 ps), where the ea94720
  build's took 4,041 buffers to +7.7 ps. The OpenROAD installed on this machine also parts from the
  earlier one in the tile's global-route repair.
- The repair at global route runs without buffer removal, since with it OpenROAD stops on GRT-0228
  (an edge usage that wraps below zero), also with the clock nets' non-default rules taken off.
- Routing: 3 router markers at b4d94fa, M3 spacing at VSS via stacks, two on the spine's centre line
  and one at the south edge. Sign-off's routing check on b4d94fa judges those 3 and no
  short or open.
- The top's route should have the machine to itself: it peaked at 35.5 GB at b4d94fa, and the fill
  after it reached 46.6 GB at 3df9b2d.
- Top cells: 62,285 routed at b4d94fa against a ceiling of 30,000.
- The ECO stage is a second full route and not in the chain to the final views. At 38f7d62 it left
  117 markers and a -74.4 ps setup path (reset between rows, slow slew-repair buffers on its data
  path); its 1,032 hold buffers, for a 10 ps margin, crowd the stream input at the south-edge ports.
- A short of `gen_row[3].u_broadcast.data[106]` to tile 2 or 3 came back in every route up to
  ea94720, where its guide dropped from M7 to M6 in the global-route cell that straddles the tiles'
  spine edge. The b4d94fa route does not have it, and its LVS passes.
- The MBIST netlist run, the four-state reset run on the routed netlists and the hand-off package were
  not redone on the b4d94fa build. Its chain description and scan shift run were.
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
| `make npu_top-eco`, `make npu_tile-eco` | ECO on the routed block: slew, setup and hold repair on its extracted parasitics, then a second full detailed route and fill; not in the chain to the final views; the top's runs `flow/npu_top/eco_clock.tcl` first (see `runs/npu_top_eco.rst`, `runs/npu_top_eco_trunk.rst`) |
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
