#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

# TARGETS
# The tile outline is sized for 52% utilization, macros included. The macros are fixed, so the band only
# has to absorb error in the cell estimate of 3,750 um2. Four points either way are about 1,200 um2 of
# cells, a third of that estimate. Outside the band the outline has to be derived again.
TILE_UTILIZATION = (48.0, 56.0)
TILE_ASPECT = (1.45, 1.55)
MAX_CHANNEL_UM = 12.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
EDGE_SLACK_UM = 2.0

SETTINGS = {
    "npu_tile": ["die_area", "macro_halo"],
    "npu_top": ["die_area", "core_area", "tile_halo", "tile_rows", "south_band", "channel_width", "min_routing_layer",
                "max_routing_layer", "min_clock_layer", "max_clock_layer", "tile_max_routing_layer",
                "top_supply_layer"],
}


def read_settings(root):
    """The flow's own values, read by sourcing each block's setup file as the flow does."""
    import tkinter
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings = {}
    for block, names in SETTINGS.items():
        tcl = tkinter.Tcl()
        tcl.eval(f"cd {{{root}}}; source flow/lib/platform.tcl; source flow/{block}/setup.tcl")
        settings[block] = {name: tcl.eval(f"set {name}") for name in names}
        settings[block]["routing_layer_set"] = tcl.eval("info exists max_routing_layer") == "1"
        if settings[block]["routing_layer_set"]:
            settings[block]["max_routing_layer"] = tcl.eval("set max_routing_layer")
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            for fault in faults[:10]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 10:
                print(f"FAIL {name}: and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


# DATABASE FACTS
def um(value):
    return value / 1000.0


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def pin_edge(inst):
    """The side that a macro's signal pins face once placed: west, east, or None if not on one long edge."""
    master = inst.getMaster()
    xs = [box.xMin() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")
          for pin in term.getMPins() for box in pin.getGeometry()]
    xs += [box.xMax() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")
           for pin in term.getMPins() for box in pin.getGeometry()]
    slack = EDGE_SLACK_UM * 1000
    side = "west" if max(xs) <= slack else "east" if min(xs) >= master.getWidth() - slack else None
    if side and inst.getOrient() == "MY":
        side = {"west": "east", "east": "west"}[side]
    return side


def facing_faults(macros, core):
    """Each macro's pins face open core or another macro's pins, never a macro's back or the core edge."""
    faults = []
    for inst in macros:
        side = pin_edge(inst)
        box = box_of(inst.getBBox())
        if side is None:
            faults.append(f"{inst.getName()} has its pins on no single long edge")
            continue
        ahead = []
        for other in macros:
            near = box_of(other.getBBox())
            if other is inst or not (near[1] < box[3] and box[1] < near[3]):
                continue
            if side == "east" and near[0] >= box[2]:
                ahead.append((near[0] - box[2], other, "west"))
            if side == "west" and near[2] <= box[0]:
                ahead.append((box[0] - near[2], other, "east"))
        if ahead:
            gap, other, edge = min(ahead, key=lambda item: item[0])
            if pin_edge(other) != edge:
                faults.append(f"{inst.getName()} faces the back of {other.getName()}")
        elif (core[2] - box[2] if side == "east" else box[0] - core[0]) < 5000:
            faults.append(f"{inst.getName()} faces the core edge")
    return faults


def keepout_faults(block, macros, halo):
    faults = []
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.isBlock() and inst.isPlaced()]
    for inst in macros:
        zone = grown(box_of(inst.getBBox()), halo - 1)
        if any(overlaps(row, zone) for row in rows):
            faults.append(f"rows reach into the halo of {inst.getName()}")
        intruders = [cell.getName() for cell in cells if overlaps(box_of(cell.getBBox()), zone)]
        if intruders:
            faults.append(f"{len(intruders)} cells inside the halo of {inst.getName()}, such as {intruders[0]}")
    return faults


def wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return layers


def layer_faults(block, tech, top_layer, supply_layers):
    """Signal pins and wires at or below top_layer, supply pins on the highest supply layer."""
    faults = []
    highest = level(tech, top_layer)
    for term in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if term.getSigType() in ("POWER", "GROUND"):
            if layers != {supply_layers[-1]}:
                faults.append(f"supply pin {term.getName()} on {sorted(layers)}, expected {supply_layers[-1]}")
        elif any(level(tech, name) > highest for name in layers):
            faults.append(f"pin {term.getName()} on {sorted(layers)}, above {top_layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for special in net.getSWires() for box in special.getWires()
                      if box.getTechLayer() is not None}
            faults += [f"supply net {net.getName()} has shapes on {name}" for name in sorted(layers)
                       if level(tech, name) > level(tech, supply_layers[-1])]
        elif net.getWire() is not None:
            faults += [f"net {net.getName()} is routed on {name}" for name in sorted(wire_layers(net.getWire()))
                       if level(tech, name) > highest]
    return faults


