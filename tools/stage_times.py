#!/usr/bin/env python3
"""Table of the flow's stage times and peak memory, read from the stage logs of a build.

Each stage of the tile and top flows ends its log with the line of /usr/bin/time
('stage time S s, peak memory K KB'). The table lists every log of build/qra_tile/logs and
build/qra_top/logs in the order the stages ran (by the log's modification time), as RST.
A log without that line is listed as 'no time line' and makes the exit status 1.

    python3 tools/stage_times.py [BUILD_DIR]
"""
import os
import re
import sys

TIME_LINE = re.compile(r"^stage time ([0-9.]+) s, peak memory ([0-9]+) KB$")


def stages(build_dir):
    rows = []
    for level in ("qra_tile", "qra_top"):
        log_dir = os.path.join(build_dir, level, "logs")
        if not os.path.isdir(log_dir):
            raise SystemExit(f"stage_times: no folder {log_dir}")
        for name in os.listdir(log_dir):
            if not name.endswith(".log"):
                continue
            path = os.path.join(log_dir, name)
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
            match = TIME_LINE.match(lines[-1]) if lines else None
            seconds = float(match.group(1)) if match else None
            peak_kb = int(match.group(2)) if match else None
            rows.append((os.path.getmtime(path), level, name[:-4], seconds, peak_kb))
    rows.sort()
    return rows


def main():
    build_dir = sys.argv[1] if len(sys.argv) > 1 else "build"
    rows = stages(build_dir)
    status = 0
    header = ("Level", "Stage", "Time (min)", "Peak memory (GiB)")
    table = []
    for _, level, stage, seconds, peak_kb in rows:
        if seconds is None:
            table.append((level, stage, "no time line", ""))
            status = 1
        else:
            table.append((level, stage, f"{seconds / 60:.1f}", f"{peak_kb / 1024 / 1024:.1f}"))
    widths = [max(len(str(row[i])) for row in table + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    for level in ("qra_tile", "qra_top"):
        total = sum(row[3] for row in rows if row[1] == level and row[3] is not None)
        print(f"\n{level}: {total / 60:.1f} min in {sum(1 for row in rows if row[1] == level)} stages")
    return status


if __name__ == "__main__":
    sys.exit(main())
