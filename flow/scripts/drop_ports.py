#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with some ports of its top module turned into wires

Usage: drop_ports.py NETLIST TOP OUT PORT..

The equivalence proof of a netlist whose scan chains are stitched compares it with the RTL with the scan
outputs left out of both, since the RTL ties them and the netlist drives them from the chains. Each PORT must be
a port of TOP, or the script fails.
"""
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    close = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():close].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[close:close + 2]
    end = text.index("endmodule", close)
    body = text[close + 2:end]
    for port in ports:
        pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)
        if count != 1:
            raise ValueError(f"port {port} of {top} has {count} declarations, not one")
    return header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    netlist, top, out, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        text = drop_ports(Path(netlist).read_text(), top, ports)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {netlist}: {error}", file=sys.stderr)
        return 1
    Path(out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
