#!/usr/bin/env python3
# Four-state simulation of qra_top in Icarus

import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/four_state_tb.sv"
BANK_MODEL = "sim/fakeregfile_128x64.sv"
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")

# Clock-gate cells of the RTL, each with the kit cell whose Verilog model it takes. The kit models its
# RVT cells only, so an SLVT gate takes the RVT model of its drive strength once their Liberty
# functions are found equal.
CLOCK_GATES = {
    "ICGx1_ASAP7_75t_R": "ICGx1_ASAP7_75t_R",
    "ICGx4_ASAP7_75t_SL": "ICGx4_ASAP7_75t_R",
}
COMPILE_SECONDS = 120
RUN_SECONDS = 60


def fail(message, output=""):
    lines = output.strip().splitlines()
    for line in lines[:30]:
        print(f"  {line}")
    if len(lines) > 30:
        print(f"  ... {len(lines) - 30} more lines")
    print(f"four_state: FAIL, {message}")
    sys.exit(1)


def run(command, seconds, what):
    # iverilog runs its compiler stages as children, so a time-out ends the whole group.
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} timed out after {seconds} s")
    return process.returncode, output


def rtl_files():
    design = os.path.join(ROOT, "designs/qra_top.json")
    if os.path.isfile(design):
        with open(design) as handle:
            return json.load(handle)["files"]
    files = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl/*.sv")))
    # The package must be compiled before the modules that import it.
    files.sort(key=lambda path: not path.endswith("qra_pkg.sv"))
    return files


# Clock gate models
def clock_gate_cells(files):
    cells = set()
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            cells.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s+\w+\s*\(", handle.read(), re.M))
    return cells


def liberty_function(cell):
    for path in sorted(glob.glob(os.path.join(KIT, "lib/NLDM/*_SEQ_*_TT_*.lib"))):
        with open(path) as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        table = re.search(r"statetable\s*\(([^)]*)\)\s*\{(.*?)\}", body, re.S)
        output = re.search(r"pin \(GCLK\)\s*\{[^}]*?state_function\s*:\s*\"([^\"]*)\"", body, re.S)
        if table and output:
            return " ".join(re.sub(r"[\\\s]+", " ", part).strip() for part in (*table.groups(), output.group(1)))
        fail(f"no statetable or GCLK function for {cell} in {path}")
    fail(f"no Liberty of {cell} under {KIT}/lib/NLDM")


# The kit's file of sequential models also holds cells with edge-sensitive ifnone paths, which Icarus
# rejects. Only the clock gates and the primitives that they use are compiled, read from the kit at
# every run.
def clock_gate_model(folder, cells):
    unlisted = sorted(cells - CLOCK_GATES.keys())
    if unlisted:
        fail(f"no model listed for {' '.join(unlisted)}")
    texts = []
    for path in sorted(glob.glob(os.path.join(KIT, "verilog/stdcell/*.v"))):
        with open(path) as handle:
            texts.append(handle.read())
    modules = []
    primitives = {}
    timescale = None
    for cell in sorted(cells):
        model = CLOCK_GATES[cell]
        if model != cell and liberty_function(cell) != liberty_function(model):
            fail(f"{cell} and its model {model} differ in their Liberty function")
        for text in texts:
            module = re.search(rf"^module {model}\b.*?^endmodule", text, re.S | re.M)
            if module:
                break
        else:
            fail(f"no model of {model} under {KIT}/verilog/stdcell")
        modules.append(re.sub(rf"^module {model}\b", f"module {cell}", module.group(0)))
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.S | re.M):
            if re.search(rf"\b{match.group(1)}\b", module.group(0)):
                primitives[match.group(1)] = match.group(0)
        timescale = timescale or re.search(r"^`timescale .*$", text, re.M)
    target = os.path.join(folder, "clock_gate_model.v")
    with open(target, "w") as handle:
        handle.write((timescale.group(0) if timescale else "") + "\n")
        for module in modules:
            handle.write("`celldefine\n" + module + "\n`endcelldefine\n")
        handle.write("\n".join(primitives.values()) + "\n")
    return target


for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")

with tempfile.TemporaryDirectory(prefix="four_state_") as folder:
    # Sources
    # The RTL files carry no timescale, so a first file gives them the bench's.
    timescale = os.path.join(folder, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
    design_files = rtl_files()
    sources = [timescale, *dict.fromkeys([*design_files, BANK_MODEL]), BENCH]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    sources.append(clock_gate_model(folder, clock_gate_cells(design_files)))

    # Compile
    image = os.path.join(folder, "four_state.vvp")
    status, output = run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", *sources],
                         COMPILE_SECONDS, "compilation")
    errors = "\n".join(line for line in output.splitlines() if "warning" not in line)
    if status != 0:
        fail("Icarus cannot compile the RTL", errors)

    # Simulate
    status, output = run(["vvp", "-n", image, *sys.argv[1:]], RUN_SECONDS, "simulation")
    lines = [line for line in output.splitlines() if line.startswith("four_state:")]
    for line in lines:
        print(line)
    verdict = [line for line in lines if line.startswith(("four_state: PASS", "four_state: FAIL"))]
    if status != 0 or len(verdict) != 1:
        fail(f"the simulation ended without a verdict (exit status {status})", output)
    sys.exit(0 if verdict[0].startswith("four_state: PASS") else 1)
