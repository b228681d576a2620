#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Utilization counts cells, taps and macros over the core, as sign-off does. The tolerance
# covers the repair buffers that placement adds to the synthesized netlist.
TARGETS = {
    "dre_lane": {
        "utilization": 0.50,
        "macros": {"fakeregfile_64x64": 16},
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "sides": [(r".*", "south")],
        "chains": 2,
    },
    "dre_record": {
        "utilization": 0.54,
        "macros": {"fakeregfile_64x64": 8, "fakeregfile_128x64": 4},
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "sides": [
            (r"mac_.*", "east"),
            (r"replay_time.*", "south"),
            (r".*", "west"),
        ],
        "chains": 2,
    },
    "dre_top": {
        "utilization": None,
        "macros": {"dre_lane": 4, "dre_record": 1},
        "top_layer": "M7",
        "supply_pin_layer": None,
        "sides": [
            (r"dma_.*", "west"),
            (r"core_clk|core_rst_n", "west"),
            (r"scan_.*", "west"),
            (r"mac_.*", "east"),
            (r"replay_time.*|reg_.*", "south"),
        ],
        "chains": 2,
    },
}
UTILIZATION_TOLERANCE = 0.03
EDGE_TOLERANCE_UM = 0.5
MIN_PIN_CHANNEL_UM = 4.0

failures = []


