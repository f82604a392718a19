#!/usr/bin/env python3
"""Bad copies of a synthesized netlist for the four-state self-test."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.M)


def instances(text):
    for match in INSTANCE.finditer(text):
        end = text.find(";", match.end())
        yield match.group(1), match.group(2), match.start(), end


def rewrite(text, start, end, pin, value):
    body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[start:end], count=1)
    if not count:
        return None
    return text[:start] + body + text[end:]


def nearest_flop(text, cells, drivers, port):
    frontier = [port]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            master, name, start, end = cells[drivers[net]]
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[start:end]))
            if re.match(r"sg13g2_s?dfr", master):
                if not re.match(r"\d+'", connections.get("RESET_B", "1'b1")):
                    return drivers[net]
                continue
            following.extend(net for pin, net in connections.items() if pin not in OUTPUTS)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--ports", nargs="*", default=[])
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    made = 0

    # Reset synchronizer output left floating, so the reset behind it is X
    for master, name, start, end in instances(text):
        if re.search(r"reset_sync\.stage2", name) and re.match(r"sg13g2_s?dfr", master):
            bad = rewrite(text, start, end, "Q", "")
            if bad is None:
                continue
            made += 1
            path = out / f"bad_{made}.v"
            path.write_text(bad)
            print(f"{path.name}: output of {name} left floating")

    # A flop that drives a control output loses its reset. The output is
    # followed back through gates to the nearest flop with a reset.
    cells = list(instances(text))
    drivers = {}
    for index, (master, name, start, end) in enumerate(cells):
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[start:end]):
            if pin in OUTPUTS and net:
                drivers[net] = index
    for port in arguments.ports:
        victim = nearest_flop(text, cells, drivers, port)
        if victim is None:
            continue
        master, name, start, end = cells[victim]
        bad = rewrite(text, start, end, "RESET_B", "1'b1")
        made += 1
        path = out / f"bad_{made}.v"
        path.write_text(bad)
        print(f"{path.name}: reset of {name}, behind {port}, tied off")
        break

    if not made:
        print("error: no reset synchronizer or control flop found to break")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
