#!/usr/bin/env python3
"""Cells of a functional patch, taken from the patched netlist for eco/eco.tcl."""

import argparse
import os
import re
import sys

LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")


def fail(message):
    print(f"patch_cones: {message}", file=sys.stderr)
    sys.exit(1)


def output_pins():
    outputs = {}
    macro = None
    pin = None
    with open(LEF) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs[macro] = set()
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                outputs[macro].add(pin)
    if not outputs:
        fail(f"no cells read from {LEF}")
    return outputs


def net_name(text):
    return re.sub(r"\s+", "", text).lstrip("\\")


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    self.inputs.add(name)
        if re.search(r"^\s*assign\s", text, flags=re.M):
            fail(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if net.strip():
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if master in outputs and pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"{path}: no cells read")

    def registers(self):
        found = {}
        for name, (master, _) in self.cells.items():
            if FLOP.match(master):
                found[name.split("$")[0]] = name
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--changed", nargs="*", default=[], help="released registers whose logic changes")
    parser.add_argument("--outputs", nargs="*", default=[],
                        help="output ports whose logic the patch keeps, joined where the database drives them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins()
    release = Netlist(args.release, outputs)
    patched = Netlist(args.patched, outputs)
    # Register names match between the two netlists, gate and net names do
    # not, so each cone is copied whole from the patched netlist and joined to
    # the database at released registers, ports and reset nets.
    released_registers = release.registers()
    patched_registers = patched.registers()

    gone = sorted(set(released_registers) - set(patched_registers))
    if gone:
        fail(f"registers that the patch removes: {' '.join(gone)}")
    new = sorted(set(patched_registers) - set(released_registers))
    for name in args.changed:
        if name not in patched_registers or name not in released_registers:
            fail(f"changed register {name} is not in both netlists")

    # Reset nets: a net that drives RESET_B of released registers is joined
    # at one of them, so the reset trees are never copied.
    resets = {}
    for name, (master, pins) in release.cells.items():
        if FLOP.match(master) and "RESET_B" in pins:
            resets.setdefault(pins["RESET_B"], []).append(name)

    cells = []
    copied = set()
    boundary = {}
    wires = set()
    alias = {}

    # Synthesis buffers are not copied: the database has its own repair.
    def walk(net):
        if net in boundary or net in wires or net in alias:
            return
        if net in args.outputs:
            boundary[net] = ("output", net)
            return
        if net in resets and not net.startswith("_"):
            boundary[net] = ("reset", sorted(resets[net]))
            return
        if net in patched.inputs:
            boundary[net] = ("port", net)
            return
        if net not in patched.driver:
            fail(f"{net} has no driver in the patched netlist")
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        if FLOP.match(master):
            register = cell.split("$")[0]
            if register in new:
                wires.add(net)
            else:
                boundary[net] = ("register", released_registers[register], pin)
            return
        if master not in outputs:
            fail(f"{net} is driven by {cell} ({master}), which the patch can't join")
        if re.match(r"^sg13g2_buf_\d+$", master):
            alias[net] = pins["A"]
            walk(pins["A"])
            return
        wires.add(net)
        if cell in copied:
            return
        copied.add(cell)
        cells.append(cell)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master]:
                walk(other_net)

    clocks = {}
    for register in new:
        cell = patched_registers[register]
        master, pins = patched.cells[cell]
        clocks[cell] = pins["CLK"]
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if pin == "Q":
                wires.add(net)
                continue
            walk(net)
    rewired = []
    for register in args.changed:
        cell = patched_registers[register]
        net = patched.cells[cell][1]["D"]
        walk(net)
        rewired.append((released_registers[register], "D", net))

    # Names: a new net keeps its patched name where that is a public one
    def wire_name(net):
        while net in alias:
            net = alias[net]
        return net if not net.startswith("_") else f"eco_net{net}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/patch_cones.py from {args.patched}; do not edit\n")
        out.write("set patch_registers {\n")
        for register in new:
            cell = patched_registers[register]
            master, pins = patched.cells[cell]
            connections = " ".join(f"{pin} {{{wire_name(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
            out.write(f"  {{{{{cell}}} {master} {{{clocks[cell]}}} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for cell in cells:
            master, pins = patched.cells[cell]
            connections = " ".join(f"{pin} {{{wire_name(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{eco{cell} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set patch_boundary {\n")
        for net, (kind, *where) in sorted(boundary.items()):
            net = wire_name(net)
            if kind == "reset":
                out.write(f"  {{{{{net}}} reset {{{' '.join('{' + name + '}' for name in where[0])}}}}}\n")
            elif kind in ("port", "output"):
                out.write(f"  {{{{{net}}} {kind} {{{where[0]}}}}}\n")
            else:
                out.write(f"  {{{{{net}}} register {{{where[0]}}} {where[1]}}}\n")
        out.write("}\n")
        out.write("set patch_rewired {\n")
        for cell, pin, net in rewired:
            out.write(f"  {{{{{cell}}} {pin} {{{wire_name(net)}}}}}\n")
        out.write("}\n")

    print(f"new registers: {len(new)}")
    for register in new:
        print(f"  {register}")
    print(f"changed registers: {len(args.changed)}")
    print(f"gates copied: {len(cells)}")
    kinds = {}
    for cell in cells:
        kinds[patched.cells[cell][0]] = kinds.get(patched.cells[cell][0], 0) + 1
    for master, count in sorted(kinds.items()):
        print(f"  {master} {count}")
    print(f"boundary nets: {len(boundary)}")
    for net, (kind, *where) in sorted(boundary.items()):
        print(f"  {net} {kind}")


if __name__ == "__main__":
    main()
