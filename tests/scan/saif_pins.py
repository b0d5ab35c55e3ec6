#!/usr/bin/env python3
# ============================================================================
# saif_pins.py  Net activity of a Verilator SAIF written onto cell pins
# ============================================================================
"""Rewrite a Verilator SAIF of a netlist so that OpenSTA can annotate it.

Verilator keeps no scope for most cells once it has inlined them, so the
activity is found on the nets of the netlist module rather than on cell
pins, and OpenSTA annotates only pins. Each pin of every cell is given the
activity of the net it connects to. Instance names are written as the
database spells them (brackets escaped).

DURATION is set to the window: Verilator counts it, and the time at 0, from
time zero even when the dump opens later, while the toggle counts and the
time at 1 cover the window only. A net that is 1 for the whole window shows
one toggle, the step from the 0 assumed when the dump opens, and that toggle
is removed. A net that is 1 at the opening and toggles later keeps its extra
toggle.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import read_cell_outputs, split_statements, parse_instance  # noqa: E402

NET_RE = re.compile(r"^\s*\((\S+) (\(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\))\)\s*$")


def unescape(name):
    return name.replace("\\", "")


def parse_saif(path, scope, window_ps):
    """Net activities inside the INSTANCE path given by scope."""
    header = []
    nets = {}
    duration = None
    in_header = True
    stack = []          # one entry per open parenthesis: an INSTANCE name or None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            in_header = False
        if in_header:
            header.append(line.rstrip("\n"))
        match = re.fullmatch(r"\(DURATION (\d+)\)", stripped)
        if match:
            duration = int(match.group(1))
        net = NET_RE.match(line)
        if net:
            if [s for s in stack if s is not None] == scope:
                activity = net.group(2)
                if int(net.group(3)) == window_ps and net.group(4) == "1":
                    activity = activity.replace("(TC 1)", "(TC 0)")
                nets[unescape(net.group(1))] = activity
            continue
        for token in re.findall(r"\(INSTANCE \S+|\(|\)", stripped):
            if token.startswith("(INSTANCE "):
                stack.append(token.split(None, 1)[1])
            elif token == "(":
                stack.append(None)
            else:
                if not stack:
                    sys.exit(f"saif_pins: unbalanced parentheses in {path}")
                stack.pop()
    return header, nets, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="INSTANCE path of the netlist, / between levels")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets, duration = parse_saif(args.saif, scope, args.end_ps - args.start_ps)
    if duration is None or abs(duration - args.end_ps) > 1000:
        sys.exit(f"saif_pins: {args.saif} does not end at {args.end_ps} ps (DURATION {duration})")
    if not nets:
        sys.exit(f"saif_pins: no net of {args.scope} in {args.saif}")

    cell_outputs = read_cell_outputs(args.models)
    text = open(args.netlist).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = 0
    pins = 0
    missing = set()
    missing_pins = 0
    with open(args.output, "w") as out:
        for line in header:
            if line.strip().startswith("(DURATION "):
                line = f"(DURATION {args.end_ps - args.start_ps})"
            out.write(line + "\n")
        for depth, name in enumerate(scope):
            out.write(" " * (depth + 1) + f"(INSTANCE {name}\n")
        indent = " " * (len(scope) + 1)

        # Nets of the netlist module, of which OpenSTA takes the ports
        out.write(indent + "(NET\n")
        for net, activity in nets.items():
            escaped = net.replace("[", "\\[").replace("]", "\\]")
            out.write(indent + f" ({escaped} {activity})\n")
        out.write(indent + ")\n")

        for statement in split_statements(body):
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("", "input", "output", "wire", "inout", "assign"):
                continue
            instance = parse_instance(statement)
            if instance is None:
                sys.exit(f"saif_pins: cannot parse '{statement[:120]}'")
            cell, name, connections = instance
            if cell not in cell_outputs or not connections:
                continue
            entries = []
            for pin, connected in connections.items():
                if len(connected) != 1:
                    continue
                net = unescape(connected[0])
                if net not in nets:
                    missing.add(net)
                    missing_pins += 1
                    continue
                entries.append(f"({pin} {nets[net]})")
            if not entries:
                continue
            instance_name = unescape(name).replace("[", "\\[").replace("]", "\\]")
            out.write(indent + f"(INSTANCE {instance_name}\n")
            out.write(indent + " (NET\n")
            for entry in entries:
                out.write(indent + "  " + entry + "\n")
            out.write(indent + " )\n")
            out.write(indent + ")\n")
            cells += 1
            pins += len(entries)

        for depth in reversed(range(len(scope))):
            out.write(" " * (depth + 1) + ")\n")
        out.write(")\n")

    print(f"saif_pins: {len(nets)} nets read, {pins} pins of {cells} cells written, "
          f"{missing_pins} pins on {len(missing)} nets without activity")
    for net in sorted(missing)[:10]:
        print(f"saif_pins: no activity for net {net}")

    # The rest would take propagated activity, so at most 1% may be missing
    if missing_pins > 0.01 * (pins + missing_pins):
        sys.exit(f"saif_pins: {missing_pins} of {pins + missing_pins} pins have no activity")


if __name__ == "__main__":
    main()
