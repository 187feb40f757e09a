#!/usr/bin/env python3
"""Per-interface summary of the output of scripts/model_compare.tcl.

Usage: model_compare_summary.py MODEL_COMPARE_TXT

For each corner and interface (order, decision, register port, scan, resets) it
prints the largest model-minus-flat difference and what the sign-off derates
add over flat timing, for setup, hold and the latest clock to output, and the
largest gap between the model's clock to output and the earliest path with the
early derate. It fails on a line of a port table that it cannot read and when
a corner has no rows.
"""
import re
import sys

INTERFACES = [("order", ("ord_",)), ("decision", ("dec_",)), ("register port", ("cfg_",)),
              ("scan", ("scan_",)), ("resets", ("core_rst_n",))]


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: model_compare_summary.py MODEL_COMPARE_TXT")
    rows = {}
    corner = None
    in_table = False
    for line in open(sys.argv[1]):
        line = line.rstrip("\n")
        header = re.match(r"(SS|FF): model .* in a wrapper", line)
        if header:
            corner = header.group(1)
            in_table = False
            continue
        if line.startswith("port ") and "difference" in line:
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            in_table = False
            continue
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"FAIL unread line: {line}")
        port, figure, _clock, model, flat, ocv, diff = fields
        name = interface(port)
        if name is None:
            sys.exit(f"FAIL port of no interface: {port}")
        model, flat, ocv, diff = float(model), float(flat), float(ocv), float(diff)
        entry = rows.setdefault((corner, name), {})
        if figure in ("setup", "hold", "latest"):
            key = figure
            entry.setdefault(key + "_diff", []).append(diff)
            entry.setdefault(key + "_ocv", []).append(abs(ocv - flat))
            entry.setdefault(key + "_ports", set()).add(port)
        elif figure == "earliest":
            entry.setdefault("early_gap", []).append((model - ocv, port))
        else:
            sys.exit(f"FAIL unknown figure: {line}")
    for corner in ("SS", "FF"):
        if not any(key[0] == corner for key in rows):
            sys.exit(f"FAIL no rows at {corner}")
    print("corner interface ports(setup,hold,outputs) diff(setup/hold/latest) ocv(setup/hold/latest) early_gap")
    for corner in ("SS", "FF"):
        for name, _ in INTERFACES:
            entry = rows.get((corner, name))
            if not entry:
                continue

            def largest(key, absolute=False):
                values = entry.get(key)
                if not values:
                    return "-"
                value = max(values, key=abs) if absolute else max(values)
                return f"{value:.2f}"
            ports = [len(entry.get(k + "_ports", ())) for k in ("setup", "hold", "latest")]
            gap = max(entry["early_gap"]) if entry.get("early_gap") else None
            gap_text = f"{gap[0]:.1f} ({gap[1]})" if gap else "-"
            print(f"{corner} {name}: {ports[0]},{ports[1]},{ports[2]} "
                  f"{largest('setup_diff', True)}/{largest('hold_diff', True)}/{largest('latest_diff', True)} "
                  f"{largest('setup_ocv')}/{largest('hold_ocv')}/{largest('latest_ocv')} {gap_text}")


main()
