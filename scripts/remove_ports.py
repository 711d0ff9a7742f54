#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : turn output ports of a netlist into wires
# ============================================================================
"""Copy a flat netlist with the named output ports made internal wires.

The equivalence check compares functional outputs only, so the scan outputs
that layout adds are taken off a copy of the netlist.
"""

import argparse
import re
import sys


def remove_ports(text, module, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if header is None:
        raise SystemExit("module %s not found" % module)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit("port %s not in module %s" % (port, module))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text, count=1)
        if count != 1:
            raise SystemExit("no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.top, arguments.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
