# Share of flops behind clock gates
import re
import sys

from netlist import CheckError, Netlist, run, step

LIMIT_PCT = 90.0
CLOCKS = ("clk_core", "clk_ks")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE_HIGH = re.compile(r"^TIEHI")


def main():
    if len(sys.argv) != 3:
        raise CheckError("usage: clock_gating.py NETLIST TOP")
    path, top = sys.argv[1:]

    # Read the netlist
    step(f"Reading {path}")
    netlist = Netlist(path, top)
    clock_nets = {netlist.port_net(clock): clock for clock in CLOCKS}

    # Trace a clock net back to a gate or a port
    traced = {}

    def trace(net):
        path = []
        while True:
            if net in traced:
                result = traced[net]
                break
            path.append(net)
            if net in clock_nets:
                result = ("free", clock_nets[net], None)
                break
            if net not in netlist.drivers:
                result = ("undriven", net, None)
                break
            driver, _ = netlist.drivers[net]
            master, pins = netlist.insts[driver]
            if GATE.match(master):
                source = trace(pins["CLK"])
                result = ("gated", source[1], driver)
                break
            if REPEATER.match(master) and "A" in pins:
                net = pins["A"]
                continue
            result = ("other", master, driver)
            break
        for step_net in path:
            traced[step_net] = result
        return result

    # Classify every flop
    step("Tracing the clock pin of every flop")
    counts = {}
    spares = 0
    odd = []
    gates = set()
    for name, (master, pins) in netlist.insts.items():
        if not FLOP.match(master):
            continue
        if name.startswith("spare_"):
            spares += 1
            continue
        if "CLK" not in pins:
            raise CheckError(f"flop {name} has no clock connection")
        kind, source, gate = trace(pins["CLK"])
        if kind in ("undriven", "other"):
            odd.append(f"{name} ({kind}: {source})")
            source = kind
        counts[(kind, source)] = counts.get((kind, source), 0) + 1
        if gate:
            gates.add(gate)
    flops = sum(counts.values())
    if flops == 0:
        raise CheckError("no flops found")
    step(f"Counted {flops} flops, leaving out {spares} spare flops")
    for (kind, source), count in sorted(counts.items()):
        print(f"  {kind:8s} {source:10s} {count:7d}")
    for text in odd[:10]:
        print(f"  not traced to a gate or a port: {text}")

    # Note gates that are always open
    always_open = 0
    for gate in gates:
        enable = netlist.insts[gate][1].get("ENA", "")
        driver = netlist.drivers.get(enable)
        if enable in ("1'b1", "1'h1") or (driver and TIE_HIGH.match(netlist.insts[driver[0]][0])):
            always_open += 1
    print(f"  {len(gates)} clock gates drive flops, {always_open} of them with the enable tied high")

    # Compare with the limit
    gated = sum(count for (kind, _), count in counts.items() if kind == "gated")
    share = 100 * gated / flops
    print(f"FIGURE gated_flop_pct {share:.2f}")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE flops {flops}")
    if share < LIMIT_PCT:
        print(f"FAIL: {share:.2f}% of flops are behind clock gates, limit at least {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS: {share:.2f}% of flops are behind clock gates, limit at least {LIMIT_PCT:.0f}%")
    return 0


run(main)
