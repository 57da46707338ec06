#!/usr/bin/env python3
# Proofs that the top's surviving mutants change nothing that the top reads

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tools", "mutant_proofs")

TILE_FILES = [
    "rtl/qra_pkg.sv",
    "rtl/qra_clock_gate.sv",
    "rtl/qra_tile_adder.sv",
    "rtl/qra_rotator.sv",
    "rtl/qra_residual_buffer.sv",
    "rtl/qra_tile.sv",
]

SEQUENCER_FILES = [
    "rtl/qra_pkg.sv",
    "rtl/qra_sequencer_rows.sv",
    "rtl/qra_sequencer_entries.sv",
    "rtl/qra_sequencer_frontals.sv",
    "rtl/qra_sequencer.sv",
]

# The macro is replaced by a record of the operations that it performs at its clock edges.
BANK_FILES = [
    "rtl/qra_bank_clock_gate.sv",
    "rtl/qra_bank.sv",
    "tools/mutant_proofs/bank_macro.sv",
]

# Mutations as the edit of one line: file, line, text found, text put in its place
MUTANTS = {
    "2": ("rtl/qra_rotator.sv", 471, "gain3_kind != KIND_IDLE", "(gain3_kind ^ 3'b100) != KIND_IDLE"),
    "28": ("rtl/qra_rotator.sv", 449, "gain3_vectoring <= gain2_vectoring;", "gain3_vectoring <= 1'b0;"),
    "94": ("rtl/qra_rotator.sv", 196, "stage_kind[i] != KIND_IDLE", "(i == 19) || (stage_kind[i] != KIND_IDLE)"),
    "104": ("rtl/qra_tile.sv", 311, "result_kind != KIND_IDLE", "1'b1"),
    "25": ("rtl/qra_rotator.sv", 450, "gain3_negate <= gain2_negate;", "gain3_negate <= 1'b0;"),
    "read-open": ("rtl/qra_bank.sv", 24, "(read_enable)", "(1'b1)"),
    "write-open": ("rtl/qra_bank.sv", 30, "(write_enable)", "(1'b1)"),
    "test-open": ("rtl/qra_bank_clock_gate.sv", 19, "(1'b0)", "(1'b1)"),
    "read-bypass": ("rtl/qra_bank.sv", 38, "(read_clk)", "(clk)"),
    "write-bypass": ("rtl/qra_bank.sv", 42, "(write_clk)", "(clk)"),
    "read-shut": ("rtl/qra_bank.sv", 24, "(read_enable)", "(1'b0)"),
    "write-shut": ("rtl/qra_bank.sv", 30, "(write_enable)", "(1'b0)"),
    "half-inverted": ("rtl/qra_bank.sv", 35, "write_half ?", "!write_half ?"),
    "low-data-inverted": ("rtl/qra_bank.sv", 45, "{write_data, write_data}", "{write_data, ~write_data}"),
    "read-address-flipped": ("rtl/qra_bank.sv", 40, "(read_address)", "(read_address ^ 7'd1)"),
}

# ABC engines. Small miters go to PDR. The tile miters go to ABC's sequential equivalence flow, whose
# signal correspondence merges the two copies of the datapath. The sequencer's rule is 36-step inductive,
# so it gets a bounded check of 41 cycles and a 40-step induction.
ENGINES = {
    "pdr": "pdr -T 120",
    "dprove": "dprove -v",
    "induction": "bmc3 -F 41; ind -F 40",
}

