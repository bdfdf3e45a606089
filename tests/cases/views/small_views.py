#!/usr/bin/env python3
# ======================================================================
# small_views.py   small SPEF and Liberty set for check_views.py
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import check_views  # noqa: E402

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "evm_analyzer"
*T_UNIT 1 NS
*C_UNIT {unit} PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET res_valid 0.0021
*CONN
*P res_valid O
*END
"""

PIN = """    pin ({name}) {{
      direction : {direction};
      timing () {{
        related_pin : "core_clk";
      }}
    }}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--unit", action="append", default=[], help="CORNER=VALUE for C_UNIT")
    parser.add_argument("--drop", action="append", default=[], help="MODE=PORT without arcs")
    args = parser.parse_args()

    units = dict(check_views.CAP_SCALE)
    units.update(entry.split("=", 1) for entry in args.unit)
    dropped = [tuple(entry.split("=", 1)) for entry in args.drop]
    os.makedirs(args.folder, exist_ok=True)

    for corner in check_views.CAP_SCALE:
        with open(os.path.join(args.folder, f"evm_analyzer_{corner}.spef"), "w") as handle:
            handle.write(SPEF.format(unit=units[corner]))
        for mode, ports in check_views.MODE_PORTS.items():
            pins = ""
            for port in ports:
                if (mode, port) in dropped:
                    pins += f"    pin ({port}) {{\n      direction : input;\n    }}\n"
                else:
                    pins += PIN.format(name=port, direction="input")
            text = (f"library (evm_analyzer_{mode}_{corner}) {{\n"
                    f"  cell (evm_analyzer) {{\n{pins}  }}\n}}\n")
            with open(os.path.join(args.folder, f"evm_analyzer_{mode}_{corner}.lib"), "w") as handle:
                handle.write(text)


if __name__ == "__main__":
    main()
