#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
CLOCKS = ("core_clk", "reg_clk")
# The first two stages of each synchronizer stay plain flops, so that no chain ends on them.
SYNCHRONIZER = re.compile(r"sync\.stage\[[01]\]")


class ChainError(Exception):
    pass


def result(name, passed, value, reason=""):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {value}{' ' + reason if reason else ''}")
    return 0 if passed else 1


def trace_chains(design):
    """Each chain from scan_in[i] to scan_out[i], through scan flops, buffers and inverters."""
    loads = {}
    for index, (path, cell, pins) in enumerate(design.leaves):
        if SCAN_FLOP.match(cell) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", index))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("buffer", index))
    outputs = {}
    for bit, net in design.ports.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
        if match:
            outputs.setdefault(net, []).append(int(match.group(1)))

    def next_steps(net, inverted):
        found = []
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for chain in outputs.get(net, []):
                found.append(("port", chain, inverted))
            for kind, index in loads.get(net, []):
                path, cell, pins = design.leaves[index]
                if kind == "flop":
                    found.append(("flop", index, inverted))
                elif "Y" in pins:
                    pending.append((pins["Y"], inverted ^ bool(INVERTER.match(cell))))
        return found

    inputs = sorted(int(m.group(1)) for bit in design.ports
                    for m in [re.fullmatch(r"scan_in\[(\d+)\]", bit)] if m)
    if not inputs:
        raise ChainError("the netlist has no scan_in port")
    chains = []
    on_chain = set()
    for chain in inputs:
        net = design.ports[f"scan_in[{chain}]"]
        inverted = False
        flops = []
        last = f"scan_in[{chain}]"
        while True:
            steps = next_steps(net, inverted)
            if not steps:
                raise ChainError(f"chain {chain} is broken after {last} ({len(flops)} flops)")
            if len(steps) > 1:
                where = ", ".join(design.leaves[s[1]][0] if s[0] == "flop" else f"scan_out[{s[1]}]"
                                  for s in steps[:4])
                raise ChainError(f"chain {chain} forks after {last} into {where}")
            kind, target, inverted = steps[0]
            if kind == "port":
                if target != chain:
                    raise ChainError(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chain:
                raise ChainError(f"chain {chain} meets {design.leaves[target][0]} a second time")
            on_chain.add(target)
            path, cell, pins = design.leaves[target]
            flops.append(path)
            last = path
            if "QN" in pins:
                net, inverted = pins["QN"], not inverted
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise ChainError(f"chain {chain}: {path} ({cell}) drives nothing from Q or QN")
        chains.append((chain, flops, inverted))
    scan_flops = [path for index, (path, cell, pins) in enumerate(design.leaves)
                  if SCAN_FLOP.match(cell) and index not in on_chain]
    return chains, scan_flops


def clock_sources(design):
    """The port that clocks each flop, traced back through buffers, inverters and clock gates."""
    drivers = {}
    for path, cell, pins in design.leaves:
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
        elif GATE.match(cell) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = pins["CLK"]
    ports = {}
    for bit, net in design.ports.items():
        ports.setdefault(net, bit)
    sources = {}
    for path, cell, pins in design.leaves:
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        steps = 0
        while net is not None and net not in ports and net in drivers and steps < 256:
            net = drivers[net]
            steps += 1
        sources[path] = ports.get(net, "no port")
    return sources


def check_flops(design, chains):
    """Every flop is a scan flop except the synchronizers' first two stages, and every chain
    stays on one clock."""
    plain = [path for path, cell, pins in design.leaves
             if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    stray = [path for path in plain if not SYNCHRONIZER.search(path)]
    if stray:
        raise ChainError(f"{len(stray)} flops are not scan flops, first {stray[0]}")
    sources = clock_sources(design)
    domains = []
    for chain, flops, inverted in chains:
        clocks = {}
        for path in flops:
            clocks.setdefault(sources[path], []).append(path)
        if len(clocks) != 1 or set(clocks) - set(CLOCKS):
            where = ", ".join(f"{len(paths)} on {clock} (first {paths[0]})" for clock, paths in clocks.items())
            raise ChainError(f"chain {chain} is not on one clock port: {where}")
        domains.append(next(iter(clocks)))
    return len(plain), domains


def write_bench_includes(design, chains, work):
    count = max(chain for chain, _, _ in chains) + 1
    if [chain for chain, _, _ in chains] != list(range(count)):
        raise ChainError("scan_in bits are not numbered 0 to N-1")
    lengths = [len(flops) for _, flops, _ in chains]
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CYCLES = {max(lengths) + 64};\n")
        handle.write(f"localparam int LENGTH [{count}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTED [{count}] = "
                     f"'{{{', '.join(str(int(inverted)) for _, _, inverted in chains)}}};\n")

    top = design.top
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in CLOCKS:
            value = port
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif direction != "input":
            value = ""
        elif port.endswith("_rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    if not any(port in CLOCKS for port in top.ports):
        raise ChainError(f"{top.name} has none of the clock ports {', '.join(CLOCKS)}")
    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", help="top module, by default the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist; the top's comes with those of its partitions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tb/dre_scan_shift_tb.sv")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    name = f"scan_shift_{args.level}"
    top = args.top or args.level

    try:
        for path in args.netlist + [args.bench]:
            if not os.path.exists(path):
                raise gate_sim.SimError(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)

        # CHAINS FROM THE NETLIST
        design = netlist.Design(netlist.read(args.netlist), top)
        design.resolve()
        chains, loose = trace_chains(design)
        for chain, flops, inverted in chains:
            print(f"chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'not inverted'}, "
                  f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
            if not flops:
                raise ChainError(f"chain {chain} holds no flop")
        if loose:
            return result(name, False, len(loose), f"scan flops on no chain, first {loose[0]}")
        plain, domains = check_flops(design, chains)
        print(f"clocks of the chains: {', '.join(f'{chain} {clock}' for (chain, _, _), clock in zip(chains, domains))}; "
              f"{plain} synchronizer flops left out of the chains")
        write_bench_includes(design, chains, args.work)

        # SIMULATION
        cells = {}
        for path, cell, pins in design.leaves:
            cells.setdefault(cell, set()).update(pins)
        models = gate_sim.cell_models(set(cells), cells, os.path.join(args.work, "models"))
        binary = gate_sim.verilator_build("dre_scan_shift_tb", models + args.netlist + [args.bench],
                                          args.work, includes=[args.work], timeout=args.timeout)
        log = os.path.join(args.work, "run.log")
        status = gate_sim.run([binary], log, args.timeout)
        with open(log) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith("SCAN CHAIN"):
                print(line)
        results = [line for line in lines if line.startswith("SCAN RESULT")]
        if len(results) != 1:
            raise gate_sim.SimError(f"{len(results)} result lines in {log} (exit {status})")
        if status != 0:
            raise gate_sim.SimError(f"simulation exit {status} (log {log})")
        words = results[0].split()
        longest = max(len(flops) for _, flops, _ in chains)
        if words[2] == "PASS":
            return result(name, True, len(chains), f"chains, longest {longest} flops, every bit out after the chain length")
        if words[2] == "FAIL":
            return result(name, False, words[3], f"of {len(chains)} chains lose the pattern, see {log}")
        raise gate_sim.SimError(f"unparsed result line: {results[0]}")
    except (netlist.NetlistError, ChainError, gate_sim.SimError, OSError) as error:
        return result(name, False, "-", str(error))


if __name__ == "__main__":
    sys.exit(main())
