"""Hand-off SDCs against the project's own, from the sessions of tools/handoff_sdc_timing.tcl."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("qra_tile", "qra_top")
MODES = ("func", "shift")
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE = 1.0

# Words that only the sign-off command's sdc.tcl can read
FORBIDDEN = re.compile(r"\bsource\b|\bproc\b|\{\*\}|-reference_pin|at_mean_arrival|mean_clock_arrival|::env")
REFERENCE = re.compile(r"^# (\w+): reference register (\S+), clock edge at (\S+) ps late and (\S+) ps early\.$")


def read_session(path, problems):
    """Figures of one session, or None with the reason added to problems."""
    if not path.exists():
        problems.append(f"{path.name} is missing")
        return None
    session = {"worst": {}, "bus": {}, "reference": {}, "seconds": None, "end": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            session["worst"][fields[1]] = float(fields[2])
        elif fields[0] == "bus":
            session["bus"][(fields[1], fields[2])] = tuple(None if value == "-" else float(value) for value in fields[3:5])
        elif fields[0] == "reference":
            session["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "seconds":
            session["seconds"] = int(fields[1])
        elif fields[0] == "error":
            problems.append(f"{path.name}: session error: {fields[1]}")
            return None
        elif fields[0] == "end":
            session["end"] = True
    if not session["end"] or set(session["worst"]) != {"setup", "hold"}:
        problems.append(f"{path.name} did not finish")
        return None
    return session


def read_delivered(path, problems):
    """Reference registers named in a hand-off SDC, after checking that every line is plain SDC."""
    if not path.exists():
        problems.append(f"{path.name} is missing")
        return {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif not line.startswith("#") and FORBIDDEN.search(line):
            problems.append(f"{path.name}:{number} is not plain SDC: {line.strip()}")
    if not references:
        problems.append(f"{path.name} names no reference register")
    return references


def signoff_figures(signoff, level, mode, corner):
    report = signoff / level / "report.json"
    if not report.exists():
        return None
    figures = json.loads(report.read_text()).get("figures", {})
    names = [f"{check}_slack_{mode}_{PROCESS[corner]}_ns" for check in ("setup", "hold")]
    if not all(name in figures for name in names):
        return None
    return tuple(1000 * figures[name] for name in names)


def bus_differences(project, delivered, problems, label, strict):
    """Largest bus difference as (difference, bus); a bus whose slack differs by more than the tolerance fails."""
    largest = (0.0, "")
    for key in sorted(set(project["bus"]) | set(delivered["bus"])):
        name = f"{key[0]} {key[1]}"
        if key not in project["bus"] or key not in delivered["bus"]:
            if strict:
                problems.append(f"{label}: bus {name} is timed in one session only")
            continue
        for check, before, after in zip(("setup", "hold"), project["bus"][key], delivered["bus"][key]):
            if (before is None) != (after is None):
                if strict:
                    problems.append(f"{label}: {check} of bus {name} is timed in one session only")
                continue
            if before is None:
                continue
            difference = after - before
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{name} {check}")
            if strict and abs(difference) > TOLERANCE:
                problems.append(f"{label}: {check} of bus {name} is {after:.3f} ps with the hand-off SDC and "
                                f"{before:.3f} ps with the project's")
    return largest


def shift_residual(project, delivered, references):
    """Largest bus difference left after the change of reference register between the two sessions.

    A later reference takes slack from an input's setup and an output's hold and gives it to the others, so each
    bus must differ by nothing or by the shift of its own clock's reference."""
    shifts = [{"input": (0.0, 0.0), "output": (0.0, 0.0)}]
    for clock, (_, late, early) in project["reference"].items():
        if clock in references:
            _, folded_late, folded_early = references[clock]
            shifts.append({"input": (late - folded_late, folded_early - early),
                           "output": (folded_late - late, early - folded_early)})
    largest = 0.0
    for key in set(project["bus"]) & set(delivered["bus"]):
        for index, (before, after) in enumerate(zip(project["bus"][key], delivered["bus"][key])):
            if before is None or after is None:
                continue
            left = min(abs(after - before - shift[key[0]][index]) for shift in shifts)
            largest = max(largest, left)
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--delivered", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--cases", default="", help="only these LEVEL.MODE.CORNER cases")
    parser.add_argument("--information", action="store_true", help="also the top's flat and early-view sessions")
    options = parser.parse_args()

    cases = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in options.corners.split()]
    if options.cases:
        cases = [case for case in cases if ".".join(case) in options.cases.split()]
    problems = []

    header = (f"{'level':9} {'mode':5} {'corner':6} {'load':5} | {'setup: project':>14} {'hand-off':>9} {'diff':>6} | "
              f"{'hold: project':>13} {'hand-off':>9} {'diff':>6} | {'buses':>5} {'largest bus difference':<40} | "
              f"{'sign-off setup':>14} {'hold':>8}")
    print("Worst slack in ps with the project's SDC and with the hand-off SDC, per level, mode and corner")
    print(header)
    print("-" * len(header))
    for level, mode, corner in cases:
        load = "view" if level == "qra_top" else "level"
        stem = f"{level}.{mode}_{corner}"
        case = f"{level}.{mode}.{corner}"
        label = f"{level} {mode} {PROCESS[corner]}"
        references = read_delivered(options.delivered / f"{stem}.sdc", problems)
        project = read_session(options.sessions / f"{case}.project.{load}.txt", problems)
        delivered = read_session(options.sessions / f"{case}.delivered.{load}.txt", problems)
        figures = signoff_figures(options.signoff, level, mode, corner)
        signoff = f"{figures[0]:14.3f} {figures[1]:8.3f}" if figures else f"{'-':>14} {'-':>8}"
        if project is None or delivered is None:
            print(f"{level:9} {mode:5} {PROCESS[corner]:6} {load:5} | session missing or failed | {signoff}")
            continue
        columns = []
        for check in ("setup", "hold"):
            before, after = project["worst"][check], delivered["worst"][check]
            columns.append(f"{before:14.3f} {after:9.3f} {after - before:6.3f}" if check == "setup"
                           else f"{before:13.3f} {after:9.3f} {after - before:6.3f}")
            if abs(after - before) > TOLERANCE:
                problems.append(f"{label}: worst {check} is {after:.3f} ps with the hand-off SDC and {before:.3f} ps "
                                "with the project's")
        difference, bus = bus_differences(project, delivered, problems, label, strict=True)
        print(f"{level:9} {mode:5} {PROCESS[corner]:6} {load:5} | {columns[0]} | {columns[1]} | "
              f"{len(project['bus']):5} {difference:7.3f} {bus:<32.32} | {signoff}")
        for clock, (pin, late, early) in project["reference"].items():
            if clock not in references:
                problems.append(f"{label}: the hand-off SDC names no reference register for {clock}")
                continue
            named, folded_late, folded_early = references[clock]
            if named != pin or abs(folded_late - late) > 0.001 or abs(folded_early - early) > 0.001:
                problems.append(f"{label}: {clock} reference {pin} at {late:.3f}/{early:.3f} ps, the hand-off SDC "
                                f"folds {named} at {folded_late:.3f}/{folded_early:.3f} ps")

    if options.information:
        print()
        print("For information: the top with the same hand-off SDCs, flat (tile netlist and SPEF in every copy) and")
        print("through the tile's late and early views. Flat, the project's SDC chooses its reference register among")
        print("every register of the design, the tiles' included, so each bus may differ by that register's shift;")
        print("the residual is what remains of a bus's difference after it.")
        header = (f"{'mode':5} {'corner':6} {'load':5} | {'setup: project':>14} {'hand-off':>9} {'diff':>7} | "
                  f"{'hold: project':>13} {'hand-off':>9} {'diff':>7} | {'largest bus difference':<40} | "
                  f"{'residual':>8} | flat clk reference, late/early")
        print(header)
        print("-" * len(header))
        for level, mode, corner in cases:
            if level != "qra_top":
                continue
            case = f"{level}.{mode}.{corner}"
            references = read_delivered(options.delivered / f"{level}.{mode}_{corner}.sdc", [])
            for load in ("flat", "early"):
                information = []
                project = read_session(options.sessions / f"{case}.project.{load}.txt", information) if load == "flat" else None
                delivered = read_session(options.sessions / f"{case}.delivered.{load}.txt", information)
                if delivered is None or (load == "flat" and project is None):
                    print(f"{mode:5} {PROCESS[corner]:6} {load:5} | {'; '.join(information)}")
                    problems.extend(information)
                    continue
                columns = []
                for check in ("setup", "hold"):
                    after = delivered["worst"][check]
                    width = 14 if check == "setup" else 13
                    if project:
                        before = project["worst"][check]
                        columns.append(f"{before:{width}.3f} {after:9.3f} {after - before:7.3f}")
                    else:
                        columns.append(f"{'-':>{width}} {after:9.3f} {'-':>7}")
                buses = f"{'-':<40}"
                residual = f"{'-':>8}"
                reference = ""
                if project:
                    difference, bus = bus_differences(project, delivered, [], "", strict=False)
                    buses = f"{difference:7.3f} {bus:<32.32}"
                    residual = f"{shift_residual(project, delivered, references):8.3f}"
                    if "clk" in project["reference"]:
                        pin, late, early = project["reference"]["clk"]
                        reference = f"{pin} {late:.3f}/{early:.3f}"
                print(f"{mode:5} {PROCESS[corner]:6} {load:5} | {columns[0]} | {columns[1]} | {buses} | {residual} | {reference}")

    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: every worst slack and every bus's worst slack with the hand-off SDCs is within {TOLERANCE:g} ps of "
          f"the project's SDCs in {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
