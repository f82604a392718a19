#!/usr/bin/env python3
"""Scan chains of a placed netlist: trace, static checks, stimulus and response check."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

from netlist import Design, read_liberty, read_verilog

MARGIN = 128
RESET_CYCLES = 8
FREE = "free"


class Trouble(Exception):
    pass


def is_reset(name):
    return re.fullmatch(r"p?(rst|reset)(_?n|_b)?", name) is not None


def is_spare(name):
    return name.startswith("spare_c")


def read_spares(path):
    """Instance and cell of every line of a spare list."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            number_pattern = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"
            if len(fields) != 5 or not re.fullmatch(r"spare_c\d+_[a-z0-9]+_\d+", fields[0]) \
                    or not all(re.fullmatch(number_pattern, field) for field in fields[2:4]):
                raise Trouble(f"{path}:{number}: not 'instance cell x_um y_um cluster' with a spare_cNN name")
            if fields[0] in spares:
                raise Trouble(f"{path}:{number}: {fields[0]} is listed twice")
            spares[fields[0]] = fields[1]
    if not spares:
        raise Trouble(f"{path} lists no spare cell")
    return spares


class ScanModule:
    """Chains of one module, with hardened blocks entered through their own chains."""

    def __init__(self, design, blocks, added=0, spares=None):
        self.design = design
        self.blocks = blocks
        self.added = added
        self.spares = spares
        self.errors = []
        self.module = design.module
        self.scan_in = self.numbered("scan_in")
        self.scan_out = self.numbered("scan_out")
        self.resets = [bit for bit in self.module.port_bits("input") if is_reset(bit)]
        self.flops = []
        self.latches = []
        self.spare_flops = []
        for name, instance in design.instances.items():
            cell = design.cells.get(instance.master)
            if cell is None:
                continue
            if spares is not None and is_spare(name):
                if cell.kind == "flop":
                    self.spare_flops.append(name)
                continue
            if cell.kind == "flop":
                self.flops.append(name)
            elif cell.kind == "latch":
                self.latches.append(name)
        self.scan_flops = [name for name in self.flops if design.cell(name).scan]
        self.chains = []
        self.ends = []
        for index, start in enumerate(self.scan_in):
            try:
                chain, end = self.trace(start)
            except Trouble as trouble:
                self.errors.append(f"chain {index}: {trouble}")
                chain, end = [], None
            self.chains.append(chain)
            self.ends.append(end)
            if end is not None and end != self.scan_out[index]:
                self.errors.append(f"chain {index}: starts at {start} but ends at {end}")
        self.shift_inputs = {bit: 1 for bit in self.resets}
        self.shift_inputs.update({self.single("scan_en"): 1, self.single("test_mode"): 1})
        self.check()

    def numbered(self, port):
        """Bits of a port by index, so that position k is chain k."""
        if port not in self.module.ports:
            return []
        if port not in self.module.ranges:
            return [port]
        msb, lsb = self.module.ranges[port]
        return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    def single(self, port):
        if port not in self.module.ports:
            raise Trouble(f"module {self.module.name} has no port {port}")
        return self.module.bits_of(port)[0]

    # Trace
    # A link may pass through buffers and inverters. Exactly one scan input
    # (a scan flop's SCD, a block's scan_in pin or a scan_out port) must follow.
    def next_links(self, net):
        design = self.design
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen or current is None or isinstance(current, int):
                continue
            seen.add(current)
            for port in design.output_ports.get(current, []):
                if port in self.scan_out:
                    found.append(("port", port, inverted))
            for name, pin in design.sinks.get(current, []):
                master = design.instances[name].master
                cell = design.cells.get(master)
                if cell is not None:
                    follower = cell.follower()
                    if follower is not None and follower[0] == pin:
                        output = next(iter(cell.outputs))
                        frontier.append((design.pins[name].get(output), inverted ^ follower[1]))
                    elif cell.scan and pin == "SCD":
                        found.append(("flop", name, inverted))
                elif master in self.blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", name, pin, inverted))
        return found

    def trace(self, start):
        design = self.design
        chain = []
        visited = set()
        net = design.net(start)
        last = start
        while True:
            links = self.next_links(net)
            if not links:
                raise Trouble(f"broken after {last} ({len(chain)} elements traced), "
                              "no scan input follows")
            if len(links) > 1:
                names = ", ".join(str(link[1]) for link in links[:4])
                raise Trouble(f"forks after {last} into {names}")
            link = links[0]
            if link[-1]:
                raise Trouble(f"inverted link from {last} to {link[1]}")
            if link[0] == "port":
                return chain, link[1]
            if link[1] in visited:
                raise Trouble(f"loops back to {link[1]}")
            visited.add(link[1])
            if link[0] == "flop":
                chain.append(("flop", link[1]))
                net = design.pins[link[1]].get("Q")
                last = link[1]
                if net is None:
                    raise Trouble(f"{last} has no Q connection")
            else:
                name, pin = link[1], link[2]
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                chain.append(("block", name, index))
                net = design.pins[name].get(f"scan_out[{index}]")
                last = f"{name}/scan_out[{index}]"
                if net is None:
                    raise Trouble(f"{last} is not connected")

    # Clocks
    # A flop's clock is followed back through buffers, inverters and clock
    # gates to a port. Every gate on the way must be open in shift mode.
    def clock_of(self, net, values):
        design = self.design
        inverted = False
        for _ in range(200):
            if net is None or isinstance(net, int):
                raise Trouble("clock pin is tied or open")
            driver = design.driver.get(net)
            if driver is None:
                raise Trouble(f"clock net {net} has no driver")
            if driver[0] == "port":
                return driver[1], inverted
            name, pin = driver
            cell = design.cell(name)
            if cell is None:
                raise Trouble(f"clock net {net} is driven by block {name}")
            follower = cell.follower()
            if follower is not None:
                inverted ^= follower[1]
                net = design.pins[name].get(follower[0])
            elif cell.kind == "icg":
                pins = design.pins[name]
                enables = [design.value(values, pins.get(enable)) for enable in ("GATE", "SCE") if enable in pins]
                if 1 not in enables:
                    raise Trouble(f"clock gate {name} not forced open in shift mode")
                net = pins.get("CLK")
            else:
                raise Trouble(f"clock net {net} is driven by {name} ({cell.name})")
        raise Trouble(f"clock net {net} does not reach a port")

    # Static checks
    def check(self):
        design = self.design
        for net, drivers in sorted(design.extra_drivers.items()):
            pins = ", ".join(f"{name}/{pin}" for name, pin in drivers)
            self.errors.append(f"net {net} has {len(drivers)} drivers: {pins}")
        plain = [name for name in self.flops if not design.cell(name).scan]
        if plain:
            self.errors.append(f"{len(self.flops)} flops but {len(self.scan_flops)} scan flops, "
                               f"for example {plain[0]} ({design.instances[plain[0]].master})")
        if self.latches:
            self.errors.append(f"{len(self.latches)} latches cannot shift, for example {self.latches[0]}")

        chained = [element[1] for chain in self.chains for element in chain if element[0] == "flop"]
        duplicates = len(chained) - len(set(chained))
        if duplicates:
            self.errors.append(f"{duplicates} flops are on more than one chain")
        missing = sorted(set(self.scan_flops) - set(chained))
        if missing:
            self.errors.append(f"{len(missing)} scan flops are on no chain, for example {missing[:3]}")
        if self.spares is not None:
            self.check_spares()
        blocks_seen = [(element[1], element[2]) for chain in self.chains for element in chain
                       if element[0] == "block"]
        for name, instance in design.instances.items():
            block = self.blocks.get(instance.master)
            if block is None:
                continue
            for index in range(len(block.chains)):
                count = blocks_seen.count((name, index))
                if count != 1:
                    self.errors.append(f"chain {index} of {name} is on {count} chains of the top")

        shift = design.propagate(self.shift_inputs)
        functional = dict(self.shift_inputs)
        functional.update({self.single("scan_en"): 0, self.single("test_mode"): 0})
        function_values = design.propagate(functional)
        wrong_enable = [name for name in self.scan_flops
                        if design.value(shift, design.pins[name].get("SCE")) != 1
                        or design.value(function_values, design.pins[name].get("SCE")) != 0]
        if wrong_enable:
            self.errors.append(f"{len(wrong_enable)} scan flops have SCE not following scan_en, "
                               f"for example {wrong_enable[:3]}")
        held = [name for name in self.scan_flops if self.forced(name, shift) != FREE]
        if held:
            self.errors.append(f"{len(held)} flops are held by a reset or set in shift mode, "
                               f"for example {held[:3]}")

        self.domains = []
        counts = {}
        for index, chain in enumerate(self.chains):
            clocks = set()
            troubles = {}
            for element in chain:
                try:
                    if element[0] == "flop":
                        clock = self.clock_of(design.pins[element[1]].get("CLK"), shift)
                    else:
                        clock = self.clock_of(design.pins[element[1]].get("clk"), shift)
                    if clock[1]:
                        raise Trouble("clocked on the falling edge")
                except Trouble as trouble:
                    troubles.setdefault(str(trouble), []).append(element[1])
                    continue
                clocks.add(clock[0])
            for trouble, names in troubles.items():
                self.errors.append(f"chain {index}: {len(names)} flops with {trouble}, for example {names[0]}")
            if len(clocks) > 1:
                self.errors.append(f"chain {index} mixes clocks {sorted(clocks)}")
            domain = min(clocks) if clocks else None
            self.domains.append(domain)
            counts.setdefault(domain, []).append(index)
            own = [element for element in chain if element[0] == "flop"]
            if own and re.search(r"\.stage1(\[|\$|$)", own[-1][1]):
                self.errors.append(f"chain {index} ends on synchronizer first stage {own[-1][1]}")

        # Balance
        # The flow splits each clock's flops evenly over that clock's chains.
        # An ECO may add a segment of up to self.added flops of each clock to
        # one chain, which is then judged without them.
        for domain, indices in counts.items():
            own = [sum(1 for element in self.chains[index] if element[0] == "flop") for index in indices]
            complaints = None
            for extra in sorted({0} | set(range(len(indices))) if self.added else {0}):
                trial = list(own)
                if self.added:
                    trial[extra] -= min(self.added, trial[extra])
                total = sum(trial)
                low, high = total // len(indices), -(-total // len(indices))
                found = [f"chain {index} has {length} own flops, expected {low} to {high} "
                         f"({total} scan flops on {domain} over {len(indices)} chains"
                         f"{', less an ECO segment' if self.added else ''})"
                         for index, length in zip(indices, trial) if not low <= length <= high]
                if not found:
                    complaints = []
                    break
                if complaints is None:
                    complaints = found
            self.errors.extend(complaints)

    # Spares
    # Spare flops are left out of every check above by their name, so the
    # spare list must agree with the netlist, and each spare flop must be tied
    # off: clock, data, scan data and scan enable low, reset high.
    def check_spares(self):
        design = self.design
        unlisted = [name for name in self.spares if name not in design.instances]
        if unlisted:
            self.errors.append(f"{len(unlisted)} listed spares are not in the netlist, for example {unlisted[:3]}")
        other = [name for name, cell in self.spares.items()
                 if name in design.instances and design.instances[name].master != cell]
        if other:
            self.errors.append(f"{len(other)} spares have another cell than listed, for example "
                               f"{other[0]} ({design.instances[other[0]].master}, listed {self.spares[other[0]]})")
        unknown = sorted({cell for cell in self.spares.values() if cell not in design.cells})
        if unknown:
            self.errors.append(f"spare list names cells without a model: {unknown}")
        listed = [name for name, cell in self.spares.items()
                  if cell in design.cells and design.cells[cell].kind == "flop"]
        if len(self.spare_flops) != len(listed):
            self.errors.append(f"{len(self.spare_flops)} spare flops in the netlist, {len(listed)} in the spare list")
        shift = design.propagate(self.shift_inputs)
        functional = dict(self.shift_inputs)
        functional.update({self.single("scan_en"): 0, self.single("test_mode"): 0})
        function_values = design.propagate(functional)
        tied = {"CLK": 0, "D": 0, "SCD": 0, "SCE": 0, "RESET_B": 1}
        loose = [name for name in self.spare_flops
                 if any(design.value(values, design.pins[name].get(pin)) != value
                        for pin, value in tied.items() for values in (shift, function_values))]
        if loose:
            self.errors.append(f"{len(loose)} spare flops are not tied off, for example {loose[:3]}")

    def forced(self, name, values):
        """Value a flop is held at by its reset or set pins, FREE if none, None if unknown."""
        pins = self.design.pins[name]
        reset = self.design.value(values, pins["RESET_B"]) if "RESET_B" in pins else 1
        preset = self.design.value(values, pins["SET_B"]) if "SET_B" in pins else 1
        if reset == 1 and preset == 1:
            return FREE
        if reset == 0 and preset == 1:
            return 0
        if reset == 1 and preset == 0:
            return 1
        return None

    def hold_vectors(self, inputs, memo=None):
        """Per chain and position from scan_in: FREE, a held value, or None."""
        memo = {} if memo is None else memo
        key = (id(self), tuple(sorted(inputs.items())))
        if key in memo:
            return memo[key]
        values = self.design.propagate(inputs)
        vectors = []
        for chain in self.chains:
            vector = []
            for element in chain:
                if element[0] == "flop":
                    vector.append(self.forced(element[1], values))
                else:
                    block = self.blocks[self.design.instances[element[1]].master]
                    pins = self.design.pins[element[1]]
                    block_inputs = {}
                    for bit in block.module.port_bits("input"):
                        value = self.design.value(values, pins.get(bit))
                        if value is not None:
                            block_inputs[bit] = value
                    vector.extend(block.hold_vectors(block_inputs, memo)[element[2]])
            vectors.append(vector)
        memo[key] = vectors
        return vectors

    def lengths(self):
        lengths = []
        for chain in self.chains:
            length = 0
            for element in chain:
                if element[0] == "flop":
                    length += 1
                else:
                    block = self.blocks[self.design.instances[element[1]].master]
                    length += block.lengths()[element[2]]
            lengths.append(length)
        return lengths


