#!/usr/bin/env python3
# R57 proof models

import argparse
import json
import sys

TOP = "georgette_ide"
CLOCK = "clk_core"
SCAN_ENABLE = "scan_en"
RESET = "rst_core_n"

# Tag tracker nets of the R57 condition
TRACKER_RESET = "core_reset_n"
WRITE_NOW = "u_tag.write_now"
GATE_ENABLE = "u_tag.gate_enable"
COVERING = ["u_tag.event_any", "u_tag.fill_store", "u_tag.fill_discard"]


class Module:
    def __init__(self, data):
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.netnames = data["netnames"]
        self.next_bit = 1 + max(
            bit
            for entry in list(self.ports.values()) + list(self.netnames.values())
            for bit in entry["bits"]
            if isinstance(bit, int)
        )
        self.serial = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, connections, parameters):
        self.serial += 1
        name = f"$r57${self.serial}"
        directions = {pin: ("output" if pin in ("Y", "Q") else "input") for pin in connections}
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def gate(self, kind, a, b=None):
        y = self.new_bits(1)
        connections = {"A": [a], "Y": y}
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if b is not None:
            connections["B"] = [b]
            parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        self.add_cell(kind, connections, parameters)
        return y[0]

    def mux(self, when_low, when_high, select):
        y = self.new_bits(len(when_low))
        self.add_cell("$mux", {"A": when_low, "B": when_high, "S": [select], "Y": y},
                      {"WIDTH": len(when_low)})
        return y

    def flop(self, d, clock, init):
        q = self.new_bits(len(d))
        self.add_cell("$dff", {"CLK": [clock], "D": d, "Q": q},
                      {"CLK_POLARITY": 1, "WIDTH": len(d)})
        self.netnames[f"r57_flop{self.serial}"] = {
            "hide_name": 0, "bits": q, "attributes": {"init": init * len(d)}}
        return q

    def net(self, name):
        if name not in self.netnames:
            sys.exit(f"r57: no net {name} in the design")
        bits = self.netnames[name]["bits"]
        if len(bits) != 1:
            sys.exit(f"r57: {name} is {len(bits)} bits wide, one expected")
        return bits[0]

    def replace_reads(self, old, new, skip=()):
        for name, cell in self.cells.items():
            if name in skip:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    continue
                cell["connections"][pin] = [new if bit == old else bit for bit in bits]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [new if bit == old else bit for bit in port["bits"]]

    def readers(self, bit):
        found = []
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output" and bit in bits:
                    found.append(f"{name}.{pin}")
        return found


def register_name(module, cell_name, q_bits):
    # Name a register by the wire that holds its bits, since cell numbers shift between designs
    for name, entry in module.netnames.items():
        if entry["bits"] == q_bits and not entry.get("hide_name"):
            return name
    for name, entry in module.netnames.items():
        if entry.get("hide_name") or q_bits[0] not in entry["bits"]:
            continue
        start = entry["bits"].index(q_bits[0])
        if entry["bits"][start:start + len(q_bits)] == q_bits:
            return f"{name}@{start}"
    sys.exit(f"r57: register {cell_name} has no wire name")


def single_clock(module):
    # Drop scope records left by flattening
    for name in [n for n, c in module.cells.items() if c["type"] == "$scopeinfo"]:
        del module.cells[name]

    # Hold the scan enable low
    scan_bit = module.ports.pop(SCAN_ENABLE)["bits"][0]
    module.replace_reads(scan_bit, "0")
    clock_bit = module.ports[CLOCK]["bits"][0]

    # Turn each clock gate into the enable of its registers
    # The gate's latch holds ENA through the high phase, so a register behind it takes D at
    # exactly the edges where ENA (or SE) was high before the edge.
    enables = {}
    for name in [n for n, c in module.cells.items() if c["type"].startswith("ICG")]:
        pins = module.cells.pop(name)["connections"]
        if pins["CLK"] != [clock_bit]:
            sys.exit(f"r57: clock gate {name} is not on {CLOCK}")
        enable = pins["ENA"][0]
        if pins["SE"][0] != "0":
            enable = module.gate("$or", enable, pins["SE"][0])
        enables[pins["GCLK"][0]] = enable
    print(f"r57: {len(enables)} clock gates taken as enables")

    # Give the boxes the gate enable where they had the gated clock
    boxes = [n for n, c in module.cells.items() if not c["type"].startswith("$")]
    for name in boxes:
        cell = module.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                continue
            cell["connections"][pin] = [
                enables.get(bit, "1" if bit == clock_bit else bit) for bit in bits]

    # Collect the registers, each with its enable
    registers = []
    for name in [n for n, c in module.cells.items() if c["type"] == "$dff"]:
        cell = module.cells.pop(name)
        clock = cell["connections"]["CLK"][0]
        if clock != clock_bit and clock not in enables:
            sys.exit(f"r57: register {name} is on a clock other than {CLOCK}")
        q = cell["connections"]["Q"]
        d = cell["connections"]["D"]
        if clock in enables:
            d = module.mux(q, d, enables[clock])
        registers.append((register_name(module, name, q), d, q))

    # Check that the clocks now reach nothing
    for bit in [clock_bit] + list(enables):
        readers = module.readers(bit)
        if readers:
            sys.exit(f"r57: a clock is still read, by {readers[:3]}")
    del module.ports[CLOCK]
    print(f"r57: {sum(len(q) for _, _, q in registers)} register bits on one clock")

    # Cut the boxes: their outputs become inputs and their inputs outputs
    for name in boxes:
        cell = module.cells.pop(name)
        for pin, bits in cell["connections"].items():
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            module.ports[f"{name}.{pin}"] = {"direction": direction, "bits": bits}
    print(f"r57: {len(boxes)} boxes cut at their pins")
    return registers


