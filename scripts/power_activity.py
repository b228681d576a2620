#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

WINDOWS = ("load", "idle")


def fail(reason):
    print(f"CHECK idle_power FAIL - {reason}")
    return 1


def window_saif(path, start_ns, end_ns):
    """Verilator counts a window's toggles and high time from the start of the dump, but its
    duration and low time from time 0. The duration is set to the window and the low time to
    the rest of it, so that OpenSTA divides by the window's length."""
    with open(path) as handle:
        text = handle.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    if not scale:
        raise gate_sim.SimError(f"no TIMESCALE in {path}")
    unit = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    duration = round((end_ns - start_ns) / unit)
    if not re.search(r"\(DURATION\s+\d+\)", text):
        raise gate_sim.SimError(f"no DURATION in {path}")
    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text, count=1)

    def fix(match):
        high = min(int(match.group(2)), duration)
        return f"(T0 {max(duration - high, 0)}) (T1 {high})"

    text, count = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\)", fix, text)
    if count == 0:
        raise gate_sim.SimError(f"no net entries in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    return count


def main():
    parser = argparse.ArgumentParser(description="Activity of the final netlists in the bench's load and idle windows.")
    parser.add_argument("--top", default="dre_top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", action="append", default=[], help="bench files, dre_tb first")
    parser.add_argument("--run", default="+test=workload", help="the bench's plusargs for the workload")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="behavioural model of a macro, by default those under models/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    bench = args.bench or ["tb/dre_tb.sv"]
    wrapper = "tb/dre_power_tb.sv"

    try:
        for path in args.netlist + bench + [wrapper]:
            if not os.path.exists(path):
                raise gate_sim.SimError(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)

        # BUILD
        design = netlist.Design(netlist.read(args.netlist), args.top)
        cells = {}
        for path, cell, pins in design.leaves:
            cells.setdefault(cell, set()).update(pins)
        macro_models = args.macro_model or sorted(glob.glob("models/fakeregfile_*.sv"))
        if not macro_models:
            raise gate_sim.SimError("no macro model under models/")
        models = gate_sim.cell_models(set(cells), cells, os.path.join(args.work, "models"),
                                      macro_models=macro_models)
        binary = gate_sim.verilator_build("dre_power_tb", models + args.netlist + bench + [wrapper],
                                          args.work, trace="--trace-saif", timeout=args.timeout)

        # WINDOWS FROM A PLAIN RUN
        plusargs = args.run.split()
        log = os.path.join(args.work, "workload.log")
        status = gate_sim.run([binary] + plusargs, log, args.timeout)
        with open(log) as handle:
            lines = handle.read().splitlines()
        if status != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            raise gate_sim.SimError(f"the workload does not pass on the final netlists (exit {status}, log {log})")
        figures = {}
        for line in lines:
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
        windows = {}
        for window in WINDOWS:
            start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
            if start is None or end is None or end <= start:
                raise gate_sim.SimError(f"no {window} window in {log} ({window}_start_ns, {window}_end_ns)")
            windows[window] = (start, end)

        # ONE DUMP FOR EACH WINDOW
        for window, (start, end) in windows.items():
            saif = os.path.abspath(os.path.join(args.work, f"{window}.saif"))
            log = os.path.join(args.work, f"{window}.log")
            status = gate_sim.run([binary] + plusargs + [f"+window_start_ns={start}", f"+window_end_ns={end}",
                                                         f"+window_file={saif}"], log, args.timeout)
            with open(log) as handle:
                done = any(line.startswith("POWER WINDOW DONE") for line in handle)
            if status != 0 or not done or not os.path.exists(saif):
                raise gate_sim.SimError(f"no activity dump for the {window} window (exit {status}, log {log})")
            nets = window_saif(saif, start, end)
            print(f"{window}: {start:.3f} to {end:.3f} ns, {nets} nets in {saif}")
        with open(os.path.join(args.work, "windows.txt"), "w") as handle:
            for window, (start, end) in windows.items():
                handle.write(f"{window} {start} {end}\n")
    except (netlist.NetlistError, gate_sim.SimError, OSError) as error:
        return fail(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
