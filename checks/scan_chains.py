# Scan chain lengths from the netlist
import re
import sys

from netlist import CheckError, Netlist, run, step

SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
# Follow repeater trees this many levels deep, since repair builds deep ones on a
# flop output that feeds both logic and the next scan input
SEARCH_DEPTH = 32


def main():
    if len(sys.argv) != 4:
        raise CheckError("usage: scan_chains.py NETLIST TOP HEADER")
    path, top, header = sys.argv[1:]

    # Read the netlist
    step(f"Reading {path}")
    netlist = Netlist(path, top)
    chains = sorted(int(m.group(1)) for port in netlist.ports if (m := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    if not chains:
        raise CheckError("the netlist has no scan_in port")
    for chain in chains:
        if netlist.ports.get(f"scan_out[{chain}]") != "output":
            raise CheckError(f"chain {chain} has no scan_out port")

    # Tell whether a net is high in shift mode, as scan_en behind buffers and inverter pairs
    enable_net = netlist.port_net("scan_en")

    def from_scan_enable(net):
        inverted = False
        for _ in range(64):
            if net == enable_net:
                return not inverted
            driver = netlist.drivers.get(net)
            if driver is None:
                return False
            master, pins = netlist.insts[driver[0]]
            if not (REPEATER.match(master) or INVERTER.match(master)) or "A" not in pins:
                return False
            inverted ^= bool(INVERTER.match(master))
            net = pins["A"]
        return False

    # Find the net behind a cell that passes a scan path, with its inversion
    # An AND gate with scan_en on its other input passes the path in shift mode, as at a gated scan output.
    def passes(master, pins, pin):
        if pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
            return pins.get("Y"), bool(INVERTER.match(master))
        if AND_GATE.match(master) and pin in ("A", "B"):
            other = pins.get("B" if pin == "A" else "A")
            if other and from_scan_enable(other):
                return pins.get("Y"), False
        return None, False

    netlist.passes = passes

    # Find the next scan input behind a net, across the cells that pass a scan path
    def successors(net, chained, end_net):
        found = []
        reached_end = False
        frontier = [(net, 0)]
        seen = set()
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current == end_net:
                    reached_end = True
                for name, pin in netlist.loads.get(current, []):
                    master, pins = netlist.insts[name]
                    if pin == "SI" and SCAN_FLOP.match(master) and name not in chained:
                        found.append((name, inversions))
                    else:
                        output, inverting = passes(master, pins, pin)
                        if output:
                            following.append((output, inversions + inverting))
            if found or not following:
                break
            frontier = following
        return found, reached_end

    # Trace every chain from its scan input
    step(f"Tracing {len(chains)} chains from scan_in to scan_out")
    chained = set()
    lengths = []
    inverts = []
    for chain in chains:
        end_net = netlist.port_net(f"scan_out[{chain}]")
        net = netlist.port_net(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        while True:
            found, reached_end = successors(net, chained, end_net)
            if len(found) > 1:
                raise CheckError(f"chain {chain} forks after {flops[-1] if flops else 'scan_in'} into "
                                 f"{', '.join(name for name, _ in found[:3])}")
            if not found:
                if not reached_end:
                    raise CheckError(f"chain {chain} stops after {flops[-1] if flops else 'scan_in'} "
                                     f"({len(flops)} flops) without reaching scan_out[{chain}]")
                _, tail = successors_to_end(netlist, net, end_net)
                inversions += tail
                break
            name, extra = found[0]
            chained.add(name)
            flops.append(name)
            inversions += extra + 1
            net = netlist.insts[name][1].get("QN")
            if net is None:
                raise CheckError(f"scan flop {name} has no QN connection")
        if not flops:
            raise CheckError(f"chain {chain} holds no flop")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"  chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    scan_flops = sum(1 for name, (master, _) in netlist.insts.items()
                     if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    print(f"  {len(chained)} of {scan_flops} scan flops outside the spare clusters are on a chain")

    # Write the chain table for the testbench
    with open(header, "w") as table:
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        table.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        table.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        table.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(f"1'b{v}" for v in inverts) + "};\n")
    print(f"Wrote {header}")
    print(f"FIGURE scan_chain_max_length {max(lengths)}")
    print(f"FIGURE scan_chained_flops {len(chained)}")
    return 0


def successors_to_end(netlist, net, end_net):
    # Count the inverters between the last flop and the scan output
    frontier = [(net, 0)]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inversions in frontier:
            if current == end_net:
                return True, inversions
            if current in seen:
                continue
            seen.add(current)
            for name, pin in netlist.loads.get(current, []):
                master, pins = netlist.insts[name]
                output, inverting = netlist.passes(master, pins, pin)
                if output:
                    following.append((output, inversions + inverting))
        frontier = following
    raise CheckError(f"lost the path to {end_net}")


run(main)