# Proofs: design, mutant (None for the RTL against itself), harness, harness parameters, engines
PROOFS = {
    "mutant-2": ("tile", "2", "tile_pair", {}, ["dprove"]),
    "mutant-94": ("tile", "94", "tile_pair", {"DIRECTION_RULE": 2}, ["dprove"]),
    "direction-chain": ("tile", None, "tile_pair", {"DIRECTION_RULE": 2, "SPLIT_DIRECTION": 1}, ["dprove"]),
    "direction-read": ("tile", None, "tile_direction", {}, ["pdr", "dprove"]),
    "mutant-104": ("tile", "104", "tile_pair", {"LOOP_RULE": 2}, ["dprove"]),
    "mutant-28": ("tile", "28", "tile_pair", {"LOOP_RULE": 2}, ["dprove"]),
    "loop-read": ("tile", None, "tile_loop_chain", {"CHECK": 1}, ["pdr", "dprove"]),
    "loop-chain": ("tile", None, "tile_loop_chain", {"CHECK": 0}, ["pdr", "dprove"]),
    "loop-launch": ("sequencer", None, "sequencer_loop", {}, ["induction"]),
    "bank-read-open": ("bank", "read-open", "bank_pair", {}, ["pdr"]),
    "bank-write-open": ("bank", "write-open", "bank_pair", {}, ["pdr"]),
    "bank-test-open": ("bank", "test-open", "bank_pair", {}, ["pdr"]),
    "bank-read-bypass": ("bank", "read-bypass", "bank_pair", {}, ["pdr"]),
    "bank-write-bypass": ("bank", "write-bypass", "bank_pair", {}, ["pdr"]),
}

# A bench-caught mutant, which must fail, the three mutants that need the top's rules, without them, and
# bank mutants that change each field of the macro's record. The engines do not reach mutant 28's
# difference, so its miter replays an input sequence instead.
DEMONSTRATION = {
    "caught-25": ("tile", "25", "tile_pair", {}, ["dprove"]),
    "free-94": ("tile", "94", "tile_pair", {}, ["dprove"]),
    "free-104": ("tile", "104", "tile_pair", {}, ["dprove"]),
    "free-28": ("tile", "28", "tile_pair", {}, ["witness-28"]),
    "bank-read-shut": ("bank", "read-shut", "bank_pair", {}, ["pdr"]),
    "bank-write-shut": ("bank", "write-shut", "bank_pair", {}, ["pdr"]),
    "bank-half-inverted": ("bank", "half-inverted", "bank_pair", {}, ["pdr"]),
    "bank-low-data-inverted": ("bank", "low-data-inverted", "bank_pair", {}, ["pdr"]),
    "bank-read-address-flipped": ("bank", "read-address-flipped", "bank_pair", {}, ["pdr"]),
}

# The same sequence on the tile against itself, which must keep the miter low
CONTROLS = {
    "control-28": ("tile", None, "tile_pair", {}, ["witness-28"]),
}

# Input sequences by harness port: cycles replayed, values held in every cycle, values by cycle. Ports left
# out are 0, so initial_state is 0 and the tile's own reset register holds the tile in reset in cycle 0.
# For 28, tile 15 vectors a ROTATE wave of pass 15 with x = 3.0 and y = 1.0, whose residual is 7 LSB before
# the final stage zeroes it, and a MOVE wave of pass 15 with source LOOP writes that residual to the bank.
# Pass 15 reads the upper half of the bank word, which the bank drives in the cycle after the decode.
WITNESSES = {
    "witness-28": (80, {"rst_n": 1}, {
        0: {"tile_index_start": 15},
        1: {"chain_in_valid": 1, "chain_in_kind": 1, "chain_in_source": 2, "chain_in_pass": 15,
            "row_in_data": 0x10000000 << (32 * 15)},
        3: {"bank_read_data": 0x30000000 << 32},
        35: {"chain_in_valid": 1, "chain_in_kind": 2, "chain_in_source": 0, "chain_in_pass": 15},
    }),
}

# Design, files, reset port, internal nets brought out as probe_* ports
DESIGNS = {
    "tile": ("qra_tile", TILE_FILES, "rst_n",
             ["loop_valid", "u_rotator.gain3_vectoring", "u_rotator.stage_kind", "u_rotator.stage_vectoring"]),
    "sequencer": ("qra_sequencer", SEQUENCER_FILES, "core_rst_n", []),
    "bank": ("qra_bank", BANK_FILES, None,
             ["u_macro." + net for net in ("read_edge", "read_done", "read_address", "write_edge", "write_done",
                                           "write_address", "write_data", "write_mask")]),
}

# Clock-gate cells of the RTL, all with the kit's latch_posedge_precontrol function
GATE_CELLS = ["ICGx1_ASAP7_75t_R", "ICGx4_ASAP7_75t_SL"]

GATE_STUB = "".join("""(* blackbox *)
module {} (input CLK, input ENA, input SE, output GCLK);
endmodule
""".format(cell) for cell in GATE_CELLS)

