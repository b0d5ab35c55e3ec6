#!/usr/bin/env python3
# ============================================================================
# signoff_gate.py  Own checks' figures against the pending list
# ============================================================================

import argparse
import os
import re
import sys

# ============================================================================
# Figures
# ============================================================================

# Every FIGURE line that the own checks print. A figure without a key is
# reported by its script but not judged, and one that is not listed here
# cannot be read, so it fails.
FIGURES = {
    # figure                    check           key                unit
    "skew_clk":                ("metrics",      "clock_skew",      "ps"),
    "skew_cfg_clk":            ("metrics",      "clock_skew",      "ps"),
    "insertion_flop_clk":      ("metrics",      "clock_insertion", "ps"),
    "insertion_flop_cfg_clk":  ("metrics",      "clock_insertion", "ps"),
    "insertion_sram":          ("metrics",      "clock_insertion", "ps"),
    "sram_input_offset":       ("metrics",      None,              "ps"),
    "hold_area":               ("metrics",      "hold_buffers",    "%"),
    "slvt_cells":              ("metrics",      "slvt_share",      "%"),
    "utilization":             ("metrics",      "utilization",     "%"),
    "scan_failed_chains":      ("scan-sim",     "scan_flush",      "chains"),
    "reset_failed_runs":       ("reset-xcheck", "reset_xcheck",    "runs"),
    "idle_power_ratio_pct":    ("idle-power",   "idle_power",      "%"),
    "idle_power_mw":           ("idle-power",   None,              "mW"),
    "sustained_power_mw":      ("idle-power",   None,              "mW"),
    "idle_clock_tree_mw":      ("idle-power",   None,              "mW"),
    "sustained_clock_tree_mw": ("idle-power",   None,              "mW"),
}

CHECKS = ("metrics", "scan-sim", "reset-xcheck", "idle-power")
KEYS = sorted({key for _, key, _ in FIGURES.values() if key})

FIGURE_LINE = re.compile(r"FIGURE\s+(\S+)\s+(\S+)(.*)")
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class Row:
    def __init__(self, key, figure, value="-", limit="-", result="", reason=""):
        self.key, self.figure, self.value, self.limit = key, figure, value, limit
        self.result, self.reason = result, reason
        self.missed = False


def error(key, figure, reason):
    return Row(key or "-", figure, result="ERROR", reason=reason)


# ============================================================================
# Reports
# ============================================================================

def read_status(path):
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None
    return int(text) if re.fullmatch(r"\d+", text) else None


def judge_check(check, folder):
    """The rows of one check's figures, and its errors."""
    log_path = os.path.join(folder, check + ".log")
    status = read_status(os.path.join(folder, check + ".status"))
    expected = [name for name, (owner, key, _) in FIGURES.items() if owner == check and key]
    if status is None:
        return [error(FIGURES[name][1], name, f"no exit status of {check}") for name in expected]
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return [error(FIGURES[name][1], name, f"no log of {check}") for name in expected]

    rows = []
    seen = set()
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.fullmatch(line.rstrip())
        if not match:
            rows.append(error(None, "?", f"{check}: line not understood: {line.strip()}"))
            continue
        name, value, rest = match.groups()
        owner, key, unit = FIGURES.get(name, (None, None, None))
        if owner != check:
            rows.append(error(None, name, f"{check}: not a figure of the gate: {line.strip()}"))
            continue
        if name in seen:
            rows.append(error(key, name, f"{check} reports {name} twice"))
            continue
        seen.add(name)
        if not key:
            continue

        # A value of '-' is a figure that the script could not measure
        if value == "-":
            reason = re.sub(r"^\s*FAIL\s+", "", rest).strip()
            rows.append(error(key, name, f"not measured: {reason}"))
            continue
        words = rest.split()
        verdicts = [word for word in words[:2] if word in ("ok", "FAIL")]
        limit = re.search(r"limit\s+(" + NUMBER + r")", rest)
        if not re.fullmatch(NUMBER, value) or len(verdicts) != 1 or not limit:
            rows.append(error(key, name, f"{check}: figure not understood: {line.strip()}"))
            continue
        row = Row(key, name, f"{value} {unit}", f"{limit.group(1)} {unit}")
        row.missed = verdicts[0] == "FAIL"
        rows.append(row)

    for name in expected:
        if name not in seen:
            rows.append(error(FIGURES[name][1], name,
                              f"{check} did not report it (exit status {status}, see {check}.log)"))

    # The exit status must agree with the figures, or neither can be trusted
    missed = any(row.missed for row in rows)
    failed = any(row.result == "ERROR" for row in rows)
    if status != 0 and not missed and not failed:
        rows.append(error(None, check, f"{check} exited with status {status} and no figure failed"))
    elif status == 0 and missed:
        rows.append(error(None, check, f"{check} exited with status 0 but a figure failed"))
    return rows


