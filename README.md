# Houting-NPU

Houting-NPU is the zero-skipping ternary-weight inference accelerator of an edge-AI SoC, in ASAP7 at
937.5 MHz. It runs layers with weights of -1, 0 and +1 on INT8 activations, four tokens at a time. Only
the nonzero weights are stored, as per-channel lists of input indices, so zeros cost no cycles. The
design is eight hardened tiles (`npu_tile`, 8 lanes, 16 activation banks and 4 weight-list buffers
each, 160 SRAM macros in all) and a top level (`npu_top`) with the 512-bit broadcast, the drain and
requantization, the register port, the TAP and the MBIST controller.

![Routed top with its eight tiles, ea94720](runs/npu_top_routed_ea94720.png)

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
- Since then the merge's select starts at a register (19a634a, an RTL change: the choice is set a
  cycle ahead from the next turn and the buffers' next head flags), registers fed by the band within
  30 um above it hang on the band, `tck` leaves are split beyond 40 um and the trunk wire to each side
  buffer has a repeater halfway. The top was built with them by `make npu_top-final` from its synthesis
  at 3df9b2d (`runs/npu_top_build_19a634a.rst`). The clock stage ended at +9.5 ps setup and +8.6 ps
  hold, the global route at -41.2 ps and -16.8 ps, and the detailed route with 5 markers in 8
  iterations (peak 41 GB, 46.6 GB in the fill after it). The final stage reads setup -100.2 ps on one
  reset path and -13.5 ps after it, and hold -26.0 ps at FF on the drain buffers' tile captures. The
  row-3 merge select of the build before (-59.8 ps at global route) is gone from the violators.
- That build's routed clock had a chip skew of 107.1 ps and an insertion of 633.9 ps, with the
  northern tile pins 38 ps after the southern ones. The cause was not the clock stage's estimate: the
  global-route stage's legalization turned back the 24,475 cells that the clock stage had mirrored,
  and the incremental route of their nets put the clock net from the spine's centre to the northern
  trunk on 118 um of M5 (`runs/npu_top_trunk_route.rst`). From ea94720 the top's back end leaves
  `optimize_mirroring` out, and the hubs aim 8 ps before the tiles' mean register.
- The top was built with that change by `make npu_top-final` from its clock stage at ea94720
  (`runs/npu_top_build_ea94720.rst`): clock stage +7.2/+7.7 ps, global route -13.6/+6.2 ps, 7 router
  markers (peak 38.4 GB), final stage +7.7/-11.1 ps. Sign-off's timing group on it passes setup in
  every mode and corner (worst +11.4 ps) and misses hold at FF by 8.0 ps on 15 tile-capture endpoints
  and slew on 5 pins. Chip skew is 80.5 ps and insertion 601.3 ps (limit 595). Flat timing reads
  +7.9 ps and -2.0 ps. The table below gives these figures for the rows that those runs judge.
- The repair at global route still needs `-skip_buffer_removal`: with the clock nets' non-default
  rules taken off, the repair with buffer removal stopped on GRT-0228 again at its first move.
- The ECO stage (`make npu_top-eco`, by hand) repairs on the extracted parasitics after a clock step
  of the top's own (`flow/npu_top/eco_clock.tcl`): both trunk side buffers and the later side's mid
  buffer become SLVT BUFx24, and `tck`/`reg_clk` leaf buffers over 20 um from their registers move
  to them. On the ea94720 route at 38f7d62 it met the chip's clock insertion (587.1 ps, skew
  77.1 ps, tile pins 294.3 to 301.0 ps), but its second full route left 117 router markers, 104 of
  them at the stream input beside the south-edge ports, and its final report reads setup -74.4 ps on
  the row reset path. So the final views still come from the route stage (`runs/npu_top_eco_trunk.rst`).
