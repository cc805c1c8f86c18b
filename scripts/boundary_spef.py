#!/usr/bin/env python3
# OpenSTA keeps one parasitic network per top-level net, so a net that crosses a slice pin is only
# partly annotated when each level's SPEF is read alone. The joined networks written here, under
# the top's net names, are read after the per-level files and replace them.

import argparse
import re
import sys


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    header, _, rest = text.partition("*D_NET")
    if not rest:
        sys.exit(f"boundary_spef: {path} holds no *D_NET")
    names = {}
    mapped = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|POWER_NETS|GROUND_NETS|DEFINE|PDEFINE|D_NET)",
                       header + "*D_NET", re.S | re.M)
    if mapped:
        for line in mapped.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
    nets = {}
    order = []
    for block in ("*D_NET" + rest).split("*D_NET")[1:]:
        lines = block.strip().splitlines()
        name, total = lines[0].split()[:2]
        net = {"name": unmap(name, names), "total": float(total), "conn": [], "cap": [], "res": []}
        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0][1:].lower()
                continue
            if fields[0] == "*END":
                break
            if section == "conn":
                fields[1] = unmap(fields[1], names)
                net["conn"].append(fields)
            elif section in ("cap", "res"):
                nodes = [unmap(field, names) for field in fields[1:-1]]
                net[section].append((nodes, fields[-1]))
        nets[net["name"]] = net
        order.append(net["name"])
    return header, nets, order


SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit(header, kind):
    found = re.search(rf"^\*{kind}_UNIT\s+(\S+)\s+(\S+)\s*$", header, re.M)
    if not found or found.group(2).upper() not in SCALE:
        sys.exit(f"boundary_spef: no readable *{kind}_UNIT in a header")
    return float(found.group(1)) * SCALE[found.group(2).upper()]


def unmap(token, names):
    if not names or not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail


def split_node(node):
    if ":" in node:
        prefix, _, suffix = node.rpartition(":")
        return prefix, suffix
    return node, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--instances", required=True, help="slice instance names, space separated")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    instances = options.instances.split()
    header, top_nets, top_order = read_spef(options.top)
    slice_header, slice_nets, _ = read_spef(options.slice)

    # the joined nets are written in the top's units
    scale = {"cap": unit(slice_header, "C") / unit(header, "C"), "res": unit(slice_header, "R") / unit(header, "R")}

    # slice net of each port
    port_net = {}
    for net in slice_nets.values():
        for fields in net["conn"]:
            if fields[0] == "*P":
                port_net[fields[1]] = net

    # joined nets
    joined = []
    unread = []
    for top_name in top_order:
        top = top_nets[top_name]
        crossings = []
        for fields in top["conn"]:
            if fields[0] == "*I":
                instance, pin = split_node(fields[1])
                if instance in instances:
                    crossings.append((instance, pin, fields[2]))
        if not crossings:
            continue
        outputs = [crossing for crossing in crossings if crossing[2] == "O"]
        if len(outputs) > 1:
            sys.exit(f"boundary_spef: net {top_name} has two slice drivers")
        # a slice input that nothing reads inside has no net there
        parts = []
        for instance, pin, _ in crossings:
            parts.append((instance, pin, port_net.get(pin)))
            if pin not in port_net:
                unread.append(f"{instance}/{pin}")
        if outputs and outputs[0][1] not in port_net:
            sys.exit(f"boundary_spef: slice output {outputs[0][1]} has no net in {options.slice}")
        joined.append(join(top_name, top, parts, scale))

    with open(options.output, "w") as handle:
        handle.write(header.split("*NAME_MAP")[0].split("*PORTS")[0].rstrip() + "\n\n")
        for net in joined:
            handle.write(net)
    print(f"boundary_spef: {len(joined)} nets joined across {len(instances)} instances, "
          f"{len(unread)} slice pins unread inside")


def join(name, top, parts, scale):
    conn = []
    caps = []
    resistors = []
    total = top["total"]
    junctions = {}

    # top part, with the slice pins as inner junction nodes
    for fields in top["conn"]:
        if fields[0] == "*I":
            instance, pin = split_node(fields[1])
            if any(instance == part[0] and pin == part[1] for part in parts):
                junctions[fields[1]] = f"{name}:{900000 + len(junctions)}"
                continue
        conn.append(" ".join(fields))

    def top_node(node):
        if node in junctions:
            return junctions[node]
        prefix, suffix = split_node(node)
        if prefix == top["name"] and suffix is not None:
            return f"{name}:{suffix}"
        return node

    for nodes, value in top["cap"]:
        caps.append(([top_node(node) for node in nodes], value))
    for nodes, value in top["res"]:
        resistors.append(([top_node(node) for node in nodes], value))

    # slice parts, each from its own port
    for index, (instance, pin, inner) in enumerate(parts):
        if inner is None:
            continue
        junction = junctions[f"{instance}:{pin}"]
        offset = 100000 * (index + 1)
        total += inner["total"] * scale["cap"]

        def slice_node(node):
            prefix, suffix = split_node(node)
            if suffix is None:
                return junction if node == pin else f"{instance}/{node}"
            if prefix == inner["name"]:
                return f"{name}:{offset + int(suffix)}"
            return f"{instance}/{node}"

        for fields in inner["conn"]:
            if fields[0] == "*P":
                continue
            conn.append(" ".join([fields[0], f"{instance}/{fields[1]}"] + fields[2:]))
        for nodes, value in inner["cap"]:
            caps.append(([slice_node(node) for node in nodes], f"{float(value) * scale['cap']:g}"))
        for nodes, value in inner["res"]:
            resistors.append(([slice_node(node) for node in nodes], f"{float(value) * scale['res']:g}"))

    lines = [f"*D_NET {name} {total:g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {' '.join(nodes)} {value}" for number, (nodes, value) in enumerate(caps, 1)]
    lines += ["*RES"]
    lines += [f"{number} {' '.join(nodes)} {value}" for number, (nodes, value) in enumerate(resistors, 1)]
    lines += ["*END", "", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