# Only for the reset simulation, in which a gated flop must stay unknown
GATE_MODEL = "".join("""module {} (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
""".format(cell) for cell in GATE_CELLS)


# Each proof runs on one thread: read_slang otherwise starts a worker for each core, and Yosys may too.
ONE_THREAD = dict(os.environ, YOSYS_MAX_THREADS="1")


def run(command, log, cwd):
    """Runs a command on one thread under /usr/bin/time -v; returns exit code, seconds and peak kB."""
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.call(["/usr/bin/time", "-v"] + command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                               env=ONE_THREAD)
    seconds = time.time() - start
    text = open(log).read()
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    return code, seconds, int(peak.group(1)) if peak else 0


def mutate(mutant, folder):
    """Copies the RTL into folder with the mutant's line edited."""
    path, line, found, replacement = MUTANTS[mutant] if mutant else (None, 0, "", "")
    for name in sorted({f for _, files, _, _ in DESIGNS.values() for f in files}):
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        lines = open(os.path.join(ROOT, name)).read().split("\n")
        if name == path:
            if lines[line - 1].count(found) != 1:
                sys.exit("{}:{} does not hold '{}' once".format(path, line, found))
            lines[line - 1] = lines[line - 1].replace(found, replacement)
        open(os.path.join(folder, name), "w").write("\n".join(lines))


def elaborate(design, source, folder, label):
    top, files, _, _ = DESIGNS[design]
    stub = os.path.join(folder, "clock_gate_cell.v")
    open(stub, "w").write(GATE_STUB)
    json_path = os.path.join(folder, label + ".json")
    script = "\n".join([
        "read_verilog -lib {}".format(stub),
        "read_slang --threads 1 -D SYNTHESIS {} --top {}".format(" ".join(os.path.join(source, f) for f in files), top),
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_json {}".format(json_path),
    ])
    open(os.path.join(folder, label + "_read.ys"), "w").write(script + "\n")
    code, seconds, peak = run(["yosys", "-q", "-s", label + "_read.ys"], os.path.join(folder, label + "_read.log"), folder)
    if code:
        sys.exit("elaboration of {} failed, see {}/{}_read.log".format(label, folder, label))
    return json_path, seconds, peak


def reset_values(json_path, folder, label, reset_port):
    """Simulates three cycles of reset from an unknown state with unknown inputs.

    Returns the flop bits that this leaves known, by net name and index, with their values.
    """
    design = json.load(open(json_path))
    design["modules"] = {n: m for n, m in design["modules"].items() if not m.get("attributes", {}).get("blackbox")}
    boxless = os.path.join(folder, label + "_boxless.json")
    json.dump(design, open(boxless, "w"))
    model = os.path.join(folder, "clock_gate_model.v")
    open(model, "w").write(GATE_MODEL)
    simulated = os.path.join(folder, label + "_reset.json")
    script = "\n".join([
        "read_verilog {}".format(model),
        "read_json {}".format(boxless),
        "hierarchy -top {}".format(only_module(design)[0]),
        "flatten",
        "sim -clock clk -resetn {} -rstlen 3 -n 3 -w".format(reset_port),
        "write_json {}".format(simulated),
    ])
    open(os.path.join(folder, label + "_reset.ys"), "w").write(script + "\n")
    code, _, _ = run(["yosys", "-q", "-s", label + "_reset.ys"], os.path.join(folder, label + "_reset.log"), folder)
    if code:
        sys.exit("reset simulation of {} failed, see {}/{}_reset.log".format(label, folder, label))
    netnames = only_module(json.load(open(simulated)))[1]["netnames"]
    bits = {}
    for info in netnames.values():
        start = info.get("attributes", {}).get("init")
        if start is None:
            continue
        start = str(start).rjust(len(info["bits"]), "0")
        for index, bit in enumerate(info["bits"]):
            if start[len(start) - 1 - index] in "01":
                bits[bit] = start[len(start) - 1 - index]
    values = {}
    for net, info in netnames.items():
        for index, bit in enumerate(info["bits"]):
            if bit in bits and not info.get("hide_name"):
                values[(net, index)] = bits[bit]
    return values


# Folding
def binary(value, width=32):
    return format(value, "0{}b".format(width))


