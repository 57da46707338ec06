#!/usr/bin/env python3
# Read-during-write check of the bank model, on the top without the sequencer's word rule

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "word_rule_demonstration")
DESIGN = "designs/qra_top.json"
TILE_DESIGN = "designs/qra_tile.json"
BANK_MODEL = "sim/fakeregfile_128x64.sv"
SYNTHESIS = "flow/synth_top.tcl"
PACKAGE = "rtl/qra_pkg.sv"
WORKLOAD = "+test=workload"
SEED = "+verilator+seed+1"
SYNTHESIS_SECONDS = 600
VERILATE_SECONDS = 1200
COMPILE_SECONDS = 1200
RUN_SECONDS = 300

# Verilator as the sign-off bench builds it
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
    "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "2", "--output-split-cfuncs", "1000",
]
MAKE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

# Word rule off
# The rule holds a wave back in three places (the returning row, the row at the ingress and the parked
# rows), and each one is opened. The sequencer's own assertion of the rule is removed as well, because it
# would stop an RTL run at the launch, before the bank read that the model must catch.
WORD_RULE_EDITS = [
    ("rtl/qra_sequencer.sv",
     "assign return_ready = return_order_q & ~return_busy_q & ~return_word_q;",
     "assign return_ready = return_order_q & ~return_busy_q;"),
    ("rtl/qra_sequencer.sv",
     "(row_start | (~ingress_busy_q & ~ingress_word_q))",
     "(row_start | ~ingress_busy_q)"),
    ("rtl/qra_sequencer_entries.sv",
     "& ~busy_q[e] & ~word_q[e];",
     "& ~busy_q[e];"),
    ("rtl/qra_sequencer.sv",
     "        assert (since_partner != 64'(READ_TO_WRITE))\n"
     "          else $error(\"word rule: slot %0d pass %0d meets the write of pass %0d\", chosen_slot, chosen_next,\n"
     "                      partner);\n",
     ""),
]

# Arming of the model, and the arming at the read clock edge that it had before the bank clocks were gated
LEVEL_ARMING = """  always_latch begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed = 1'b1;
    end
  end
"""
EDGE_ARMING = """  always_ff @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed <= 1'b1;
    end
  end
"""

