import argparse
import os
import re
import sys

import odb

# Utilization is counted as the floorplan counts it: placed cells, taps and macros over the core
# area, fill and decap left out. The placed database is held to the target within the
# floorplan's tolerance. The final figure, with the clock tree and hold buffers, is reported.
UTILIZATION_TARGET = {"dre_lane": 50.0, "dre_record": 54.0}
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 12.0
ASPECT_RANGE = (1.5, 1.7)
SLVT_LIMIT = 32.0
GATED_LIMIT = 90.0

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV)")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class CheckError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"no design in {path}")
    return chip.getBlock()


def is_fill(master):
    return master.isFiller() or master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def utilization(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2
    cells = 0.0
    hard = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron ** 2
        if master.isBlock():
            hard += area
        elif not is_fill(master):
            cells += area
    if core_area <= 0:
        raise CheckError("no core area")
    return 100.0 * (cells + hard) / core_area, cells, core_area, hard


def slvt_share(block):
    total = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or master.getType() in PHYSICAL:
            continue
        total += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    if total == 0:
        raise CheckError("no standard cell counted")
    return 100.0 * slvt / total, slvt, total


def gated_flops(block):
    """Each flop's clock traced back through buffers, inverters and clock gates to where it
    starts (a port, a macro or another cell), with the number of gates on the way."""
    verdict = {}

    def trace(net):
        path = []
        end = None
        while end is None:
            if net is None:
                end = ("open", 0)
                break
            name = net.getName()
            if name in verdict:
                end = verdict[name]
                break
            if len(path) > 256:
                raise CheckError(f"clock trace does not end at {name}")
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) > 1:
                raise CheckError(f"clock net {name} has {len(drivers)} drivers")
            if not drivers:
                end = ("port" if net.getBTerms() else "open", 0)
                break
            cell = drivers[0].getInst()
            master = cell.getMaster().getName()
            if GATE.match(master):
                path.append((name, 1))
                source = cell.findITerm("CLK")
            elif PASSING.match(master):
                path.append((name, 0))
                source = cell.findITerm("A")
            else:
                end = ("block" if cell.getMaster().isBlock() else "other " + master, 0)
                break
            net = source.getNet() if source is not None else None
        start, gates = end
        for name, gate in reversed(path):
            gates += gate
            verdict[name] = (start, gates)
        return start, gates

    flops = 0
    depth = {}
    others = {}
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        start, gates = trace(clock.getNet() if clock is not None else None)
        depth[gates] = depth.get(gates, 0) + 1
        if start != "port":
            others[start] = others.get(start, 0) + 1
    gated = flops - depth.get(0, 0)
    return flops, gated, depth, others


def channels(block, partitions):
    micron = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() in partitions:
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(boxes) < 2:
        raise CheckError(f"{len(boxes)} partition instances placed at the top")
    flops = []
    for inst in block.getInsts():
        if FLOP.match(inst.getMaster().getName()):
            box = inst.getBBox()
            flops.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))

    found = []
    for a in boxes:
        for b in boxes:
            if a is b:
                continue
            for axis in (0, 1):
                low, high = 1 + axis, 3 + axis             # this axis
                other_low, other_high = 2 - axis, 4 - axis  # the facing axis
                if b[low] < a[high]:
                    continue
                start = max(a[other_low], b[other_low])
                end = min(a[other_high], b[other_high])
                if end <= start:
                    continue
                region = [a[high], start, b[low], end] if axis == 0 else [start, a[high], end, b[low]]
                blocked = any(c is not a and c is not b and c[1] < region[2] and c[3] > region[0]
                              and c[2] < region[3] and c[4] > region[1] for c in boxes)
                if blocked:
                    continue
                logic = sum(1 for x, y in flops if region[0] <= x <= region[2] and region[1] <= y <= region[3])
                found.append((a[0], b[0], (b[low] - a[high]) / micron, logic))
    return found


