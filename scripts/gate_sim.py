import glob
import os
import re
import shutil
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
# The kit ships two releases of some files, and the flow reads these.
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_LIBS = [os.path.join(KIT, "lib", "NLDM", name)
              for name in ("fakeregfile_64x64.lib", "fakeregfile_128x64.lib")]

# Yosys reads no function for the kit's clock gates, so they get this model. Its latch is
# open while the clock is low.
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  /*verilator tracing_off*/ logic enable_latched; /*verilator tracing_on*/
  always_latch
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class SimError(Exception):
    pass


def need(tool):
    if shutil.which(tool) is None:
        raise SimError(f"{tool} not found")


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise SimError(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode


def kit_libraries(cells):
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    libraries = []
    for flavour in sorted(flavours):
        for family, release in RELEASES.items():
            found = glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{release}.lib*"))
            if len(found) != 1:
                raise SimError(f"{len(found)} typical Liberty files for {family} {flavour}")
            libraries.append(found[0])
    return libraries


def cell_models(cells, instances, work, macro_libs=MACRO_LIBS, macro_models=(), timeout=600):
    """Verilog models for every cell that the netlist uses: Liberty functions for logic and
    flops, a latch model for clock gates, the given models of macros or else blackboxes, and
    empty modules for cells with no signal pins. instances maps each cell to the pins that
    the netlist connects."""
    need("yosys")
    for path in macro_models:
        if not os.path.exists(path):
            raise SimError(f"macro model missing: {path}")
    os.makedirs(work, exist_ok=True)
    libraries = kit_libraries(cells)
    for path in macro_libs:
        if not os.path.exists(path):
            raise SimError(f"macro Liberty missing: {path}")
    script = os.path.join(work, "models.ys")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {work}/cells.v\n")
        handle.write("design -reset\n")
        for path in macro_libs:
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"write_verilog -noattr -blackboxes {work}/macros.v\n")
    log = os.path.join(work, "models.log")
    if run(["yosys", "-q", "-s", script], log, timeout) != 0:
        raise SimError(f"yosys could not read the Liberty files (log {log})")

    # Only the cells' own pins are traced, so the activity files name pins and nothing else.
    with open(os.path.join(work, "cells.v")) as handle:
        text = handle.read()
    modules = []
    for module in re.split(r"(?m)^(?=module )", text):
        header = re.match(r"module\s+\S+\s*\(([^)]*)\)", module)
        if header:
            ports = {port.strip() for port in header.group(1).split(",")}
            module = re.sub(r"(?m)^(\s*)(wire|reg) (\S+);$",
                            lambda m: m.group(0) if m.group(3) in ports
                            else f"{m.group(1)}/*verilator tracing_off*/ {m.group(2)} {m.group(3)}; /*verilator tracing_on*/",
                            module)
        modules.append(module)
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write("".join(modules))

    # A macro with a model of its own loses its blackbox, so that each module is defined once.
    modelled = set()
    for path in macro_models:
        with open(path) as handle:
            modelled.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    with open(os.path.join(work, "macros.v")) as handle:
        blackboxes = re.split(r"(?m)^(?=module )", handle.read())
    kept = []
    for box in blackboxes:
        name = re.match(r"module\s+(\w+)", box)
        if name is None or name.group(1) not in modelled:
            kept.append(box)
    with open(os.path.join(work, "macros.v"), "w") as handle:
        handle.write("".join(kept))

    defined = set(modelled)
    for name in ("cells.v", "macros.v"):
        with open(os.path.join(work, name)) as handle:
            defined.update(re.findall(r"^module\s+(\S+)\s*\(", handle.read(), re.M))
    extra = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            extra.append(GATE_MODEL.format(name=cell))
        elif not instances.get(cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise SimError(f"no model for {cell}, which connects {sorted(instances[cell])}")
    with open(os.path.join(work, "extra.v"), "w") as handle:
        handle.write("\n".join(extra))
    return [os.path.join(work, name) for name in ("cells.v", "macros.v", "extra.v")] + list(macro_models)


def verilator_build(top, files, work, includes=(), defines=(), trace=None, timeout=3600, threads=2):
    need("verilator")
    need("make")
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "--Mdir", objects, "-o", top]
    command += [f"-I{path}" for path in includes]
    command += [f"+define+{name}" for name in defines]
    if trace:
        command += [trace, "--trace-underscore"]
    command += list(files)
    log = os.path.join(work, "build.log")
    if run(command, log, timeout) != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("%Error")]
        raise SimError(f"Verilator build failed: {errors[0] if errors else 'see ' + log}")
    return os.path.join(objects, top)
