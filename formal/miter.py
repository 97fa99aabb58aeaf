#!/usr/bin/env python3
# ============================================================================
# miter.py : miter of a unit copy pair with its own rules
# ============================================================================
"""Write a miter of the gold and changed copies of one unit.

Every input is shared and every output is compared in every cycle, except
the inputs named by --split and the outputs named by --loose. A split input
is driven separately for each copy (gold_NAME, changed_NAME) by the rules, and
a loose output is held to the rules' own assertions. The rules file holds
extra miter inputs, one a line, then a line 'endports', then the body.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"miter: {message}")


def ports(text, module):
    header = re.search(rf"module {module} (?:#\(.*?\n\) )?\((.*?)\n\);", text, re.S)
    if not header:
        fail(f"no port list of {module}")
    found = []
    for line in header.group(1).splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$", line)
        if match:
            found.append((match.group(1), match.group(2) or "", match.group(3)))
        elif line.strip() and not line.strip().startswith("//"):
            fail(f"port line not understood: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold_file")
    parser.add_argument("gold")
    parser.add_argument("changed")
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--split", action="append", default=[])
    parser.add_argument("--loose", action="append", default=[])
    args = parser.parse_args()

    found = ports(open(args.gold_file).read(), args.gold)
    names = {name for _, _, name in found}
    for name in args.split + args.loose:
        if name not in names:
            fail(f"{name} is no port of {args.gold}")

    rules = open(args.rules).read()
    if "\nendports\n" not in rules:
        fail(f"no 'endports' line in {args.rules}")
    extra, body = rules.split("\nendports\n", 1)
    extra = [line.strip() for line in extra.splitlines() if line.strip() and not line.strip().startswith("//")]

    header = []
    declarations = []
    checks = []
    gold_pins = []
    changed_pins = []
    for direction, width, name in found:
        if direction == "input" and name not in args.split:
            header.append(f"  input  logic {width} {name}")
            gold_pins.append(f"    .{name} ({name})")
            changed_pins.append(f"    .{name} ({name})")
            continue
        declarations.append(f"  logic {width} gold_{name};")
        declarations.append(f"  logic {width} changed_{name};")
        gold_pins.append(f"    .{name} (gold_{name})")
        changed_pins.append(f"    .{name} (changed_{name})")
        if direction == "output" and name not in args.loose:
            checks.append(f"  always_comb assert (gold_{name} == changed_{name});")
    header += [f"  {line.rstrip(',')}" for line in extra]

    lines = ["module miter ("]
    lines.append(",\n".join(header))
    lines.append(");")
    lines.append("")
    lines += declarations
    lines.append("")
    lines.append(f"  {args.gold} u_gold (")
    lines.append(",\n".join(gold_pins))
    lines.append("  );")
    lines.append("")
    lines.append(f"  {args.changed} u_changed (")
    lines.append(",\n".join(changed_pins))
    lines.append("  );")
    lines.append("")
    lines += checks
    lines.append("")
    lines.append(body.rstrip())
    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