def load(netlist, liberty, top, block_netlists, added=0, spares=None):
    cells = read_liberty(liberty)
    blocks = {}
    for path in block_netlists:
        for name, module in read_verilog(path).items():
            design = Design(module, cells, {})
            blocks[name] = ScanModule(design, {})
    modules = read_verilog(netlist)
    if top not in modules:
        raise Trouble(f"{netlist} has no module {top}")
    design = Design(modules[top], cells, {name: block.module for name, block in blocks.items()})
    scan = ScanModule(design, blocks, added, spares)
    for name, block in blocks.items():
        scan.errors[:0] = [f"{name}: {error}" for error in block.errors]
    return scan


# Patterns
# Random bits with long runs of zeros. The first MARGIN bits hold both values
# and a long zero run, so every flop of the chain sees both while it shifts.
def pattern(length, seed):
    generator = random.Random(seed)
    bits = [0] * 24 + [1, 1, 0, 1] + [generator.randint(0, 1) for _ in range(12)]
    while len(bits) < length:
        if generator.random() < 0.35:
            bits.extend([0] * generator.randint(12, 40))
        else:
            bits.extend(generator.randint(0, 1) for _ in range(generator.randint(8, 24)))
    return bits[:length]


def predict(state, held, stimulus):
    """Outputs before each edge and the final state of a chain while it shifts."""
    length = len(state)
    if length == 0:
        return list(stimulus), []
    cycles = len(stimulus)
    state = [value if hold == FREE else hold for value, hold in zip(state, held)]
    fixed = [hold != FREE for hold in held]
    last_fixed = []
    latest = -1
    for position in range(length):
        if fixed[position]:
            latest = position
        last_fixed.append(latest)

    def value_at(position, edges):
        origin = position - edges
        start = max(origin, 0)
        if last_fixed[position] >= start:
            holder = last_fixed[position]
            return held[holder]
        if origin >= 0:
            return state[origin]
        return stimulus[-origin - 1]

    outputs = [value_at(length - 1, edges) for edges in range(cycles)]
    final = [value_at(position, cycles) for position in range(length)]
    return outputs, final


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    spares = read_spares(arguments.spares) if arguments.spares else None
    scan = load(arguments.netlist, arguments.liberty, arguments.top, arguments.block, arguments.added, spares)
    module = scan.module
    lengths = scan.lengths()
    for index, chain in enumerate(scan.chains):
        segments = [f"{element[1]} chain {element[2]}" for element in chain if element[0] == "block"]
        own = sum(1 for element in chain if element[0] == "flop")
        through = f", through {', '.join(segments)}" if segments else ""
        print(f"chain {index}: {lengths[index]} flops ({own} own{through}), clock {scan.domains[index]}")
    print(f"flops {len(scan.flops)}, scan flops {len(scan.scan_flops)}, "
          f"on chains {sum(1 for chain in scan.chains for element in chain if element[0] == 'flop')}, "
          f"latches {len(scan.latches)}")
    if spares is not None:
        print(f"spares: {len(spares)} listed, {len(scan.spare_flops)} spare flops left out of the chains")
    if scan.design.unknown_masters:
        print(f"cells without a model, left out of the static checks: {sorted(scan.design.unknown_masters)}")
    for error in scan.errors:
        print(f"error: {error}")
    if scan.errors and not arguments.keep_going:
        return 1
    if not scan.chains or not any(lengths):
        print("error: no chain to simulate")
        return 1

    # Phases
    # After the initial reset the chains shift with every reset high, then
    # once with each reset held low, then again with all resets high.
    cycles = max(lengths) + MARGIN
    phases = [{"name": "reset", "cycles": RESET_CYCLES, "low": list(scan.resets)},
              {"name": "shift", "cycles": cycles, "low": []}]
    for reset in scan.resets:
        phases.append({"name": f"{reset} low", "cycles": cycles, "low": [reset]})
    phases.append({"name": "shift again", "cycles": cycles, "low": []})

    width = len(scan.chains)
    streams = [[] for _ in range(width)]
    expected = [[] for _ in range(width)]
    states = [[None] * length for length in lengths]
    for number, phase in enumerate(phases):
        inputs = dict(scan.shift_inputs)
        inputs.update({reset: 0 for reset in phase["low"]})
        held = scan.hold_vectors(inputs)
        for index in range(width):
            if None in held[index]:
                message = f"chain {index}: a reset pin is unknown with {', '.join(phase['low']) or 'no reset'} low"
                if message not in scan.errors:
                    scan.errors.append(message)
                # Unknown reset pins are taken as released when the static
                # errors are overruled, which is what the design intends.
                held[index] = [FREE if hold is None else hold for hold in held[index]]
            if phase["low"] and phase["name"] != "reset":
                held_positions = [position for position, hold in enumerate(held[index]) if hold != FREE]
                passed = lengths[index] - 1 - held_positions[-1] if held_positions else lengths[index]
                print(f"{phase['name']}: chain {index} holds {len(held_positions)} flops "
                      f"and passes its last {passed}")
            bits = pattern(phase["cycles"], seed=1000 * number + index)
            if phase["name"] == "reset":
                bits = [0] * phase["cycles"]
            outputs, states[index] = predict(states[index], held[index], bits)
            if phase["name"] == "reset":
                outputs = [None] * phase["cycles"]
                states[index] = [None if hold == FREE else hold for hold in held[index]]
            streams[index].extend(bits)
            expected[index].extend(outputs)

    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(len(streams[0])):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
    write_bench(out, scan, phases)
    report = {
        "level": module.name,
        "chains": [{"length": length, "clock": domain} for length, domain in zip(lengths, scan.domains)],
        "phases": phases,
        "expected": ["".join("-" if bit is None else str(bit) for bit in stream) for stream in expected],
        "errors": scan.errors,
    }
    with open(out / "chains.json", "w") as handle:
        json.dump(report, handle, indent=1)
    return 1 if scan.errors and not arguments.keep_going else 0