def only_module(design):
    found = [(n, m) for n, m in design["modules"].items() if not m.get("attributes", {}).get("blackbox")]
    if len(found) != 1:
        sys.exit("expected one flattened module, found {}".format([n for n, _ in found]))
    return found[0]


def bit_names(module):
    names = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name"):
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                key = (net, index)
                if bit not in names or key < names[bit]:
                    names[bit] = key
    return names


def state_keys(module):
    names = bit_names(module)
    return [names[bit] for cell in module["cells"].values() if cell["type"] == "$dff" for bit in cell["connections"]["Q"]]


def fold(module, order, known, reset_port, probes):
    """Turns gated flops into enable flops and gives every flop a start value.

    A flop clocked through a clock gate loads when the gate's enable or test enable is high at the
    edge, which is the cell's function. In the first cycle each flop reads its start value instead of
    its own output: the value that three cycles of reset leave in it where they leave one (known),
    and a bit of the input initial_state otherwise, shared by both copies of a miter. A gated flop
    and the register that samples the reset port always start free, because the reset simulation
    clocks a gated flop on an unknown enable. A design without a reset port starts free throughout.
    """
    cells = module["cells"]
    names = bit_names(module)
    last = max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int))
    counter = [last + 1]

    def fresh(count):
        bits = list(range(counter[0], counter[0] + count))
        counter[0] += count
        return bits

    clock = module["ports"]["clk"]["bits"][0]
    reset = module["ports"][reset_port]["bits"][0] if reset_port else None
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] in GATE_CELLS:
            if cell["connections"]["CLK"] != [clock]:
                sys.exit("clock gate {} is not on clk".format(name))
            gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["ENA"][0], cell["connections"]["SE"][0])
            del cells[name]

    def add(kind, width, connections, parameters=None):
        directions = {port: ("output" if port == "Y" else "input") for port in connections}
        if parameters is None:
            parameters = {"WIDTH": binary(width)}
        cells["fold_{}".format(len(cells))] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    first = fresh(1)
    state = fresh(len(order))
    position = {key: index for index, key in enumerate(order)}
    enables = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in ("$dlatch", "$adff", "$adffe", "$dffsr", "$aldff", "$sr") or kind.startswith("$mem"):
            sys.exit("cell {} of type {} cannot be folded".format(name, kind))
        if kind != "$dff":
            continue
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit("flop {} is on the falling edge".format(name))
        ports = cell["connections"]
        width = len(ports["Q"])
        output = ports["Q"]
        raw = fresh(width)
        data = ports["D"]
        source = ports["CLK"][0]
        start = []
        for bit, value in zip(output, data):
            constant = known.get(names[bit]) if (source == clock and value != reset) else None
            start.append(constant if constant is not None else state[position[names[bit]]])
        if source in gates:
            if source not in enables:
                enables[source] = fresh(1)
                enable, test = gates[source]
                add("$or", 1, {"A": [enable], "B": [test], "Y": enables[source]},
                    {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                     "B_WIDTH": binary(1), "Y_WIDTH": binary(1)})
            held = fresh(width)
            add("$mux", width, {"A": output, "B": data, "S": enables[source], "Y": held})
            data = held
        elif source != clock:
            sys.exit("flop {} is clocked by neither clk nor a clock gate".format(name))
        add("$mux", width, {"A": raw, "B": start, "S": first, "Y": output})
        ports["D"] = data
        ports["Q"] = raw
        ports["CLK"] = [clock]

    for info in module["netnames"].values():
        info.get("attributes", {}).pop("init", None)
    for port, bits in (("first", first), ("initial_state", state)):
        module["ports"][port] = {"direction": "input", "bits": bits}
        module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}
    for net in probes:
        module["ports"]["probe_" + net.replace(".", "_")] = {"direction": "output", "bits": module["netnames"][net]["bits"]}
    return len(gates)


def fold_pair(paths, labels, reset_port, probes, folder):
    designs = [json.load(open(p)) for p in paths]
    modules = [only_module(d) for d in designs]
    order = sorted(set().union(*(state_keys(m) for _, m in modules)))
    for design, path, (name, module), label in zip(designs, paths, modules, labels):
        known = reset_values(path, folder, label, reset_port) if reset_port else {}
        fold(module, order, known, reset_port, probes)
        design["modules"] = {label: module}
        json.dump(design, open(os.path.join(folder, label + ".json"), "w"))
    return len(order)


