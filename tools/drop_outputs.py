#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""
import re
import sys


def main():
    source, target, top, *names = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"{source}: {top} lacks a port among {' '.join(names)}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {name}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