def write_bench(out, scan, phases):
    module = scan.module
    clocks = sorted({domain for domain in scan.domains if domain is not None})
    width = len(scan.chains)
    total = sum(phase["cycles"] for phase in phases)
    lines = [
        "`timescale 1ns / 1ps",
        f"// Generated by scripts/scan_shift/chains.py for {module.name}",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {total};",
        "",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for reset in scan.resets:
        lines.append(f"  logic {reset} = 1'b0;")
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        f"  logic [{width - 1}:0] sample;",
        "  int cycle = 0;",
        "  int response;",
        "",
    ]
    connections = []
    for name, direction in module.ports.items():
        if name in clocks or name in scan.resets or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Each clock falls, then rises half a period later. A chain's output is
    # sampled and its input changed at its own clock's falling edge.
    offset = 40 // (2 * len(clocks))
    lines.append("  task automatic step();")
    for number, clock in enumerate(clocks):
        if number:
            lines.append(f"    #{offset};")
        lines.append(f"    {clock} = 1'b0;")
        for index, domain in enumerate(scan.domains):
            if domain == clock:
                lines.append(f"    sample[{index}] = scan_out[{index}];")
                lines.append(f"    scan_in[{index}] = stimulus[cycle][{index}];")
    for number, clock in enumerate(clocks):
        lines.append(f"    #{20 - offset * (len(clocks) - 1) if number == 0 else offset};")
        lines.append(f"    {clock} = 1'b1;")
    lines.append(f"    #{20 - offset * (len(clocks) - 1)};")
    lines += [
        "    $fwrite(response, \"%b\\n\", sample);",
        "    cycle++;",
        "  endtask",
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    response = $fopen(\"response.txt\", \"w\");",
    ]
    for phase in phases:
        lines.append(f"    // {phase['name']}")
        for reset in scan.resets:
            lines.append(f"    {reset} = 1'b{0 if reset in phase['low'] else 1};")
        lines.append("    #5;")
        lines.append(f"    repeat ({phase['cycles']}) step();")
    lines += [
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines))


