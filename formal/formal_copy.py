#!/usr/bin/env python3
# ============================================================================
# formal_copy.py : unit copies for the equivalence proofs
# ============================================================================
"""Write a copy of one RTL unit or SRAM wrapper for a proof.

In a unit, each clock gate becomes the enable of the registers on its gated
clock, which is what the ICG cell does at a rising edge with the latch open
while the clock is low. Each SRAM wrapper instance is connected to the formal
wrapper, whose macro pins are ports of the copy. In a wrapper, the kit macro is
replaced by ports: its pins leave as outputs and its read data comes in.

A change is exact text that must occur once in the unit, so a change that no
longer matches the RTL stops the proof.
"""

import argparse
import re
import sys

MACROS = {
    "fakeram7_2048x39": (11, 39),
    "fakeram_256x128":  (8, 128),
    "fakeram_256x64":   (8, 64),
}
WRAPPERS = {
    "pse_sram_2048x39": "fakeram7_2048x39",
    "pse_sram_256x128": "fakeram_256x128",
    "pse_sram_256x64":  "fakeram_256x64",
}


def fail(message):
    sys.exit(f"formal_copy: {message}")


def connections(text):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", text)}


def add_ports(text, module, ports):
    header = re.search(rf"module {module} (#\(.*?\n\) )?\((.*?)\n\);", text, re.S)
    if not header:
        fail(f"no port list of {module}")
    return text[:header.end() - 3] + ",\n" + ",\n".join(ports) + text[header.end() - 3:]


# ----------------------------------------------------------------------------
# SRAM wrapper
# ----------------------------------------------------------------------------

def wrapper_copy(text, source, name):
    macro = WRAPPERS[source]
    address, width = MACROS[macro]
    text = text.replace(f"module {source} (", f"module {name} (", 1)
    instance = re.search(rf"{macro}\s+u_macro\s*\((.*?)\);", text, re.S)
    if not instance:
        fail(f"no {macro} in {source}")
    pins = connections(instance.group(1))
    if sorted(pins) != sorted(["rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in"]):
        fail(f"unexpected macro pins {sorted(pins)}")
    body = "\n".join([
        f"  assign macro_ce    = {pins['ce_in']};",
        f"  assign macro_we    = {pins['we_in']};",
        f"  assign macro_addr  = {pins['addr_in']};",
        f"  assign macro_wdata = {pins['wd_in']};",
        f"  assign {pins['rd_out']} = macro_rdata;",
    ])
    text = text[:instance.start()] + body + text[instance.end():]
    return add_ports(text, name, [
        "  output logic macro_ce",
        "  output logic macro_we",
        f"  output logic [{address - 1}:0] macro_addr",
        f"  output logic [{width - 1}:0] macro_wdata",
        f"  input  logic [{width - 1}:0] macro_rdata",
    ])


# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------

def unit_copy(text, source, name, changes):
    for old, new in changes:
        if text.count(old) != 1:
            fail(f"change text found {text.count(old)} times in {source}: {old!r}")
        text = text.replace(old, new, 1)
    text = re.sub(rf"^module {source} ", f"module {name} ", text, count=1, flags=re.M)

    # clock gates as enables
    gate = re.compile(r"pse_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\(([^()]*(?:\([^()]*\))?[^()]*)\),\s*"
                      r"\.test_enable\s*\(test_mode\),\s*\.gated_clk\s*\(([\w\[\]]+)\)\s*\);")
    gates = len(re.findall(r"\bpse_clock_gate\s+\w+\s*\(", text))
    enables = {}
    for match in gate.finditer(text):
        if match.group(3) in enables:
            fail(f"gated clock {match.group(3)} driven twice")
        enables[match.group(3)] = match.group(2).strip()
    if len(enables) != gates:
        fail(f"{gates} clock gates, {len(enables)} understood")
    text = gate.sub("", text)
    for clock, enable in enables.items():
        text, count = re.subn(rf"always_ff @\(posedge {re.escape(clock)}\)",
                              f"always_ff @(posedge clk) if (({enable}) | test_mode)", text)
        if count == 0:
            fail(f"no register on {clock}")

    # a gated clock left in use would be undriven in the copy
    for clock in enables:
        base = clock.split("[")[0]
        for line in text.splitlines():
            if re.search(rf"\b{base}\b", line) and not re.match(rf"\s*logic\b[^;]*\b{base}\s*;", line):
                fail(f"gated clock {base} still used: {line.strip()}")

    # wrappers with their macro pins as ports
    ports = []
    for source_wrapper, macro in WRAPPERS.items():
        address, width = MACROS[macro]
        for instance in re.findall(rf"\b{source_wrapper}\s+(\w+)\s*\(", text):
            ports += [f"  output logic {instance}_ce",
                      f"  output logic {instance}_we",
                      f"  output logic [{address - 1}:0] {instance}_addr",
                      f"  output logic [{width - 1}:0] {instance}_wdata",
                      f"  input  logic [{width - 1}:0] {instance}_rdata"]
            pattern = re.compile(rf"\b{source_wrapper}(\s+{instance}\s*\()(.*?)\n(\s*)\);", re.S)
            extra = ",\n".join(f"    .macro_{pin:<8}({instance}_{pin})" for pin in ["ce", "we", "addr", "wdata", "rdata"])
            text, count = pattern.subn(lambda m: f"formal_{source_wrapper[4:]}{m.group(1)}{m.group(2)},\n{extra}\n{m.group(3)});",
                                       text, count=1)
            if count != 1:
                fail(f"wrapper {instance} not rewritten")
    if ports:
        text = add_ports(text, name, ports)
    if "pse_clock_gate" in text or "pse_sram_" in text:
        fail("a gate or wrapper is left")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("name")
    parser.add_argument("--change", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    args = parser.parse_args()

    text = open(args.source).read()
    module = re.search(r"^module (\w+) [#(]", text, re.M)
    if not module:
        fail(f"no module in {args.source}")
    source = module.group(1)
    if source in WRAPPERS:
        text = wrapper_copy(text, source, args.name)
    else:
        text = unit_copy(text, source, args.name, args.change)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