def uncovered_write(module, covering=COVERING):
    covered = module.net(covering[0])
    for name in covering[1:]:
        covered = module.gate("$or", covered, module.net(name))
    condition = module.gate("$and", module.net(WRITE_NOW), module.gate("$not", covered))
    condition = module.gate("$and", condition, module.net(GATE_ENABLE))
    return module.gate("$and", condition, module.net(TRACKER_RESET))


def invariant_model(module, reset_cycles, covering):
    registers = single_clock(module)
    clock = module.new_bits(1)[0]
    module.ports[CLOCK] = {"direction": "input", "bits": [clock]}
    for _, d, q in registers:
        module.add_cell("$dff", {"CLK": [clock], "D": d, "Q": q},
                        {"CLK_POLARITY": 1, "WIDTH": len(d)})

    # Hold the reset for the first cycles, then leave it free
    stage = module.flop(["1"], clock, "0")[0]
    for _ in range(reset_cycles - 1):
        stage = module.flop([stage], clock, "0")[0]
    reset_bit = module.ports[RESET]["bits"][0]
    held = module.new_bits(1)
    module.replace_reads(reset_bit, held[0])
    module.add_cell("$and", {"A": [reset_bit], "B": [stage], "Y": held},
                    {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1})

    # Look only once the registered reset has reached the tracker
    checking = module.flop([stage], clock, "0")[0]
    bad = module.gate("$and", checking, uncovered_write(module, covering))
    for name in [n for n, p in module.ports.items() if p["direction"] == "output"]:
        del module.ports[name]
    module.ports["r57_bad"] = {"direction": "output", "bits": [bad]}


def step_model(module):
    registers = single_clock(module)
    for name, d, q in registers:
        module.ports[f"state:{name}"] = {"direction": "input", "bits": q}
        module.ports[f"next:{name}"] = {"direction": "output", "bits": d}
    module.ports["r57_covered"] = {
        "direction": "output", "bits": [module.gate("$not", uncovered_write(module))]}


def wrapper(clean, fault, path):
    ports_clean = {n: (p["direction"], len(p["bits"])) for n, p in clean.ports.items()}
    ports_fault = {n: (p["direction"], len(p["bits"])) for n, p in fault.ports.items()}
    if ports_clean != ports_fault:
        missing = sorted(set(ports_clean) ^ set(ports_fault))
        sys.exit(f"r57: the two models differ in their ports, such as {missing[:5]}")

    # Compare every output and next state, where the clean design covers its writes
    def escaped(name):
        return "\\" + name + " "

    lines = ["module r57_step (", "  output bad,"]
    inputs = [n for n, (d, _) in ports_clean.items() if d == "input"]
    outputs = [n for n, (d, _) in ports_clean.items() if d == "output"]
    lines.append(",\n".join(f"  input [{ports_clean[n][1] - 1}:0] {escaped(n)}" for n in inputs))
    lines.append(");")
    for side in ("clean", "fault"):
        for name in outputs:
            lines.append(f"  wire [{ports_clean[name][1] - 1}:0] {escaped(side + '.' + name)};")
        pins = [f"    .{escaped(n)}({escaped(n)})" for n in inputs]
        pins += [f"    .{escaped(n)}({escaped(side + '.' + n)})" for n in outputs]
        lines.append(f"  r57_{side} u_{side} (\n" + ",\n".join(pins) + "\n  );")
    differences = " |\n    ".join(
        f"({escaped('clean.' + n)} != {escaped('fault.' + n)})" for n in outputs)
    lines.append(f"  assign bad = {escaped('clean.r57_covered')} & (\n    {differences});")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"r57: step check compares {len(outputs)} outputs and next states")


def load(path, name):
    data = json.load(open(path))
    module = data["modules"].pop(TOP)
    data["modules"] = {name: module}
    return data, Module(module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["invariant", "step"])
    parser.add_argument("clean")
    parser.add_argument("--fault")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--covering", default=",".join(COVERING))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.kind == "invariant":
        data, module = load(arguments.clean, TOP)
        invariant_model(module, arguments.reset_cycles, arguments.covering.split(","))
        json.dump(data, open(arguments.out + ".json", "w"))
        return

    # Build both step models and the wrapper that compares them
    if not arguments.fault:
        sys.exit("r57: the step check needs --fault")
    models = {}
    for side, path in (("clean", arguments.clean), ("fault", arguments.fault)):
        data, module = load(path, f"r57_{side}")
        step_model(module)
        json.dump(data, open(f"{arguments.out}.{side}.json", "w"))
        models[side] = module
    wrapper(models["clean"], models["fault"], arguments.out + ".v")


if __name__ == "__main__":
    main()