- Test and hand-off: the test protocol (`doc/test_protocol.rst`) and a chain description generated
  from the final netlists (`doc/scan_chains.rst`, regenerated for the 7a001f1 build), which the scan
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
| Top cells | estimate 15,000, ceiling 30,000 (45,000 synthesized) | 41,375 synthesized, 61,933 routed, over the ceiling after about 5,200 hold and 3,300 slew buffers and repair (open) | final stage, ea94720 |
| Tile outline and utilization | 1:1.5 at 52% | 145.8 x 218.7 um, 51.7% placed, 55% routed | `scripts/check_utilization.py`, final stage, 8a342a5 |
| Tile setup, SS, extracted, 5% OCV | no violation in four modes | +23.2 ps | tile sign-off, 24ac895 |
| Tile hold, FF, extracted | no violation in four modes | +5.2 ps | tile sign-off, 24ac895 |
| Top setup, SS, extracted, 5% OCV | no violation in four modes | +11.4 ps (shift), +16.3 ps (func, capture, mbist) | top sign-off timing group, ea94720 |
| Top hold, extracted | no violation in four modes | -8.0 ps at FF on 15 endpoints in every mode, +3.8 ps at TT (open) | top sign-off timing group, ea94720 |
| Tile slew, clock slew | Liberty's and 60 ps | clock 42.4 ps, no slew miss | tile sign-off, 24ac895 |
| DRC, LVS | clean | tile clean; top DRC clean on 672 of 3,360 windows, LVS clean | tile sign-off, 24ac895; top sign-off, 7a001f1 |
| Static IR drop | tile 0.4%, top 2.0% | tile 0.28%; top 1.58% on VDD, 1.54% on VSS | tile sign-off, 24ac895; top sign-off, 7a001f1 |
| SLVT share | at most 35% | tile 8.8%; top 6.6% of its own cells, 8.4% of the chip | `scripts/check_vt_share.py`, 8a342a5 tile, ea94720 top |
| Four-state reset, `tck` held | no unknown control output | RTL and the routed netlists pass | `scripts/reset_xcheck.sh`, RTL at 70b3415, routed netlists of the 7a001f1 build |
| Tile clock insertion and skew | at most 350 ps, 100 ps | 252.1 to 288.7 ps, extracted; sign-off skew 40.2 ps | `scripts/check_clock_tree.tcl` and tile sign-off, 24ac895 |
| Chip clock insertion and skew | at most 595 ps root to flop, 100 ps | 520.8 to 601.3 ps, skew 80.5 ps, routed and extracted (insertion open); 510.0 to 587.1 ps, skew 77.1 ps after the ECO, which is not in the chain | `scripts/check_clock_tree.tcl`, ea94720; ECO at 38f7d62 |
| Scan chains, tile | 8 within 5%, scan wire at most 6% | 803 or 804 flops, scan wire 3.48% routed; shift simulation of every chain passes on the final netlist | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 8a342a5 |
| Scan chains, top | 8 within 5%, scan wire at most 6%, lockup latches | segments of 1,300 flops, chains of 7,724 to 7,732, scan wire 3.72% routed; shift simulation of every chain passes on the routed netlists, against `doc/scan_chains.rst` | `scripts/check_scan_chains.py`, `scripts/scan_shift.py`, 7a001f1 |
| Flat timing across the hierarchy | no violation in four modes, SS and FF | setup +7.9 ps at SS, hold -2.0 ps at FF in func, capture and mbist; shift passes (open) | `scripts/flat_timing.sh`, ea94720 |
| MBIST in simulation | under 20,000 core cycles, every macro | 2,593 cycles on the routed netlists, faulted macros flagged exactly | `scripts/mbist_netlist.py`, 7a001f1 |