def replay(witness, folder, seconds_limit, record):
    """Simulates an input sequence on miter.aig and checks it with ABC as a counterexample.

    Returns the verdict: the first cycle in which the miter output is high, or that it stays low.
    """
    frames, held, cycles = WITNESSES[witness]
    header = open(os.path.join(folder, "miter.aig"), "rb").readline().split()
    input_count, latch_count = int(header[2]), int(header[3])
    positions = {}
    for line in open(os.path.join(folder, "miter.map")):
        fields = line.split()
        if fields[0] == "input":
            positions.setdefault(fields[3], {})[int(fields[2])] = int(fields[1])

    # Patterns, one line a cycle
    patterns = []
    for cycle in range(frames):
        pattern = ["0"] * input_count
        for port, value in dict(held, **cycles.get(cycle, {})).items():
            bits = positions.get(port, {})
            if not bits or sorted(bits) != list(range(len(bits))) or value >> len(bits):
                sys.exit("{} does not fit port {} of the miter".format(witness, port))
            for index, position in bits.items():
                pattern[position] = str(value >> index & 1)
        patterns.append("".join(pattern))
    open(os.path.join(folder, witness + ".txt"), "w").write("\n".join(patterns) + "\n")

    # Output in every cycle
    commands = "read_aiger miter.aig; print_stats; strash; &get -n; &sim -F {} -I {}.txt".format(frames, witness)
    output = os.path.join(folder, witness + "_out.txt")
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(folder, witness + "_sim.log")
    code, seconds, peak = run(["prlimit", "--cpu={}".format(seconds_limit), "yosys-abc", "-c", commands], log, folder)
    record["steps"].append(("simulation", seconds, peak))
    trace = open(output).read().split() if os.path.exists(output) else []
    if code or trace == [] or len(trace) != frames or set(trace) - {"0", "1"}:
        return "ERROR (simulation, see {}_sim.log)".format(witness)
    high = [cycle for cycle, value in enumerate(trace) if value == "1"]

    # The sequence up to the first high cycle, or the whole of it, as an AIGER witness for ABC's own check
    length = high[0] + 1 if high else frames
    cex = "1\nb0\n{}\n{}\n.\n".format("0" * latch_count, "\n".join(patterns[:length]))
    open(os.path.join(folder, witness + ".aiw"), "w").write(cex)
    commands = "read_aiger miter.aig; strash; read_cex {}.aiw".format(witness)
    log = os.path.join(folder, witness + "_cex.log")
    code, seconds, peak = run(["prlimit", "--cpu={}".format(seconds_limit), "yosys-abc", "-c", commands], log, folder)
    record["steps"].append(("cex check", seconds, peak))
    text = open(log).read()
    accepted = "Counter-example verification succeeded" in text
    rejected = "Counter-example verification has failed" in text
    if high and accepted and not rejected:
        return "FAILED, miter output high in cycle {}".format(high[0])
    if not high and rejected and not accepted:
        return "LOW in all {} cycles".format(frames)
    return "ERROR (simulation and cex check disagree, see {}_cex.log)".format(witness)


