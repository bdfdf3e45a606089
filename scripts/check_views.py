#!/usr/bin/env python3
# ======================================================================
# check_views.py   parasitics and timing models of the hand-off views
# ======================================================================

import argparse
import os
import re
import sys

DESIGN = "evm_analyzer"
CAP_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}

# Ports whose arcs each mode's model must carry. In shift mode scan_en
# and scan_mode are held by case analysis, as sign-off times them.
MODE_PORTS = {
    "func": ["smp_i", "smp_q", "smp_valid", "xin_data", "xout_data", "res_data",
             "res_valid", "res_ready", "apb_paddr", "apb_pwdata", "apb_prdata",
             "apb_pready"],
    "shift": ["scan_in", "scan_out", "smp_i", "res_data"],
}


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def check_spef(path, scale):
    if not os.path.exists(path):
        fail(f"missing {path}")
    unit = None
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                nets += 1
    if unit != [scale, "PF"]:
        fail(f"{path}: capacitance unit {' '.join(unit or ['missing'])}, not {scale} PF")
    if nets == 0:
        fail(f"{path}: no net")
    return nets


# Liberty groups as (kind, name, depth), and the kinds found inside each
# pin or bus group.
def port_arcs(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    arcs = {}
    stack = []
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}', text):
        if match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        kind, name = match.group(1), match.group(2).strip()
        if kind == "timing":
            for outer_kind, outer_name in reversed(stack):
                if outer_kind in ("pin", "bus"):
                    base = re.sub(r"\[\d+\]$", "", outer_name)
                    arcs[base] = arcs.get(base, 0) + 1
                    break
        stack.append((kind, name))
    if stack:
        fail(f"{path}: unbalanced braces")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    args = parser.parse_args()

    for corner, scale in CAP_SCALE.items():
        nets = check_spef(os.path.join(args.views, f"{DESIGN}_{corner}.spef"), scale)
        print(f"{corner}: SPEF {nets} nets, C_UNIT {scale} PF")
        for mode, ports in MODE_PORTS.items():
            path = os.path.join(args.views, f"{DESIGN}_{mode}_{corner}.lib")
            arcs = port_arcs(path)
            missing = [port for port in ports if not arcs.get(port)]
            if missing:
                fail(f"{path}: no timing arc on {', '.join(missing)}")
            print(f"{corner} {mode}: {sum(arcs.values())} arcs on {len(arcs)} ports")
    print("check_views: PASS")


if __name__ == "__main__":
    main()