def best_delay(stimulus, response, start, end):
    """Delay within one phase that explains the response best, for the failure message."""
    best = None
    for delay in range(0, end - start - 64):
        sent = [stimulus[cycle - delay] for cycle in range(start + delay, end)]
        if 0 not in sent or 1 not in sent:
            continue
        misses = sum(1 for cycle, bit in zip(range(start + delay, end), sent) if response[cycle] != bit)
        if best is None or misses < best[1]:
            best = (delay, misses)
    return best


def compare(arguments):
    out = Path(arguments.out)
    report = json.loads((out / "chains.json").read_text())
    response_path = out / "response.txt"
    if not response_path.exists():
        print("error: the simulation wrote no response")
        return 1
    response = [line.strip() for line in response_path.read_text().splitlines() if line.strip()]
    stimulus = [line.strip() for line in (out / "stimulus.txt").read_text().splitlines()]
    width = len(report["chains"])
    total = len(report["expected"][0])
    if len(response) != total:
        print(f"error: {len(response)} response cycles, expected {total}")
        return 1
    failed = bool(report["errors"])
    if failed:
        print(f"static checks failed with {len(report['errors'])} errors, simulated all the same")
    bounds = []
    start = 0
    for phase in report["phases"]:
        bounds.append((phase["name"], start, start + phase["cycles"]))
        start += phase["cycles"]
    for index in range(width):
        seen = [int(line[width - 1 - index]) for line in response]
        sent = [int(line[width - 1 - index]) for line in stimulus]
        wanted = report["expected"][index]
        results = []
        for name, first, last in bounds:
            checked = [cycle for cycle in range(first, last) if wanted[cycle] != "-"]
            misses = [cycle for cycle in checked if seen[cycle] != int(wanted[cycle])]
            if name == "reset":
                continue
            if misses:
                failed = True
                text = f"{name}: {len(misses)} of {len(checked)} bits wrong, first at cycle {misses[0] - first}"
                if name.startswith("shift"):
                    guess = best_delay([sent[cycle] for cycle in range(total)], seen, first, last)
                    if guess is not None and guess[1] == 0:
                        text += f", matches a delay of {guess[0]}"
                results.append(text)
            else:
                results.append(f"{name}: {len(checked)} bits match")
        print(f"chain {index} ({report['chains'][index]['length']} flops): " + "; ".join(results))
    return 1 if failed else 0


