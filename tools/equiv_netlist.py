#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with test-only wiring taken back to the RTL's."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_ports(header_ports, body, names, top):
    missing = [name for name in names if name not in header_ports]
    if missing:
        fail(f"{top} has no port {' '.join(missing)}")
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", body)
        if count != 1:
            fail(f"{count} output declarations of {name} in {top}")
    return [port for port in header_ports if port not in names], body


def connect(body, pattern, pin, template):
    # Instance names are escaped identifiers in both writers: a backslash, the name, then a blank.
    instance = re.compile(r"\\(\S+)\s+\((.*?)\);", re.DOTALL)
    wanted = re.compile(pattern)
    count = 0

    def rewire(match):
        nonlocal count
        name = wanted.fullmatch(match.group(1))
        if not name:
            return match.group(0)
        net = name.expand(template)
        pins, replaced = re.subn(r"\." + re.escape(pin) + r"\s*\([^()]*\)", lambda _: f".{pin}({net})",
                                 match.group(2))
        if replaced != 1:
            fail(f"instance {match.group(1)} has {replaced} connections of pin {pin}")
        count += 1
        return "\\" + match.group(1) + " (" + pins + ");"

    body = instance.sub(rewire, body)
    if count == 0:
        fail(f"no instance matches {pattern}")
    return body, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", nargs="+", default=[], metavar="PORT", help="outputs that become plain wires")
    parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("INSTANCES", "PIN", "NET"),
                        help="pin of every instance whose name matches a regular expression, to a net that may "
                             "name its groups as \\1")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    close = text.index(");", header.end())
    end = text.index("endmodule", close)
    ports = [port.strip() for port in text[header.end():close].split(",")]
    body = text[close + 2:end]

    ports, body = remove_ports(ports, body, args.remove, args.top)
    for pattern, pin, net in args.connect:
        body, count = connect(body, pattern, pin, net)
        print(f"equiv_netlist: {pin} of {count} instances matching {pattern} now on {net}")

    with open(args.copy, "w") as copy:
        copy.write(text[:header.end()] + ",\n    ".join(ports) + ");" + body + text[end:])


if __name__ == "__main__":
    main()