CLOCK_GATE_MODEL = """// {cell}: the enable is latched while CLK is low, as in the kit's Liberty
module {cell} (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""

# Both armings in one build, chosen with +edge_arming, so that each design is compiled once. The copy
# not chosen sees both enables low and never acts. The choice is made in the declaration, which runs
# before the first evaluation of the latch at time zero.
BANK_SELECT = """// Bank model of the demonstration: the project's model, or with +edge_arming its copy armed at the read clock edge
module fakeregfile_128x64 ({ports}
);

  bit          edge_arming = $test$plusargs("edge_arming");
  logic [63:0] level_data;
  logic [63:0] edge_data;
  logic        armed;
  int          same_word_reads = 0;

  fakeregfile_128x64_level u_level (
    .rclk      (rclk),
    .ren_in    (ren_in & !edge_arming),
    .raddr_in  (raddr_in),
    .rdata_out (level_data),
    .wclk      (wclk),
    .wen_in    (wen_in & !edge_arming),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  fakeregfile_128x64_edge u_edge (
    .rclk      (rclk),
    .ren_in    (ren_in & edge_arming),
    .raddr_in  (raddr_in),
    .rdata_out (edge_data),
    .wclk      (wclk),
    .wen_in    (wen_in & edge_arming),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  assign rdata_out = edge_arming ? edge_data : level_data;
  assign armed = edge_arming ? u_edge.armed : u_level.armed;

  // Arming time and the collisions that the chosen copy had to judge
  initial begin
    wait (armed === 1'b1);
    $display("bank model %m: armed at %0t ps", $realtime);
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      same_word_reads++;
    end
  end

  final begin
    $display("bank model %m: armed %0d, %0d reads of a word in its write cycle", armed, same_word_reads);
  end

endmodule
"""

MESSAGE = re.compile(r"%Error: .*?(\S+\.u_macro\.u_level): word (\d+) read in the cycle it is written")
ARMED_AT = re.compile(r"^bank model (\S+): armed at (\d+) ps$")
FINAL = re.compile(r"^bank model (\S+): armed ([01]), (\d+) reads of a word in its write cycle$")


def fail(message, output=""):
    lines = output.strip().splitlines()
    for line in lines[-30:]:
        print(f"  {line}")
    print(f"word_rule_demonstration: FAIL, {message}")
    sys.exit(1)


def shown(path):
    return os.path.relpath(path, ROOT)


def run(command, seconds, log, cwd=ROOT, env=None):
    # Yosys and make start children, so a time-out ends the whole group.
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True, env={**os.environ, "TMPDIR": "/tmp", **(env or {})})
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return status


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"{where}: expected text found {text.count(old)} times instead of once: {old.strip()[:80]}")
    return text.replace(old, new)


# Scratch RTL, with the word rule off unless the committed design is asked for
def scratch_rtl(committed):
    folder = os.path.join(OUT, "rtl")
    os.makedirs(folder)
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(ROOT, "rtl", name), folder)
    if not committed:
        for path, old, new in WORD_RULE_EDITS:
            target = os.path.join(folder, os.path.basename(path))
            with open(target) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(replace_once(text, old, new, path))
    return folder


# Clock gate and bank models
def write_models(rtl, model_path):
    folder = os.path.join(OUT, "models")
    os.makedirs(folder)
    cells = set()
    for name in os.listdir(rtl):
        with open(os.path.join(rtl, name)) as handle:
            cells.update(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\b", handle.read()))
    if not cells:
        fail("no clock gate cell found in the RTL")
    gates = os.path.join(folder, "clock_gates.sv")
    with open(gates, "w") as handle:
        handle.write("\n".join(CLOCK_GATE_MODEL.format(cell=cell) for cell in sorted(cells)))

    model = read(model_path)
    header = "module fakeregfile_128x64 ("
    ports = re.search(r"^module fakeregfile_128x64 \((.*?)\n\);", model, re.S | re.M)
    if not ports:
        fail(f"{model_path}: no port list of fakeregfile_128x64")
    level = replace_once(model, header, "module fakeregfile_128x64_level (", model_path)
    edge = replace_once(model, header, "module fakeregfile_128x64_edge (", model_path)
    # A model that already arms at the edge is its own edge copy.
    if EDGE_ARMING not in edge:
        edge = replace_once(edge, LEVEL_ARMING, EDGE_ARMING, model_path)
    banks = os.path.join(folder, "bank_models.sv")
    with open(banks, "w") as handle:
        handle.write(level + "\n" + edge + "\n" + BANK_SELECT.replace("{ports}", ports.group(1)))
    return [gates, banks]


def modules(path):
    with open(path) as handle:
        return set(re.findall(r"^module (\w+)", handle.read(), re.M))


def yosys(script, log, output, env):
    status = run(["yosys", "-c", script], SYNTHESIS_SECONDS, log, env=env)
    if status != 0 or not os.path.isfile(output):
        return f"{shown(script)} {'timed out' if status is None else 'failed'}, see {shown(log)}"
    return None


# Top netlist from the scratch RTL, and models of its kit cells from their Liberty functions
# The clock gates keep the models written for the RTL.
def synthesize(rtl, gates, log_folder):
    folder = os.path.join(OUT, "synth")
    os.makedirs(folder)
    env = {"RTL_DIR": rtl, "TOP_DIR": folder, "TILE_BUILD_DIR": folder, "YOSYS_MAX_THREADS": "1"}
    netlist = os.path.join(folder, "synth.v")
    error = yosys(os.path.join(ROOT, SYNTHESIS), os.path.join(log_folder, "synthesis.log"), netlist, env)
    if error:
        return None, error

    with open(netlist) as handle:
        used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+) ", handle.read(), re.M))
    plain = sorted(used - modules(gates))
    script = os.path.join(folder, "cells.tcl")
    with open(script, "w") as handle:
        handle.write("yosys -import\n")
        handle.write(f"source {os.path.join(ROOT, 'flow/common.tcl')}\n")
        handle.write("foreach lib [corner_libraries SS] {\n  read_liberty -ignore_miss_func $lib\n}\n")
        handle.write(f"select {' '.join(plain)}\n")
        handle.write(f"write_verilog -noattr -selected {os.path.join(folder, 'cells.v')}\n")
    cells = os.path.join(folder, "cells.v")
    error = yosys(script, os.path.join(log_folder, "cells.log"), cells, env)
    if error:
        return None, error
    missing = sorted(used - modules(cells) - modules(gates))
    if missing:
        return None, f"no model of {' '.join(missing)}"
    return [cells, netlist], None


# Verilator takes about 3 GB for either design, so one runs at a time.
VERILATOR_LOCK = threading.Lock()


def build(name, sources, includes, jobs, log_folder):
    obj = os.path.join(OUT, name, "obj")
    os.makedirs(obj)
    log = os.path.join(log_folder, f"{name}.verilate.log")
    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", obj, "--top-module", "qra_tb",
               *[f"-I{folder}" for folder in includes], *sources]
    with VERILATOR_LOCK:
        status = run(command, VERILATE_SECONDS, log)
    if status != 0:
        return f"{name}: Verilator {'timed out' if status is None else 'failed'}, see {shown(log)}"
    log = os.path.join(log_folder, f"{name}.compile.log")
    status = run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs), *MAKE_OPTIONS], COMPILE_SECONDS, log)
    if status != 0:
        return f"{name}: C++ build {'timed out' if status is None else 'failed'}, see {shown(log)}"
    return None


def simulate(name, plusargs, log_folder):
    label = ",".join(argument.lstrip("+") for argument in plusargs)
    log = os.path.join(log_folder, f"{name}.{label}.log")
    status = run([os.path.join(OUT, name, "obj", "bench"), *plusargs], RUN_SECONDS, log)
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return status, lines, log


def conclude(failures, runs, message):
    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} of {runs} runs not as expected")
    print(f"word_rule_demonstration: PASS, {message}")


def bank_lines(lines):
    armed_at = {match.group(1): int(match.group(2)) for match in map(ARMED_AT.match, lines) if match}
    final = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in map(FINAL.match, lines) if match}
    return armed_at, final


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", action="store_true",
                        help="committed RTL, every bench test and several starts, with the project's arming only")
    parser.add_argument("--model", default=BANK_MODEL, help="bank model to judge, relative to the project")
    args = parser.parse_args()
    started = time.time()

    for tool in ("verilator", "yosys", "make"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    design = json.loads(read(DESIGN))
    tile_files = json.loads(read(TILE_DESIGN))["files"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    banks = int(re.search(r"localparam int TILES = (\d+);", read(PACKAGE)).group(1))

    if os.path.isdir(OUT):
        shutil.rmtree(OUT)
    logs = os.path.join(OUT, "logs")
    os.makedirs(logs)

    rtl = scratch_rtl(args.committed)
    models = write_models(rtl, args.model)
    bench = os.path.join(ROOT, design["bench"]["files"][0])
    tb_folder = os.path.dirname(bench)
    rtl_sources = [*models, *[os.path.join(rtl, os.path.basename(path)) for path in design["files"]], bench]

    # Builds
    # Verilator spends about four minutes on either design, on one thread. The RTL is verilated while the
    # top is synthesized, and its C++ is compiled on one core while the netlist is verilated on the other.
    errors = {}

    def rtl_chain():
        errors["rtl"] = build("rtl", rtl_sources, [tb_folder, rtl], 1 if not args.committed else 2, logs)

    def netlist_chain():
        netlist, error = synthesize(rtl, models[0], logs)
        if error:
            errors["netlist"] = error
            return
        tile = [os.path.join(rtl, os.path.basename(path)) for path in tile_files]
        errors["netlist"] = build("netlist", [*models, netlist[0], *tile, netlist[1], bench], [tb_folder], 2, logs)

    chains = [threading.Thread(target=rtl_chain)]
    if not args.committed:
        chains.append(threading.Thread(target=netlist_chain))
    for chain in chains:
        chain.start()
    for chain in chains:
        chain.join()
    for name, error in errors.items():
        if error:
            fail(error)
    print(f"word_rule_demonstration: builds done in {time.time() - started:.0f} s")

    if args.committed:
        committed_runs(design, period, banks, logs)
    else:
        demonstration_runs(period, banks, logs)
    print(f"word_rule_demonstration: {time.time() - started:.0f} s in all")


# The workload hits the first same-word read soonest (311 ns at 16 tiles), so it is the one test run.
def demonstration_runs(period, banks, logs):
    failures = []
    for name in ("rtl", "netlist"):
        status, lines, log = simulate(name, [SEED, WORKLOAD, period], logs)
        errors = [line for line in lines if "%Error" in line]
        match = MESSAGE.search(errors[0]) if errors else None
        if status is None:
            failures.append(f"{name}, level arming: timed out, see {shown(log)}")
        elif not match or status == 0 or "BENCH PASS" in lines:
            failures.append(f"{name}, level arming: no stop on the model's report, see {shown(log)}")
        else:
            print(f"{name}, level arming: stopped (exit {status}): {errors[0]}")

        status, lines, log = simulate(name, [SEED, WORKLOAD, period, "+edge_arming"], logs)
        _, final = bank_lines(lines)
        reports = [line for line in lines if "read in the cycle it is written" in line]
        collisions = sum(count for _, count in final.values())
        never_armed = sum(1 for armed, _ in final.values() if armed == 0)
        if status is None:
            failures.append(f"{name}, edge arming: timed out, see {shown(log)}")
        elif reports:
            failures.append(f"{name}, edge arming: the model reported: {reports[0]}")
        elif status != 0 or "BENCH PASS" not in lines or len(final) != banks:
            failures.append(f"{name}, edge arming: the run did not pass the bench with {banks} bank summaries, "
                            f"see {shown(log)}")
        elif collisions == 0:
            failures.append(f"{name}, edge arming: no read of a word in its write cycle, so nothing was shown")
        else:
            print(f"{name}, edge arming: BENCH PASS, no report, {never_armed} of {banks} banks never armed, "
                  f"{collisions} reads of a word in its write cycle")
    conclude(failures, 4, "the model stops both designs on a same-word read; armed at the read clock edge it "
             "stays silent")


# Every bench test as sign-off runs it, then the workload from zeros, ones and random starts
def committed_runs(design, period, banks, logs):
    runs = [[SEED, *entry.split(), period] for entry in design["bench"]["plusargs"]]
    runs += [[SEED, "+verilator+rand+reset+0", WORKLOAD, period], [SEED, "+verilator+rand+reset+1", WORKLOAD, period]]
    runs += [[f"+verilator+seed+{seed}", "+verilator+rand+reset+2", WORKLOAD, period] for seed in range(2, 10)]
    failures = []
    for plusargs in runs:
        status, lines, log = simulate("rtl", plusargs, logs)
        armed_at, final = bank_lines(lines)
        label = " ".join(plusargs[:-1])
        if status is None:
            failures.append(f"{label}: timed out")
        elif status != 0 or "BENCH PASS" not in lines or any("%Error" in line for line in lines):
            failures.append(f"{label}: the bench did not pass, see {shown(log)}")
        elif len(armed_at) != banks or len(final) != banks or any(armed != 1 for armed, _ in final.values()):
            failures.append(f"{label}: {len(armed_at)} of {banks} banks armed, see {shown(log)}")
        else:
            at_zero = sum(1 for value in armed_at.values() if value == 0)
            collisions = sum(count for _, count in final.values())
            print(f"{label}: BENCH PASS, no report, {banks} of {banks} banks armed ({at_zero} at time zero, "
                  f"last at {max(armed_at.values()) / 1000:.3f} ns), {collisions} reads of a word in its write cycle")
    conclude(failures, len(runs), f"committed design armed and silent in {len(runs)} of {len(runs)} runs")


if __name__ == "__main__":
    main()