def check_tile(report, db, settings):
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    expected = [float(value) for value in settings["die_area"].split()]
    report.check("tile outline", [] if abs(width - expected[2]) < 0.001 and abs(height - expected[3]) < 0.001 else
                 [f"{width:.3f} x {height:.3f} um, the flow's setup says {expected[2]} x {expected[3]}"],
                 f"{width:.2f} x {height:.2f} um")

    aspect = height / width
    report.check("tile aspect", [] if TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1] else
                 [f"1:{aspect:.3f}, outside 1:{TILE_ASPECT[0]} to 1:{TILE_ASPECT[1]}"], f"1:{aspect:.3f}")

    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    logic = [inst for inst in block.getInsts() if not inst.isBlock() and inst.getMaster().getType() in
             ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_FEEDTHRU")]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + logic)
    utilization = 100.0 * area / ((die[2] - die[0]) * (die[3] - die[1]))
    report.check("tile utilization", [] if TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1] else
                 [f"{utilization:.1f}%, outside {TILE_UTILIZATION[0]:g} to {TILE_UTILIZATION[1]:g}%"],
                 f"{utilization:.1f}% with {len(logic)} cells and {len(macros)} macros")

    turned = [f"{inst.getName()} is {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
    turned += [] if macros else ["no macros found"]
    report.check("tile macro orientation", turned + facing_faults(macros, core),
                 f"{len(macros)} macros in R0 or MY, pins facing the lanes or a facing macro")

    halo = int(round(float(settings["macro_halo"]) * 1000))
    report.check("tile keep-outs", keepout_faults(block, macros, halo), f"{um(halo)} um halo clear around every macro")

    pins = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    off_edge = [term.getName() for term in pins if term.getBBox().xMin() != die[0]]
    report.check("tile pin edge", [f"{name} is not on the west edge" for name in off_edge],
                 f"{len(pins)} pins on the west edge")

    clock = block.findBTerm("clk")
    middle = (die[1] + die[3]) / 2
    clock_y = (clock.getBBox().yMin() + clock.getBBox().yMax()) / 2 if clock else None
    report.check("tile clock pin", ["no clk port"] if clock is None else [] if abs(clock_y - middle) <= 1000 else
                 [f"clk at y = {um(clock_y):.2f} um, mid-height is {um(middle):.2f}"],
                 f"clk at y = {um(clock_y or 0):.2f} um of {um(die[3]):.2f}")

    faults = layer_faults(block, tech, TILE_TOP_LAYER, (TILE_TOP_LAYER,))
    if settings["routing_layer_set"] and settings["max_routing_layer"] != TILE_TOP_LAYER:
        faults.append(f"the flow routes the tile up to {settings['max_routing_layer']}")
    report.check("tile layers", faults, f"signals and supplies on M1 to {TILE_TOP_LAYER}")


def check_top(report, db, settings):
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    expected = [int(round(float(value) * 1000)) for value in settings["die_area"].split()]
    report.check("top outline", [] if list(die) == expected else
                 [f"die {[um(value) for value in die]}, the flow's setup says {settings['die_area']}"],
                 f"{um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um")

    tiles = [inst for inst in block.getInsts() if inst.isBlock() and inst.getMaster().getName() == "npu_tile"]
    columns = {}
    for inst in tiles:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    faults = []
    rows = int(settings["tile_rows"])
    if len(tiles) != 2 * rows or sorted(len(column) for column in columns.values()) != [rows, rows]:
        faults.append(f"{len(tiles)} tiles in {len(columns)} columns of {[len(c) for c in columns.values()]}")
    else:
        for side, (x, column) in zip(("left", "right"), sorted(columns.items())):
            column.sort(key=lambda inst: inst.getBBox().yMin())
            for row, inst in enumerate(column):
                want = row if side == "left" else rows + row
                if not inst.getName().endswith(str(want)):
                    faults.append(f"{inst.getName()} stands where tile {want} belongs ({side} column, row {row})")
                if inst.getOrient() != ("MY" if side == "left" else "R0"):
                    faults.append(f"{inst.getName()} is {inst.getOrient()} in the {side} column")
    report.check("top tile columns", faults + facing_faults(tiles, core),
                 "two columns of four, the left one MY, every pin edge facing the spine")

    gaps = []
    for column in columns.values():
        column.sort(key=lambda inst: inst.getBBox().yMin())
        for lower, upper in zip(column, column[1:]):
            gaps.append((um(upper.getBBox().yMin() - lower.getBBox().yMax()), lower.getName(), upper.getName()))
    report.check("top channels", [f"{gap:.2f} um between {a} and {b}, at most {MAX_CHANNEL_UM:g}"
                                  for gap, a, b in gaps if not 0 < gap <= MAX_CHANNEL_UM],
                 f"channels of {min(g[0] for g in gaps):.2f} to {max(g[0] for g in gaps):.2f} um" if gaps else "")

    halo = int(round(float(settings["tile_halo"]) * 1000))
    faults = keepout_faults(block, tiles, halo)
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in tiles:
        zone = grown(box_of(inst.getBBox()), halo)
        if not any(b[0] <= zone[0] and b[1] <= zone[1] and b[2] >= zone[2] and b[3] >= zone[3] for b in hard):
            faults.append(f"no placement blockage covers {inst.getName()} and its halo")
    report.check("top keep-outs", faults, f"a blockage and a {um(halo)} um halo around every tile")

    band_top = min((inst.getBBox().yMin() for inst in tiles), default=die[3])
    stack = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in tiles})
    middle = (stack[rows // 2 - 1][1], stack[rows // 2][0]) if len(stack) == rows else (die[1], die[3])
    sides = {"south": [], "west band": [], "west middle": [], "north": []}
    wanted = [("s_axis_", "south"), ("m_axis_", "south"), ("reg_", "west band"), ("tck", "west band"),
              ("trst_n", "west band"), ("tms", "west band"), ("tdi", "west band"), ("tdo", "west band"),
              ("rst_n", "west band"), ("scan_in", "west band"), ("scan_en", "west band"),
              ("test_mode", "west band"), ("scan_out", "north"), ("clk", "west middle")]
    faults = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = box_of(term.getBBox())
        y = (box[1] + box[3]) / 2
        place = ("south" if box[1] == die[1] else "north" if box[3] == die[3] else
                 "west band" if box[0] == die[0] and y < band_top else
                 "west middle" if box[0] == die[0] and middle[0] < y < middle[1] else "elsewhere")
        want = next((side for prefix, side in wanted if term.getName() == prefix or
                     (prefix.endswith("_") or prefix in ("scan_in", "scan_out")) and term.getName().startswith(prefix)), None)
        if want is None:
            faults.append(f"{term.getName()} has no planned edge")
        elif place != want:
            faults.append(f"{term.getName()} is {place}, planned {want}")
        else:
            sides[want].append(term.getName())
    report.check("top pin sides", faults, ", ".join(f"{len(names)} {side}" for side, names in sides.items()))

    faults = layer_faults(block, tech, TOP_TOP_LAYER, SUPPLY_LAYERS)
    if settings["max_routing_layer"] != TOP_TOP_LAYER:
        faults.append(f"the flow routes signals up to {settings['max_routing_layer']}")
    if settings["max_clock_layer"] != TOP_TOP_LAYER:
        faults.append(f"the flow routes the clock up to {settings['max_clock_layer']}")
    if settings["tile_max_routing_layer"] != TILE_TOP_LAYER or settings["top_supply_layer"] != SUPPLY_LAYERS[-1]:
        faults.append("the flow's tile or supply layer differs from the plan")
    master = db.findMaster("npu_tile")
    tile_layers = {box.getTechLayer().getName() for term in master.getMTerms() for pin in term.getMPins()
                   for box in pin.getGeometry()} | {box.getTechLayer().getName() for box in master.getObstructions()}
    faults += [f"the tile abstract uses {name}" for name in sorted(tile_layers)
               if level(tech, name) > level(tech, TILE_TOP_LAYER)]
    report.check("top layers", faults, f"signals on M1 to {TOP_TOP_LAYER}, tiles to {TILE_TOP_LAYER}, "
                 f"{' and '.join(SUPPLY_LAYERS)} for supplies only")


def inner(arguments):
    import odb
    with open(arguments.inner) as handle:
        job = json.load(handle)
    report = Report()
    for level_name, check in (("tile", check_tile), ("top", check_top)):
        path = job.get(level_name)
        if path is None:
            continue
        db = odb.read_db(odb.dbDatabase.create(), path)
        if db is None or db.getChip() is None:
            report.check(f"{level_name} database", [f"{path} cannot be read"], "")
            continue
        check(report, db, job["settings"]["npu_tile" if level_name == "tile" else "npu_top"])
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def outer(arguments):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    report = Report()
    job = {"tile": arguments.tile, "top": arguments.top}
    for level_name, path in job.items():
        if path is not None:
            report.check(f"{level_name} database", [] if os.path.isfile(path) else [f"{path} is missing"], path)
    try:
        job["settings"] = read_settings(root)
    except Exception as error:
        report.check("flow settings", [f"cannot read the setup files: {error}"], "")
    if report.failed:
        print(f"floorplan: {report.passed} passed, {report.failed} failed")
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump(job, handle)
    try:
        run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--inner", handle.name],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"FAIL openroad: {error}")
        return 1
    finally:
        os.unlink(handle.name)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL", "floorplan:"))]
    print("\n".join(lines))
    if run.returncode != 0 and not any(line.startswith("FAIL") for line in lines):
        print(f"FAIL openroad: exit {run.returncode}\n{run.stdout[-2000:]}")
        return 1
    return run.returncode


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile")
    parser.add_argument("--top")
    parser.add_argument("--inner")
    arguments = parser.parse_args()
    if not arguments.inner and not arguments.tile:
        parser.error("--tile is required")
    sys.exit(inner(arguments) if arguments.inner else outer(arguments))
