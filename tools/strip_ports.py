#!/usr/bin/env python3
"""Copies a Verilog netlist with some output ports of its top module turned into wires."""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(top), text, flags=re.S)
    if not header:
        raise SystemExit("strip_ports: no module %s" % top)
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("strip_ports: %s has no port %s" % (top, " ".join(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    end = text.find("endmodule", header.start())
    body = text[header.start():end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            raise SystemExit("strip_ports: no single output declaration of %s" % port)
    return text[:header.start()] + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: strip_ports.py IN.v OUT.v TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
