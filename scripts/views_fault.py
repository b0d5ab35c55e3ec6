#!/usr/bin/env python3
# ============================================================================
# views_fault.py  Bad copies of the hand-off views for check-views-fault
# ============================================================================

import re
import sys

KINDS = ("pin_on_west_edge", "lef_size", "setup_margin")


def pin_on_west_edge(text):
    # rd_data[0] belongs on the east edge; its shape moves to the west edge
    match = re.search(r"(  PIN rd_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
    if not match:
        sys.exit("views_fault: no shape of rd_data[0] in the LEF")
    x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
    shape = f"0 {y0:g} {x1 - x0:g} {y1:g}"
    return text[:match.start(2)] + shape + text[match.end(5):]


def lef_size(text):
    text, count = re.subn(r"SIZE (\S+) BY (\S+) ;",
                          lambda m: f"SIZE {float(m.group(1)) + 1.08:g} BY {m.group(2)} ;", text, count=1)
    if count != 1:
        sys.exit("views_fault: no SIZE in the LEF")
    return text


def setup_margin(text):
    # Both setup values of rd_valid grow by 5 ps, above the 0.5 ps tolerance.
    # The check compares the larger of rise and fall, so a fault in one alone
    # can stay hidden under the other.
    match = re.search(r'pin\("rd_valid"\).*?timing_type : setup_rising;\s*'
                      r'rise_constraint\(scalar\) \{\s*values\("([-0-9.eE]+)"\);\s*\}\s*'
                      r'fall_constraint\(scalar\) \{\s*values\("([-0-9.eE]+)"\)', text, re.S)
    if not match:
        sys.exit("views_fault: no setup arc of rd_valid in the Liberty model")
    rise, fall = (float(v) + 5.0 for v in match.group(1, 2))
    return (text[:match.start(1)] + f"{rise:.5f}" + text[match.end(1):match.start(2)]
            + f"{fall:.5f}" + text[match.end(2):])


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: views_fault.py {{{'|'.join(KINDS)}}} IN OUT")
    kind, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(globals()[kind](text))
    print(f"views_fault: {kind} planted in {target}")


if __name__ == "__main__":
    main()