def prove(name, folder, design, mutant, harness, parameters, engines, seconds_limit, gold_cache):
    os.makedirs(folder, exist_ok=True)
    record = {"proof": name, "mutant": mutant or "-", "steps": []}
    top, _, reset_port, probes = DESIGNS[design]

    # Elaboration
    if design not in gold_cache:
        gold_cache[design] = elaborate(design, ROOT, folder, design + "_rtl")
        record["steps"].append(("elaborate", gold_cache[design][1], gold_cache[design][2]))
    gold_json = gold_cache[design][0]
    if mutant:
        mutate(mutant, os.path.join(folder, "mutant"))
        gate_json, seconds, peak = elaborate(design, os.path.join(folder, "mutant"), folder, design + "_mutant")
        record["steps"].append(("elaborate mutant", seconds, peak))
    else:
        gate_json = gold_json

    # Folded copies and miter
    labels = ["{}_gold".format(design), "{}_gate".format(design)]
    state_bits = fold_pair([gold_json, gate_json], labels, reset_port, probes, folder)
    settings = " ".join("-set {} {}".format(k, v) for k, v in sorted(dict(parameters, STATE_BITS=state_bits).items()))
    script = "\n".join([
        "read_json {}.json".format(labels[0]),
        "read_json {}.json".format(labels[1]),
        "read_verilog -sv {}".format(" ".join(sorted(os.path.join(HARNESS, f) for f in os.listdir(HARNESS) if f.endswith(".v")))),
        "chparam {} {}".format(settings, harness),
        "hierarchy -top {}".format(harness),
        "proc",
        "flatten",
        "setundef -zero -init",
        "check -assert",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "write_aiger -zinit -map miter.map miter.aig",
    ])
    open(os.path.join(folder, "miter.ys"), "w").write(script + "\n")
    code, seconds, peak = run(["yosys", "-q", "-s", "miter.ys"], os.path.join(folder, "miter.log"), folder)
    record["steps"].append(("miter", seconds, peak))
    if code:
        record["verdict"] = "ERROR (miter, see miter.log)"
        return record

    # Proof
    for engine in engines:
        if engine in WITNESSES:
            record["verdict"] = replay(engine, folder, seconds_limit, record)
            return record
        commands = "read_aiger miter.aig; print_stats; strash; {}; write_cex -n -m cex.txt".format(ENGINES[engine])
        limit = ["prlimit", "--cpu={}".format(seconds_limit), "yosys-abc", "-c", commands]
        log = os.path.join(folder, engine + ".log")
        code, seconds, peak = run(limit, log, folder)
        record["steps"].append((engine, seconds, peak))
        text = open(log).read()
        frame = re.search(r"was asserted in frame (\d+)", text)
        if frame:
            record["verdict"] = "FAILED, miter output high in cycle {}".format(frame.group(1))
            return record
        if engine == "induction":
            if "No output asserted in 41 frames" in text and "Networks are equivalent" in text:
                record["verdict"] = "PROVED"
                return record
        elif "Networks are equivalent" in text or "Property proved" in text:
            record["verdict"] = "PROVED"
            return record
    record["verdict"] = "UNDECIDED (CPU limit {} s)".format(seconds_limit)
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--demonstrate", action="store_true", help="run the miters that must fail, and their controls, instead")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--cpu-seconds", type=int, default=1800)
    arguments = parser.parse_args()

    table = dict(DEMONSTRATION, **CONTROLS) if arguments.demonstrate else PROOFS
    names = arguments.proofs or list(table)
    unknown = [n for n in names if n not in table]
    if unknown:
        sys.exit("unknown proofs: {}".format(" ".join(unknown)))

    failures = 0
    verdicts = {}
    gold_cache = {}
    for name in names:
        design, mutant, harness, parameters, engines = table[name]
        record = prove(name, os.path.join(arguments.build, name), design, mutant, harness, parameters, engines,
                       arguments.cpu_seconds, gold_cache)
        steps = ", ".join("{} {:.0f} s {:.0f} MB".format(step, seconds, peak / 1024) for step, seconds, peak in record["steps"])
        line = "{:26s} {:20s} {:40s} {}".format(name, record["mutant"], record["verdict"], steps)
        print(line, flush=True)
        verdicts[name] = record["verdict"]
        if not record["verdict"].startswith("FAILED" if arguments.demonstrate else "PROVED"):
            failures += 1
    if arguments.demonstrate:
        # A replayed sequence counts only where the same sequence keeps a control low
        controls = [n for n in names if n in CONTROLS]
        high = [n for n in controls if not verdicts[n].startswith("LOW")]
        low = {e for n in controls if n not in high for e in CONTROLS[n][4]}
        miters = [n for n in names if n not in CONTROLS]
        unshown = [n for n in miters if not verdicts[n].startswith("FAILED")
                   or any(e in WITNESSES and e not in low for e in table[n][4])]
        if unshown or high:
            print("DEMONSTRATION FAIL: {} of {} miters not shown to rise, {} of {} controls not shown low".format(
                len(unshown), len(miters), len(high), len(controls)))
            return 1
        print("DEMONSTRATION PASS: every miter rises and every control stays low")
        return 0
    if failures:
        print("MUTANT PROOFS FAIL: {} of {} not proved".format(failures, len(names)))
        return 1
    print("MUTANT PROOFS PASS: {} proved".format(len(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
