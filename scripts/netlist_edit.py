#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : copy a netlist with single pins reconnected
# ============================================================================
"""Copy a netlist with pins of named instances cut or tied, to make the bad
inputs on which a check must fail.

    netlist_edit.py IN.v OUT.v --pin 'u_loader.cfg_error$_DFFE_PP_' SI ''
    netlist_edit.py IN.v OUT.v --pin _41663_ A "1'b0"

An empty value leaves the pin unconnected. Instance names are given without
the escape of the netlist.
"""

import argparse
import re
import sys


def edit(text, instance, pin, value):
    escaped = re.escape(instance)
    header = re.compile(r"^\s*\w+\s+(?:\\%s\s|%s\s*\()" % (escaped, escaped), re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise SystemExit("netlist_edit: %d instances named %s" % (len(matches), instance))
    start = matches[0].start()
    end = text.index(";", start)
    body = text[start:end]
    connection = re.compile(r"\.%s\s*\(((?:[^()]|\([^()]*\))*)\)" % re.escape(pin))
    found = list(connection.finditer(body))
    if len(found) != 1:
        raise SystemExit("netlist_edit: %s has no pin %s" % (instance, pin))
    was = found[0].group(1).strip()
    body = body[:found[0].start()] + ".%s(%s)" % (pin, value) + body[found[0].end():]
    print("netlist_edit: %s.%s was %s, now %s" % (instance, pin, was or "open", value or "open"))
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", nargs=3, action="append", required=True,
                        metavar=("INSTANCE", "PIN", "VALUE"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for instance, pin, value in arguments.pin:
        text = edit(text, instance, pin, value)
    with open(arguments.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