# ============================================================================
# Pending list
# ============================================================================

def read_pending(path):
    """The project's own rows (keys without a colon), and the errors."""
    pending = {}
    errors = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return pending, [error(None, "pending", f"{path} cannot be read")]
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        key = fields[0]
        if ":" in key:
            continue
        if key not in KEYS:
            errors.append(error(key, "pending", f"no own check has the key {key}"))
        elif len(fields) < 2:
            errors.append(error(key, "pending", f"the row of {key} gives no reason"))
        elif key in pending:
            errors.append(error(key, "pending", f"{key} is listed twice"))
        else:
            pending[key] = fields[1].strip()
    return pending, errors


# ============================================================================
# Verdict
# ============================================================================

def count(number, one, many):
    return f"{number} {one if number == 1 else many}"


def main():
    parser = argparse.ArgumentParser(description="own checks' figures against the pending list")
    parser.add_argument("folder", help="folder of CHECK.log and CHECK.status for each own check")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", help="table file")
    args = parser.parse_args()

    rows = []
    for check in CHECKS:
        rows += judge_check(check, args.folder)
    pending, pending_errors = read_pending(args.pending)
    rows += pending_errors

    # A pending row stays while at least one figure of its key misses; a key
    # with a figure in error is neither confirmed nor stale
    missed_keys = {row.key for row in rows if row.missed}
    error_keys = {row.key for row in rows if row.result == "ERROR"}
    for row in rows:
        if row.result:
            continue
        if row.missed:
            row.result = "MISS (pending)" if row.key in pending else "MISS (not pending)"
        elif row.key in pending and row.key not in (missed_keys | error_keys):
            row.result = "STALE"
        else:
            row.result = "PASS"

    order = {name: index for index, name in enumerate(FIGURES)}
    rows.sort(key=lambda row: (row.result == "ERROR", order.get(row.figure, len(order))))

    table = [f"{'key':<16} {'figure':<24} {'measured':>12} {'limit':>10}  result"]
    for row in rows:
        line = f"{row.key:<16} {row.figure:<24} {row.value:>12} {row.limit:>10}  {row.result}"
        if row.reason:
            line += f"  {row.reason}"
        table.append(line)

    unlisted = sum(row.result == "MISS (not pending)" for row in rows)
    stale = sorted({row.key for row in rows if row.result == "STALE"})
    errors = sum(row.result == "ERROR" for row in rows)
    listed = sorted({row.key for row in rows if row.result == "MISS (pending)"})
    if unlisted or stale or errors:
        verdict = (f"signoff_gate: FAIL, {count(unlisted, 'miss', 'misses')} not pending, "
                   f"{count(len(stale), 'stale row', 'stale rows')}"
                   f"{' (' + ', '.join(stale) + ')' if stale else ''}, {count(errors, 'error', 'errors')}")
    elif listed:
        verdict = f"signoff_gate: OPEN, misses pending under {', '.join(listed)}"
    else:
        verdict = "signoff_gate: PASS"
    table.append(verdict)

    text = "\n".join(table) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if unlisted or stale or errors else 0


if __name__ == "__main__":
    sys.exit(main())
