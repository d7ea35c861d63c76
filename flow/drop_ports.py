#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"no output port {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
