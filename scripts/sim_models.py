#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAMS = ["fakeram7_256x32", "fakeram_256x128"]
CELL_LEF = os.path.join(os.path.dirname(PLATFORM), "lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
OR_WRITE = re.compile(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
PHYSICAL = re.compile(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+(?:CORE\s+(?:SPACER|WELLTAP)|ENDCAP)\b", re.M)


def fail(message):
    print(f"FAIL sim_models: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# SRAM MODELS
# The kit's fakeram ORs each write into the old word, and Icarus stops at
# its specify block, so both are taken out of the run-time copy.
def write_srams(out_dir):
    for name in SRAMS:
        text, count = OR_WRITE.subn(r"\1;", read(os.path.join(PLATFORM, f"{name}.v")))
        if count != 1:
            fail(f"{name}.v has {count} OR-writes, expected exactly one")
        text, count = SPECIFY.subn("", text)
        if count != 1:
            fail(f"{name}.v has {count} specify blocks, expected one")
        with open(os.path.join(out_dir, f"{name}.v"), "w") as handle:
            handle.write(text)


# CELL MODELS
# Without their specify blocks the sequential cells' delayed_* nets are
# undriven, so each gets an assign from its pin. Every pin but the clock is
# delayed by 10 ps: with zero-delay clock buffers a register deeper in the tree
# would otherwise take its neighbour's new value in the same edge.
def undelayed(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    body = SPECIFY.sub("", match.group(3))
    assigns = "".join(f"\tassign {'' if port == 'CLK' else '#0.01 '}delayed_{port} = {port};\n"
                      for port in ports if re.search(rf"\bdelayed_{port}\b", body))
    return f"module {match.group(1)} ({match.group(2)});{body}{assigns}endmodule"


def write_cells(out_dir, flavours):
    text = "".join(read(os.path.join(PLATFORM, "stdcell", name)) for name in CELL_FILES)
    text, count = MODULE.subn(undelayed, text)
    if count < 200:
        fail(f"only {count} cell modules found in the kit's models")
    if re.search(r"\bspecify\b", text):
        fail("a specify block is left in the cell models")
    # Taps, fill and decap have no model, and a netlist names them without pins
    for flavour in flavours:
        physical = PHYSICAL.findall(read(CELL_LEF.format(flavour=flavour)))
        if not physical:
            fail(f"no tap or fill cells in the {flavour} cell LEF")
        with open(os.path.join(out_dir, f"cells_{flavour}.v"), "w") as handle:
            handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            handle.write("".join(f"module {name};\nendmodule\n" for name in physical))
    return count


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--flavours", default="L R SL")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    write_srams(arguments.out_dir)
    count = write_cells(arguments.out_dir, arguments.flavours.split())
    print(f"models: {len(SRAMS)} SRAMs, {count} cells in flavours {arguments.flavours}")
