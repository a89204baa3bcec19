#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py    copy a netlist with some output ports made wires
# ----------------------------------------------------------------------------
"""Usage: drop_ports.py IN.v OUT.v PORT...

Each named output port of the first module leaves the port list and its
declaration becomes a wire, so that an equivalence check does not compare
it. The logic that drives it stays.
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header in %s" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports: %s not among the ports" % ", ".join(sorted(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s" % port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
