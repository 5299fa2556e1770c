#!/usr/bin/env python3
"""Join the top's and the tile's parasitics of every net that crosses a tile's edge into one SPEF."""
import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"FAIL spef_stitch: {message}")
    sys.exit(1)


def read_spef(path):
    """Header units, and each net's sections with the name map resolved."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    units = {}
    nets = {}
    net = None
    section = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key] = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                name = resolve(words[1], names)
                net = {"cap": float(words[2]), "conn": [], "caps": [], "res": []}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*P", "*I"):
                net["conn"].append((key, resolve_node(words[1], names), words[2:]))
            elif net is not None and section == "*CAP":
                nodes = [resolve_node(word, names) for word in words[1:-1]]
                net["caps"].append((nodes, float(words[-1])))
            elif net is not None and section == "*RES":
                net["res"].append((resolve_node(words[1], names), resolve_node(words[2], names), float(words[3])))
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in units:
            fail(f"{path} has no {key}")
    if not nets:
        fail(f"{path} has no nets")
    return units, nets


def resolve(word, names):
    return names.get(word, word) if word.startswith("*") else word


def resolve_node(word, names):
    """A node is NAME, NAME:PIN or NAME:INDEX, where NAME may be a name map entry."""
    head, colon, tail = word.rpartition(":")
    if not colon:
        return resolve(word, names)
    return resolve(head, names) + ":" + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("tile_spef")
    parser.add_argument("output")
    parser.add_argument("--tile-master", default="npu_tile")
    arguments = parser.parse_args()

    top_units, top_nets = read_spef(arguments.top_spef)
    tile_units, tile_nets = read_spef(arguments.tile_spef)
    cap_scale = tile_units["*C_UNIT"] / top_units["*C_UNIT"]
    res_scale = tile_units["*R_UNIT"] / top_units["*R_UNIT"]

    # Tile nets by the port they reach
    port_nets = {}
    for name, net in tile_nets.items():
        for kind, node, _ in net["conn"]:
            if kind == "*P":
                port_nets[node] = (name, net)

    stitched = []
    for top_name, top_net in top_nets.items():
        tile_pins = [(node, rest) for kind, node, rest in top_net["conn"]
                     if kind == "*I" and arguments.tile_master in rest]
        if not tile_pins:
            continue
        node_map = {}
        conn = [(kind, node, rest) for kind, node, rest in top_net["conn"]
                if not (kind == "*I" and arguments.tile_master in rest)]
        caps = {}
        res = []
        total = top_net["cap"]

        # The tile pin becomes an inner node of the joined net.
        for index, (pin, _) in enumerate(tile_pins):
            node_map[pin] = f"{top_name}:{9000000 + index}"

        def rename(node):
            return node_map.get(node, node)

        # A coupling capacitance is grounded at this net's node.
        for nodes, value in top_net["caps"]:
            node = own_node(nodes, top_name, top_net)
            caps[rename(node)] = caps.get(rename(node), 0.0) + value
        for first, second, value in top_net["res"]:
            res.append((rename(first), rename(second), value))

        for index, (pin, _) in enumerate(tile_pins):
            instance, _, port = pin.rpartition(":")
            if port not in port_nets:
                fail(f"{arguments.tile_spef} has no net at port {port} (top net {top_name})")
            tile_name, tile_net = port_nets[port]
            joint = node_map[pin]
            base = 1000000 * (index + 1)

            def tile_node(node, tile_name=tile_name, instance=instance, joint=joint, base=base, port=port):
                if node == port:
                    return joint
                head, colon, tail = node.rpartition(":")
                if colon and head == tile_name and tail.isdigit():
                    return f"{top_name}:{base + int(tail)}"
                return f"{instance}/{node}"

            for kind, node, rest in tile_net["conn"]:
                if kind == "*I":
                    conn.append((kind, tile_node(node), rest))
            for nodes, value in tile_net["caps"]:
                node = tile_node(own_node(nodes, tile_name, tile_net))
                caps[node] = caps.get(node, 0.0) + value * cap_scale
            for first, second, value in tile_net["res"]:
                res.append((tile_node(first), tile_node(second), value * res_scale))
            total += tile_net["cap"] * cap_scale
        stitched.append((top_name, total, conn, caps, res))

    if not stitched:
        fail(f"no net of {arguments.top_spef} reaches a pin of {arguments.tile_master}")

    with open(arguments.output, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "stitched"\n*DATE ""\n*VENDOR ""\n*PROGRAM "spef_stitch.py"\n'
                  '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n*T_UNIT 1 NS\n')
        out.write(f"*C_UNIT {top_units['*C_UNIT'] / 1e-12:g} PF\n*R_UNIT {top_units['*R_UNIT']:g} OHM\n"
                  "*L_UNIT 1 HENRY\n\n")
        for name, total, conn, caps, res in stitched:
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            for kind, node, rest in conn:
                out.write(f"{kind} {node} {' '.join(rest)}\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {node} {value:g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                out.write(f"{index} {first} {second} {value:g}\n")
            out.write("*END\n\n")
    print(f"spef_stitch: {len(stitched)} nets joined across the tile pins")


def own_node(nodes, net_name, net):
    """Of a capacitance's nodes, the one on this net"""
    pins = {node for _, node, _ in net["conn"]}
    for node in nodes:
        if node in pins or node.rpartition(":")[0] == net_name:
            return node
    fail(f"capacitance on {' '.join(nodes)} touches no node of net {net_name}")


if __name__ == "__main__":
    main()
