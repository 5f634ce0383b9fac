#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy without the named output ports
# ============================================================================

# The equivalence check compares the ports that both designs have, so the
# scan outputs leave the routed netlist's port list and stay as wires.

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\(([^;]*?)\);", text)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {source} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
