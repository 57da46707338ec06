"""Hop slacks through the tile's Liberty view against flat timing, one corner a call."""
import re
import sys

HOP = re.compile(r"^(\d+) -> (\d+)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)(\s+east turn)?$")


def hops(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {log}: {error}")
    table = {}
    east = None
    inside = False
    for line in lines:
        if line.startswith("hop ") and "setup (ps)" in line:
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("worst ") or line.startswith("east turn") or line.startswith("note:"):
            continue
        if line.startswith("PASS:") or line.startswith("FAIL:"):
            inside = False
            continue
        match = HOP.match(line)
        if not match:
            sys.exit(f"FAIL: {log}: unparsed line in the hop table: {line!r}")
        if "-" in (match.group(3), match.group(4)):
            sys.exit(f"FAIL: {log}: hop {match.group(1)} has no path")
        hop = (int(match.group(1)), int(match.group(2)))
        table[hop] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
        if match.group(5):
            east = hop
    if not table:
        sys.exit(f"FAIL: {log} holds no hop table, so the session did not finish")
    if east is None:
        sys.exit(f"FAIL: {log} names no east turn")
    return table, east


corner, view_log, flat_log = sys.argv[1], sys.argv[2], sys.argv[3]
view, view_east = hops(view_log)
flat, flat_east = hops(flat_log)
if set(view) != set(flat) or view_east != flat_east:
    sys.exit(f"FAIL: {view_log} and {flat_log} list different hops")

# Worst of each way and the east turn, view minus flat
print(f"corner {corner}: slack in ps, tile view against flat")
print(f"{'check':<14} {'view':>8} {'flat':>8} {'view - flat':>12}")
for check in ("setup", "hold"):
    worst_view = min(view[hop][check] for hop in view)
    worst_flat = min(flat[hop][check] for hop in flat)
    print(f"{'worst ' + check:<14} {worst_view:8.1f} {worst_flat:8.1f} {worst_view - worst_flat:12.1f}")
    east_view = view[view_east][check]
    east_flat = flat[flat_east][check]
    print(f"{'east ' + check:<14} {east_view:8.1f} {east_flat:8.1f} {east_view - east_flat:12.1f}")

# A hop that the view reads better than flat timing is a fault of the view.
optimistic = [(hop, check, view[hop][check] - flat[hop][check])
              for hop in sorted(view) for check in ("setup", "hold")
              if view[hop][check] > flat[hop][check]]
for (source, sink), check, excess in optimistic:
    print(f"FAIL: hop {source} -> {sink} {check} reads {excess:.1f} ps better through the view")
if optimistic:
    sys.exit(1)
print(f"PASS: no hop reads better through the view at {corner}")