def result(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def flow_settings(level, names, optional=()):
    """The values that the flow's config.mk gives these variables."""
    config = os.path.join(ROOT, "flow", level, "config.mk")
    rules = "print-%:\n\t@echo '$*=$($*)'\n"
    command = ["make", "-s", "--no-print-directory", "-f", config, "-f", "-"]
    command += [f"print-{name}" for name in list(names) + list(optional)]
    output = subprocess.run(command, input=rules, text=True, capture_output=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        key, _, value = line.partition("=")
        settings[key] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise RuntimeError(f"{config} sets no {', '.join(missing)}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_edge(block, inst):
    """The edge of a placed macro on which its signal pins lie."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    bbox = inst.getBBox()
    if not xs:
        return None
    distances = {
        "west": abs(sum(xs) / len(xs) - bbox.xMin()),
        "east": abs(bbox.xMax() - sum(xs) / len(xs)),
        "south": abs(sum(ys) / len(ys) - bbox.yMin()),
        "north": abs(bbox.yMax() - sum(ys) / len(ys)),
    }
    return min(distances, key=distances.get)


# FAULTS
def apply_fault(block, name):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if name == "macro_orientation":
        inst = sorted(macros, key=lambda i: i.getName())[0]
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY" if inst.getOrient() == "R0" else "R0")
    elif name == "pin_side":
        bterm = next(b for b in sorted(block.getBTerms(), key=lambda b: b.getName())
                     if b.getSigType() not in ("POWER", "GROUND"))
        die = block.getDieArea()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                height = box.yMax() - box.yMin()
                odb.dbBox.create(bpin, box.getTechLayer(), die.xMax() // 2, die.yMax() - height,
                                 die.xMax() // 2 + box.xMax() - box.xMin(), die.yMax())
                odb.dbBox.destroy(box)
    elif name == "chain_break":
        for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
            si = inst.findITerm("SI")
            if si is not None and si.getNet() is not None:
                si.disconnect()
                break
    elif name == "utilization":
        core = block.getCoreArea()
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + (core.yMax() - core.yMin()) // 2))
    else:
        raise RuntimeError(f"unknown fault {name}")


# CHECKS
def check_outline(block, settings):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    want_die = tuple(float(v) for v in settings["DIE_AREA"].split())
    want_core = tuple(float(v) for v in settings["CORE_AREA"].split())
    same = all(abs(a - b) < 0.001 for a, b in zip(die + core, want_die + want_core))
    result("outline", same, f"die {die}, core {core}; flow sets die {want_die}, core {want_core}")
    # A mirrored copy keeps its pins and macro pins on the top's tracks only if the height is a
    # whole number of M4 tracks and of rows.
    height = die[3] - die[1]
    grid = 2.16
    result("outline_grid", abs(height / grid - round(height / grid)) < 1e-6,
           f"die height {height:.3f} um against the {grid} um grid of rows and M4 tracks")


def check_utilization(block, target):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    if target is None:
        result("utilization", True, f"{utilization:.3f} (no target at this level)")
        return
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    result("utilization", ok, f"{utilization:.3f} against {target:.2f} +/- {UTILIZATION_TOLERANCE:.2f}")


def check_macros(block, targets, halo):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    result("macro_count", counts == targets["macros"], f"{counts}, expected {targets['macros']}")

    core = block.getCoreArea()
    center = (core.xMin() + core.xMax()) / 2
    for inst in macros:
        name = inst.getName()
        bbox = inst.getBBox()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        inside = (bbox.xMin() >= core.xMin() and bbox.yMin() >= core.yMin()
                  and bbox.xMax() <= core.xMax() and bbox.yMax() <= core.yMax())
        result(f"macro_fixed/{name}", placed and inside,
               f"{inst.getPlacementStatus()} {inst.getOrient()} at {box_microns(block, bbox)}")
        if targets["utilization"] is None:
            if inst.getMaster().getName() == "dre_lane":
                middle = (core.yMin() + core.yMax()) / 2
                edge = pin_edge(block, inst)
                facing = (edge == "south" and bbox.yMin() >= middle) or (edge == "north" and bbox.yMax() <= middle)
                result(f"lane_pins_to_corridor/{name}", facing, f"pins on the {edge} edge, {inst.getOrient()}")
            continue
        edge = pin_edge(block, inst)
        facing = (edge == "east" and bbox.xMax() <= center) or (edge == "west" and bbox.xMin() >= center)
        result(f"macro_pins_inward/{name}", facing, f"pins on the {edge} edge, {inst.getOrient()}")
        halo_box = inst.getHalo()
        have = [microns(block, v) for v in (halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax())] if halo_box else []
        result(f"macro_halo/{name}", bool(have) and min(have) >= min(halo) - 1e-6,
               f"halo {have}, flow sets {halo}")

    # Keep-outs: nothing else overlaps a macro, and each pin edge keeps a channel free of macros.
    for inst in macros:
        bbox = inst.getBBox()
        edge = pin_edge(block, inst)
        for other in macros:
            if other is inst:
                continue
            obox = other.getBBox()
            overlap = (bbox.xMin() < obox.xMax() and obox.xMin() < bbox.xMax()
                       and bbox.yMin() < obox.yMax() and obox.yMin() < bbox.yMax())
            if overlap:
                result(f"macro_overlap/{inst.getName()}", False, f"overlaps {other.getName()}")
            same_rows = bbox.yMin() < obox.yMax() and obox.yMin() < bbox.yMax()
            if targets["utilization"] is not None and same_rows:
                if edge == "east" and obox.xMin() >= bbox.xMax():
                    gap = microns(block, obox.xMin() - bbox.xMax())
                elif edge == "west" and obox.xMax() <= bbox.xMin():
                    gap = microns(block, bbox.xMin() - obox.xMax())
                else:
                    continue
                if gap < MIN_PIN_CHANNEL_UM:
                    result(f"pin_channel/{inst.getName()}", False,
                           f"{gap:.2f} um to {other.getName()} on the pin side, least {MIN_PIN_CHANNEL_UM}")
    halo_dbu = [int(h * block.getDbUnitsPerMicron()) for h in halo]
    intruders = 0
    for cell in block.getInsts():
        if cell.getMaster().isBlock() or not cell.isPlaced():
            continue
        cbox = cell.getBBox()
        for inst in macros:
            bbox = inst.getBBox()
            if (cbox.xMin() < bbox.xMax() + halo_dbu[0] and bbox.xMin() - halo_dbu[0] < cbox.xMax()
                    and cbox.yMin() < bbox.yMax() + halo_dbu[1] and bbox.yMin() - halo_dbu[1] < cbox.yMax()):
                intruders += 1
                break
    result("keep_out", intruders == 0, f"{intruders} standard cells inside a macro halo")


def check_pins(block, targets, top_layer):
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    layer_order = {f"M{n}": n for n in range(1, 10)}
    wrong = []
    unplaced = []
    too_high = []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        if not boxes:
            unplaced.append(name)
            continue
        side = next(s for pattern, s in targets["sides"] if re.fullmatch(pattern, name))
        for box in boxes:
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            on = {
                "south": y - die.yMin() <= tolerance,
                "north": die.yMax() - y <= tolerance,
                "west": x - die.xMin() <= tolerance,
                "east": die.xMax() - x <= tolerance,
            }[side]
            if not on:
                wrong.append(f"{name} not on the {side} edge")
            if layer_order.get(box.getTechLayer().getName(), 99) > layer_order[top_layer]:
                too_high.append(f"{name} on {box.getTechLayer().getName()}")
    result("pins_placed", not unplaced, f"{len(unplaced)} ports without a pin {unplaced[:5]}")
    result("pin_sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:5]}")
    result("pin_layers", not too_high, f"{len(too_high)} pins above {top_layer} {too_high[:5]}")
    if targets["supply_pin_layer"]:
        result("supply_pins", supply_layers == {targets["supply_pin_layer"]},
               f"supply pins on {sorted(supply_layers)}, expected {targets['supply_pin_layer']}")


def check_layers(settings, targets):
    result("routing_layers", settings["MAX_ROUTING_LAYER"] == targets["top_layer"] and settings["MIN_ROUTING_LAYER"] == "M2",
           f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, specified M2 to {targets['top_layer']}")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def scan_loads(net, seen=None):
    """SI pins and output ports reached from a net, through repair buffers."""
    seen = seen or set()
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            reached.append(iterm)
        elif is_buffer(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = next(i for i in inst.getITerms() if i.isOutputSignal())
            if out.getNet() is not None:
                reached += scan_loads(out.getNet(), seen)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            reached.append(bterm)
    return reached


def check_scan(block, settings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    unswapped = [i.getName() for i in plain if not any(re.fullmatch(p.replace("*", ".*"), i.getName()) for p in excluded)]
    result("scan_flops", not unswapped and flops, f"{len(flops)} scan flops, {len(unswapped)} plain flops outside the synchronizers")

    scan_enable = block.findBTerm("scan_en").getNet()
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    reached = set()
    stack = [scan_enable]
    while stack:
        net = stack.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst) and inst.getName() not in reached:
                reached.add(inst.getName())
                stack.append(next(i for i in inst.getITerms() if i.isOutputSignal()).getNet())
            elif iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
    loose_gates = [g.getName() for g in gates if g.getName() not in reached]
    loose_flops = [f.getName() for f in flops if f.getName() not in reached]
    result("scan_enable", not loose_gates and not loose_flops,
           f"{len(loose_gates)} clock gates and {len(loose_flops)} scan flops not on scan_en")

    chains = settings["SCAN_CHAINS"].split()
    if len(chains) != TARGETS[settings["level"]]["chains"]:
        result("chain_count", False, f"flow stitches {len(chains)} chains")
    visited = {}
    for chain in chains:
        index, clock = chain.split(":")
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        order = []
        ok = True
        while True:
            loads = scan_loads(net) if net is not None else []
            if len(loads) != 1:
                ok = False
                result(f"chain/{index}", False, f"broken after {len(order)} flops: {len(loads)} scan loads")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    ok = False
                    result(f"chain/{index}", False, f"ends at {load.getName()}")
                break
            flop = load.getInst()
            if flop.getName() in visited:
                ok = False
                result(f"chain/{index}", False, f"{flop.getName()} also on chain {visited[flop.getName()]}")
                break
            visited[flop.getName()] = index
            order.append(flop)
            net = flop.findITerm("QN").getNet()
        if ok:
            result(f"chain/{index}", bool(order), f"{len(order)} flops from scan_in[{index}] to scan_out[{index}]")
    missing = [f.getName() for f in flops if f.getName() not in visited]
    result("chain_cover", not missing, f"{len(missing)} scan flops on no chain {missing[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--fault")
    arguments = parser.parse_args(sys.argv[1:])

    targets = TARGETS[arguments.level]
    settings = flow_settings(arguments.level, ["DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER",
                                               "MAX_ROUTING_LAYER", "SCAN_CHAINS"], ["SCAN_EXCLUDE"])
    settings["level"] = arguments.level
    if not os.path.exists(arguments.odb):
        raise RuntimeError(f"no database {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    if arguments.fault:
        apply_fault(block, arguments.fault)

    check_outline(block, settings)
    check_utilization(block, targets["utilization"])
    check_macros(block, targets, [float(v) for v in settings["MACRO_PLACE_HALO"].split()])
    check_pins(block, targets, targets["top_layer"])
    check_layers(settings, targets)
    check_scan(block, settings)

    print(f"check_floorplan {arguments.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that can't run fails
        print(f"check_floorplan: FAIL, could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