Figures are from the runs and commits named. SRAM timing and power rest on the typical-only fakeram
views, so every figure that crosses a macro is an estimate. The tile's figures repeat exactly between
its build at 8a342a5 and its build from an empty build folder at 9d273fe on a new machine, and no file
that the tile's stages read has changed since 8a342a5. The top's routed figures are from
`make npu_top-final` at 7a001f1 on the tile of 8a342a5, from its scan stage on, since its synthesis,
floorplan and placement inputs had not changed then, except where a row names ea94720. Those rows
come from `make npu_top-final` at ea94720, which redid the top from its clock stage on the synthesis,
floorplan, placement and scan of 3df9b2d, and from sign-off's timing group and the project's scripts
on it (`runs/npu_top_build_ea94720.rst`). The top has not yet been built from an empty folder to its
final views in one run: the empty-folder build of 5a96e62 stopped at global route, and the build of
3df9b2d ran every top stage from synthesis to the GDS with `make npu_top-final`. The ECO figures
come from `make npu_top-eco` and `make npu_top-final` at 38f7d62 (final views from the ECO then) on the
ea94720 route, and from the project's clock and share scripts on them (`runs/npu_top_eco_trunk.rst`).

### Open

The pending rows for slack, slew, chip clock and flat timing carry the figures of the top built at
ea94720 (`runs/npu_top_build_ea94720.rst`), judged by sign-off's timing group and the project's clock
and flat-timing scripts. The other top rows come from the full sign-off run of 7a001f1
(`runs/npu_top_signoff_7a001f1.rst`).

- Chip clock: insertion 520.8 to 601.3 ps against 595 at ea94720, skew 80.5 ps. The northern side
  buffer's net routed 7 to 10 ps slower than the southern one (21.6 um of M5, an M7 run broken into
  short pieces), so tile 2's latest flop and row 2's latest registers end past the limit. The ECO's
  trunk swap took it to 587.1 ps, but the ECO is not in the chain to the final views (below).
- Top hold: -8.0 ps at FF on 15 endpoints at ea94720 (tile 5's drain outputs into row 1's right
  drain-buffer entries). Flat timing gives -2.0 ps on 3 scan links into row 0's merge. Setup passes.
  The ECO at 38f7d62 read -5.2 ps of hold at FF in the flow's final report, with the setup miss below.
- Top slew: 5 pins over 0.32 ns at SS at ea94720 (worst 0.3972 ns).
- The repair at global route runs without buffer removal, since with it OpenROAD stops on GRT-0228
  (an edge usage that wraps below zero), also with the clock nets' non-default rules taken off.
- Routing: 7 router markers at ea94720, 4 shorts on M4 to M6 at one point beside tile 2's spine edge
  (152.8, 613.8 um) and 3 M3 spacing faults at the VSS via stacks in the spine.
- LVS at ea94720: one short (`gen_row[3].u_broadcast.data[106]` to `net18266`) at those 4 markers.
  Placement, power, grid and macros pass there. The routing, IR, clock and DRC checks have not judged
  that build.
- The top's route should have the machine to itself: it peaked at 38.4 GB at ea94720, and the fill
  after it reached 46.6 GB at 3df9b2d.
- `tck` clock slew was last judged by sign-off at 7a001f1 (105 clock pins over 60 ps). On the ea94720
  final database, timed with TT Liberty and the SS parasitics, 14 `tck` pins are over 60 ps (worst
  80.1 ps), all on one leaf whose buffer stands 52 um from its 14 TAP data registers at the end of
  71 um of M3; the ECO's clock step moves such buffers, the clock stage does not yet. Sign-off's
  clocks check passes on the ECO build of 38f7d62 (worst clock slew 51.6 ps), which is not in the chain.
- Top cells: 61,933 routed at ea94720 against a ceiling of 30,000.
- The ECO stage is a second full route and not in the chain to the final views. At 38f7d62 it left
  117 markers and a -74.4 ps setup path (reset between rows, slow slew-repair buffers on its data
  path); its 1,032 hold buffers, for a 10 ps margin, crowd the stream input at the south-edge ports.
  Its first two runs stopped on DRT-1231 with the route stage's wires kept, and on 55 overlaps of
  resized cells locked in place; both are fixed in the flow.
- A short of `gen_row[3].u_broadcast.data[106]` to tile 2 or 3 comes back in every route: its guide
  drops from M7 to M6 in the global-route cell that straddles the tiles' spine edge.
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
