#!/usr/bin/env python3
# ============================================================================
# drop_ports.py -- output ports off a netlist, for equivalence checks
# ============================================================================
"""Usage: drop_ports.py TOP PORT... < netlist.v > copy.v

Each named output of module TOP becomes an internal wire, as eqcheck wants
where the reference was written with --remove-port.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"drop_ports: {sorted(ports - set(names))} not among the ports of {top}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    sys.stdout.write(text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]
                     + body + text[end:])


if __name__ == "__main__":
    main()