# Bad inputs
def mutate(arguments):
    text = Path(arguments.netlist).read_text()
    scan = load(arguments.netlist, arguments.liberty, arguments.top, arguments.block)
    design = scan.design
    if arguments.kind == "unchain":
        # A flop of chain 1 is taken off: its successor's scan input gets the
        # flop's own, and the flop's is tied low.
        chain = scan.chains[min(1, len(scan.chains) - 1)]
        middle = len(chain) // 2
        pairs = [(chain[k][1], chain[k + 1][1]) for k in list(range(middle, len(chain) - 1)) + list(range(middle))
                 if chain[k][0] == "flop" and chain[k + 1][0] == "flop"]
        if not pairs:
            print("error: no flop followed by a flop on chain 1")
            return 1
        victim, successor = pairs[0]
        text = replace_pin(text, successor, "SCD", pin_text(text, victim, "SCD"))
        text = replace_pin(text, victim, "SCD", "1'b0")
        print(f"unchain: {victim} taken off its chain, {successor} shifts from its predecessor")
    elif arguments.kind == "cut":
        chain = scan.chains[min(1, len(scan.chains) - 1)]
        flops = [element[1] for element in chain if element[0] == "flop"]
        if not flops:
            print("error: no chain to cut")
            return 1
        victim = flops[len(flops) // 2]
        text = replace_pin(text, victim, "SCD", "1'b0")
        print(f"cut: SCD of {victim} tied low")
    else:
        # Bypass removed: the cell that picks the raw reset when test_mode is 1
        # gets a constant select, so the synchronizer drives the reset in shift.
        on = design.propagate({scan.single("test_mode"): 1})
        off = design.propagate({scan.single("test_mode"): 0})
        victim = None
        for name in design.instances:
            if not re.search(r"stage2", name) or design.cell(name) is None:
                continue
            stage = design.pins[name].get("Q")
            for sink, _ in design.sinks.get(stage, []):
                cell = design.cell(sink)
                if cell is None or cell.kind != "comb":
                    continue
                for pin, net in design.pins[sink].items():
                    if pin in cell.inputs and on.get(net) == 1 and off.get(net) == 0:
                        victim = (sink, pin)
                        break
                if victim:
                    break
            if victim:
                break
        if victim is None:
            print("error: no test_mode bypass found behind a synchronizer")
            return 1
        text = replace_pin(text, victim[0], victim[1], "1'b0")
        print(f"bypass: {victim[1]} of {victim[0]} tied low")
    Path(arguments.output).write_text(text)
    return 0


def pin_text(text, instance, pin):
    declaration = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+" + re.escape(instance) + r"\s*\(", re.M)
    match = declaration.search(text)
    if match is None:
        raise Trouble(f"instance {instance} not found in the netlist text")
    found = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[match.start():text.find(";", match.end())])
    if found is None:
        raise Trouble(f"pin {pin} of {instance} not found in the netlist text")
    return found.group(1)


def replace_pin(text, instance, pin, value):
    declaration = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+" + re.escape(instance) + r"\s*\(", re.M)
    match = declaration.search(text)
    if match is None:
        raise Trouble(f"instance {instance} not found in the netlist text")
    start, end = match.start(), text.find(";", match.end())
    body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({value})", text[start:end], count=1)
    if not count:
        raise Trouble(f"pin {pin} of {instance} not found in the netlist text")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "mutate"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--liberty", required=True)
        command.add_argument("--top", required=True)
    commands.choices["prepare"].add_argument("--block", action="append", default=[])
    commands.choices["prepare"].add_argument("--out", required=True)
    commands.choices["prepare"].add_argument("--keep-going", action="store_true")
    commands.choices["prepare"].add_argument("--added", type=int, default=0,
                                             help="flops of each clock that an ECO adds to one chain")
    commands.choices["prepare"].add_argument("--spares", help="spare list; its spare_c* cells are on no chain")
    commands.choices["mutate"].add_argument("--kind", choices=("cut", "bypass", "unchain"), required=True)
    commands.choices["mutate"].add_argument("--block", action="append", default=[])
    commands.choices["mutate"].add_argument("--output", required=True)
    commands.add_parser("compare").add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "compare": compare, "mutate": mutate}[arguments.command](arguments)
    except (Trouble, ValueError, OSError) as trouble:
        print(f"error: {trouble}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