def main():
    parser = argparse.ArgumentParser(description="Area, outline, threshold and clock gate figures of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True, help="final database of the level")
    parser.add_argument("--placed", help="placed database, for utilization; by default the final one")
    parser.add_argument("--partition", action="append", default=[],
                        help="LEVEL=ODB of each partition, at the top")
    args = parser.parse_args()
    name = f"area_{args.level}"
    failures = []
    figures = []

    try:
        block = load(args.odb)
        partitions = dict(item.split("=", 1) for item in args.partition)

        # UTILIZATION
        percent, cells, core, hard = utilization(block)
        print(f"utilization (final): {percent:.1f}%, {cells:.1f} um2 of cells and {hard:.1f} um2 of macros in {core:.1f} um2 of core")
        if args.placed:
            placed = load(args.placed)
            percent, cells, core, hard = utilization(placed)
            print(f"utilization (placed): {percent:.1f}%, {cells:.1f} um2 of cells and {hard:.1f} um2 of macros in {core:.1f} um2 of core")
        figures.append(f"utilization {percent:.1f}% {'placed' if args.placed else 'final'}")
        target = UTILIZATION_TARGET.get(args.level)
        if target is not None and not args.placed:
            failures.append("utilization is judged on the placed database, and none was given")
        elif target is not None and abs(percent - target) > UTILIZATION_TOLERANCE:
            failures.append(f"utilization {percent:.1f}% off the {target}% target by more than {UTILIZATION_TOLERANCE} points")

        # THRESHOLD FLAVOURS
        share, slvt, total = slvt_share(block)
        print(f"SLVT: {slvt} of {total} cells, {share:.1f}%")
        figures.append(f"SLVT {share:.1f}%")
        if share > SLVT_LIMIT:
            failures.append(f"SLVT {share:.1f}% over {SLVT_LIMIT}%")

        # CLOCK GATES
        flops, gated, depth, others = gated_flops(block)
        if others:
            failures.append(f"clock of {sum(others.values())} flops starts at no port ({others})")
        layers = ", ".join(f"{count} behind {gates}" for gates, count in sorted(depth.items()))
        print(f"flops by clock gates on the way from the port: {layers}")
        total_flops, total_gated = flops, gated
        for level, path in partitions.items():
            part = load(path)
            copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == level)
            if copies == 0:
                raise CheckError(f"the top holds no instance of {level}")
            part_flops, part_gated, part_depth, part_others = gated_flops(part)
            if part_others:
                failures.append(f"clock of {sum(part_others.values())} flops of {level} starts at no port ({part_others})")
            layers = ", ".join(f"{count} behind {gates}" for gates, count in sorted(part_depth.items()))
            print(f"{level}, {copies} copies: {part_gated} of {part_flops} flops behind a clock gate ({layers})")
            total_flops += copies * part_flops
            total_gated += copies * part_gated
        if total_flops == 0:
            raise CheckError("no flop found")
        gated_share = 100.0 * total_gated / total_flops
        scope = "over all levels" if partitions else "of this level"
        print(f"flops behind a clock gate {scope}: {total_gated} of {total_flops}, {gated_share:.1f}%")
        figures.append(f"gated flops {gated_share:.1f}% {scope}")
        if partitions and gated_share < GATED_LIMIT:
            failures.append(f"gated flops {gated_share:.1f}% under {GATED_LIMIT}%")

        # OUTLINE AND CHANNELS
        if partitions:
            die = block.getDieArea()
            ratio = die.dx() / die.dy()
            print(f"outline: {die.dx() / block.getDbUnitsPerMicron():.2f} by {die.dy() / block.getDbUnitsPerMicron():.2f} um, {ratio:.3f}:1")
            figures.append(f"aspect {ratio:.3f}")
            if not ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1]:
                failures.append(f"aspect ratio {ratio:.3f} outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
            widest = 0.0
            for first, second, width, logic in channels(block, set(partitions)):
                kind = f"corridor, {logic} flops" if logic else "plain channel"
                print(f"gap {first} to {second}: {width:.2f} um ({kind})")
                if not logic:
                    widest = max(widest, width)
                    if width > CHANNEL_LIMIT:
                        failures.append(f"channel {first} to {second} {width:.2f} um over {CHANNEL_LIMIT} um")
            figures.append(f"widest channel {widest:.2f} um")
    except CheckError as error:
        print(f"CHECK {name} FAIL - {error}")
        return 1

    if failures:
        print(f"CHECK {name} FAIL {len(failures)} {'; '.join(failures)}")
        return 1
    print(f"CHECK {name} PASS {', '.join(figures)}")
    return 0


sys.exit(main())
