#!/usr/bin/env python3
# Netlist port removal

import re
import sys


def cut_ports(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("cut_ports: no module header found")

    # Drop the ports from the module's port list
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"cut_ports: no port named {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each declaration into a wire, so that its drivers stay connected
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"cut_ports: {name} is not declared as an output")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: ci_cut_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(cut_ports(text, names))
    print(f"cut_ports: wrote {target} without {', '.join(names)}")


if __name__ == "__main__":
    main()
