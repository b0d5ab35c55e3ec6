#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py  Cut a netlist down to its scan shift paths
# ============================================================================
"""Keep the cells that one scan output depends on in shift and drop the rest.

The walk starts at scan_out[C] and goes back through every driver. At a flop
it follows the scan input, scan enable and clock, at a latch the data input
and clock, at a clock gate the clock and test enable, and at any other cell
every input. The data input of a flop and the enable of a clock gate do not
matter while scan_en is 1, so they are left undriven. A flop whose scan
enable does not come from scan_en therefore loads a constant, and the shift
check sees the chain break. A net with two drivers keeps both. The flops and
lockup latches of each chain are listed in scan_order_C.txt, from scan_in to
scan_out, for the comparison with the stitcher's chain list.
"""

import argparse
import re
import sys

# ---------------------------------------------------------------- cell pins
MODULE_RE = re.compile(r"^\s*module\s+(\w+)\s*[(;]", re.M)
OUTPUT_RE = re.compile(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", re.M)


def read_cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = open(path).read()
        starts = [m for m in MODULE_RE.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            names = set()
            for declaration in OUTPUT_RE.findall(body):
                names.update(n.strip() for n in declaration.split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs


# ---------------------------------------------------------------- netlist
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return statements


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [n.strip() for n in expression.strip("{}").split(",") if n.strip()]
    return [expression] if expression else []


def parse_instance(statement):
    match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not match:
        return None
    cell, name, connections = match.groups()
    pins = {}
    for pin, expression in CONNECTION_RE.findall(connections.strip()):
        pins[pin] = net_names(expression)
    return cell, name, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("folder", help="scan_cone_C.v is written here for each chain C")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.models)
    text = open(args.netlist).read()
    header_end = text.index(";") + 1
    module_end = text.rindex("endmodule")
    header = text[:header_end]
    statements = split_statements(text[header_end:module_end])

    declarations = []
    assigns = []
    instances = []
    macros = 0
    physical = 0
    for statement in statements:
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            declarations.append(statement)
        elif keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            assigns.append((target.strip(), source.strip(), statement))
        else:
            instance = parse_instance(statement)
            if instance is None:
                sys.exit(f"scan_netlist: cannot parse '{statement[:120]}'")
            cell = instance[0]
            if cell not in cell_outputs:
                macros += 1
            elif not instance[2] and not cell_outputs[cell]:
                physical += 1
            else:
                instances.append(instance)
    print(f"scan_netlist: {len(instances)} cells, {macros} macros and {physical} physical cells read")

    # Drivers of every net
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in cell_outputs[cell]:
                for net in nets:
                    drivers.setdefault(net, []).append(("cell", index))
    for target, source, _ in assigns:
        drivers.setdefault(target, []).append(("assign", source))

    def inputs(cell, pins):
        return [p for p in pins if p not in cell_outputs[cell]]

    def followed_pins(cell, pins):
        if cell.startswith("ICG"):
            return ("CLK", "SE")
        if cell.startswith(("DLL", "DHL")):
            return ("CLK", "D")
        if cell.startswith(("SDF", "DFF")):
            return ("CLK", "SE", "SI")
        return inputs(cell, pins)

    for chain in range(args.chains):
        port = f"scan_out[{chain}]"

        # Cone of the scan output
        keep = set()
        conflicts = set()
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) > 1:
                conflicts.add(net)
            for kind, source in sources:
                if kind == "assign":
                    pending.append(source)
                    continue
                if source in keep:
                    continue
                keep.add(source)
                cell, _, pins = instances[source]
                for pin in followed_pins(cell, pins):
                    pending.extend(pins.get(pin, []))

        # The data path alone, from the port back to where it starts
        flops = 0
        latches = 0
        inverters = 0
        elements = []
        net = port
        while len(drivers.get(net, [])) == 1 and flops + latches <= len(instances):
            kind, source = drivers[net][0]
            if kind == "assign":
                net = source
                continue
            cell, name, pins = instances[source]
            if cell.startswith(("SDF", "DFF")):
                flops += 1
                elements.append((name, "flop"))
                net = pins["SI"][0]
            elif cell.startswith(("DLL", "DHL")):
                latches += 1
                elements.append((name, "lockup"))
                net = pins["D"][0]
            elif len(inputs(cell, pins)) == 1:
                inverters += cell.startswith("INV")
                net = pins[inputs(cell, pins)[0]][0]
            else:
                break

        with open(f"{args.folder}/scan_cone_{chain}.v", "w") as out:
            out.write(f"// Shift cone of {port}, written by tests/scan/scan_netlist.py\n")
            out.write(header + "\n")
            for statement in declarations:
                out.write(" " + statement + " ;\n")
            for index in sorted(keep):
                cell, name, pins = instances[index]
                # An escaped name ends at white space
                connections = []
                for pin, nets in pins.items():
                    nets = [n + " " if n.startswith("\\") else n for n in nets]
                    value = nets[0] if len(nets) == 1 else "{" + ", ".join(nets) + "}"
                    connections.append(f".{pin}({value})")
                out.write(f" {cell} {name} ({', '.join(connections)});\n")
            for _, _, statement in assigns:
                out.write(" " + statement + " ;\n")
            out.write("endmodule\n")

        # The chain's elements from scan_in to scan_out, named without the
        # netlist's escapes, for the comparison with the chain list
        with open(f"{args.folder}/scan_order_{chain}.txt", "w") as out:
            for name, kind in reversed(elements):
                out.write(f"{name.lstrip(chr(92)).replace(chr(92), '')} {kind}\n")

        for net in sorted(conflicts):
            print(f"scan_netlist: chain {chain}: net {net} has {len(drivers[net])} drivers")
        print(f"scan_netlist: chain {chain}: {port} goes back to {net} through {flops} flops, "
              f"{latches} latches and {inverters} inverters, {len(keep)} cells kept")


if __name__ == "__main__":
    main()
