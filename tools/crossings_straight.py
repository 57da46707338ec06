# Straight channel crossings of the nets between tiles in the routed qra_top
#
# A hop across a vertical channel and a bank crossing of the middle channel are one net, drawn as one straight
# piece on the pins' layer between aligned pins. The east turn, from tile 7's east edge to tile 8's, is routed in
# top-level metal along the east strip. The specification (Budgets, Hops between tiles) allows only wire and
# buffers between two tiles, so a connection of the turn may pass through buffers: every cell on the way must
# be a non-inverting buffer (a BUF or HB master) with one input and one output, every net on the way has one
# driver and one load and is routed to both of its pins, and the way ends at the partner pin. Anything else on
# the way, an inverter or logic among them, or a second load, fails.

import os
import re
import sys

import odb

TILE_NAME = re.compile(r"g_tile\\?\[(\d+)\\?\]")
BUFFER = re.compile(r"^(BUF|HB)[0-9a-z]*_ASAP7_75t_(R|L|SL)$")
SUPPLY = ("POWER", "GROUND")


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def microns(value):
    return value / units


def pin_layer(iterm):
    layers = {box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()}
    return layers.pop() if len(layers) == 1 else "/".join(sorted(layers))


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                # A via is named by its bottom layer, which is where it lands on a cell's pin.
                via = shape.getTechVia() or shape.getVia()
                layer = via.getBottomLayer().getName()
            else:
                layer = shape.getTechLayer().getName() if shape.getTechLayer() else piece.layer.getName()
            shapes.append((shape.isVia(), layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]


def reaches(net, iterm):
    shapes = wire_shapes(net)
    lands = iterm.getInst().getMaster().getName() != "qra_tile"
    return bool(shapes) and any(touches(shape, iterm.getBBox(), pin_layer(iterm), lands) for shape in shapes)


# Follow a net of the east turn from the first tile's output pin through buffers to the second tile's input pin.
# Returns None when the way is wire and buffers only, or the first thing that is not.
def check_turn(label, first, second):
    net, driver, buffers = first.getNet(), first, []
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.getId() != driver.getId()]
        others = [bterm.getName() for bterm in net.getBTerms()]
        if others or len(loads) != 1:
            names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads] + others
            return f"{label}: net {net.getName()} has {len(names)} loads ({', '.join(names[:3])})"
        load = loads[0]
        for pin in (driver, load):
            if not reaches(net, pin):
                return (f"{label}: the wire of net {net.getName()} does not reach "
                        f"{pin.getInst().getName()}/{pin.getMTerm().getName()}")
        if load.getId() == second.getId():
            return None
        inst = load.getInst()
        master = inst.getMaster().getName()
        if inst.getId() == second.getInst().getId():
            return f"{label}: the way reaches {second.getInst().getName()} at pin {load.getMTerm().getName()}"
        if not BUFFER.match(master):
            return f"{label}: {inst.getName()} ({master}) on the way is not a buffer"
        terms = signal_iterms(inst)
        outputs = [iterm for iterm in terms if iterm.isOutputSignal()]
        if len(terms) != 2 or len(outputs) != 1:
            return f"{label}: buffer {inst.getName()} ({master}) has {len(terms)} signal pins"
        buffers.append(inst)
        if len(buffers) > 16:
            return f"{label}: more than 16 buffers on the way"
        driver = outputs[0]
        net = driver.getNet()
        if net is None:
            return f"{label}: buffer {inst.getName()} drives no net"


# A wire on the pin's layer, or a via that lands on it (as on a standard cell's M1 pin), over the pin
def touches(shape, box, layer, via_lands=False):
    via, shape_layer, x0, y0, x1, y1 = shape
    return ((via_lands or not via) and shape_layer == layer and x0 <= box.xMax() and x1 >= box.xMin()
            and y0 <= box.yMax() and y1 >= box.yMin())


# Pins that face each other across a channel, and one straight segment on one layer between them.
# Along is the axis of the hop (0 for x, 1 for y) and across the other one.
def check_straight(label, net, first, second, along):
    across = 1 - along
    first_box, second_box = first.getBBox(), second.getBBox()
    first_tile, second_tile = first.getInst().getBBox(), second.getInst().getBBox()
    low = lambda box: (box.xMin(), box.yMin())[along]
    high = lambda box: (box.xMax(), box.yMax())[along]
    if high(first_tile) <= low(second_tile):
        start, end = high(first_tile), low(second_tile)
        faces = high(first_box) == start and low(second_box) == end
    else:
        start, end = high(second_tile), low(first_tile)
        faces = high(second_box) == start and low(first_box) == end
    if not faces:
        return f"{label}: a pin is not on the edge facing the channel"
    if center(first_box)[across] != center(second_box)[across]:
        axis = "y" if across else "x"
        return (f"{label}: pins misaligned, {axis} = {microns(center(first_box)[across]):.3f} and "
                f"{microns(center(second_box)[across]):.3f} um")
    layer = pin_layer(first)
    if pin_layer(second) != layer:
        return f"{label}: pins on {layer} and {pin_layer(second)}"

    shapes = wire_shapes(net)
    if not shapes:
        return f"{label}: net {net.getName()} is not routed"
    # A one-track jog moves a piece a whole pitch off the pins, so one pin width either side is enough slack.
    width = (first_box.xMax() - first_box.xMin(), first_box.yMax() - first_box.yMin())[across]
    band_low = (first_box.xMin(), first_box.yMin())[across] - width
    band_high = (first_box.xMax(), first_box.yMax())[across] + width
    for via, shape_layer, *box in shapes:
        if via:
            return f"{label}: net {net.getName()} changes layer at ({microns(box[0]):.3f}, {microns(box[1]):.3f})"
        if shape_layer != layer:
            return f"{label}: net {net.getName()} runs on {shape_layer}, its pins on {layer}"
        if box[across] < band_low or box[2 + across] > band_high:
            return (f"{label}: net {net.getName()} jogs off the pins' track at "
                    f"({microns(box[0]):.3f}, {microns(box[1]):.3f})")
    covered = start
    for box in sorted((shape[2:] for shape in shapes), key=lambda box: box[along]):
        if box[along] > covered:
            break
        covered = max(covered, box[2 + along])
    if covered < end:
        return f"{label}: net {net.getName()} leaves a gap in the channel at {microns(covered):.3f} um"
    return None


if len(sys.argv) != 2:
    print("usage: openroad -python -exit tools/crossings_straight.py TOP_DATABASE.odb")
    sys.exit(2)
database = sys.argv[1]
if not os.path.isfile(database):
    print(f"FAIL: missing {database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"FAIL: {database} holds no design")
    sys.exit(1)
units = block.getDbUnitsPerMicron()

# Tile copies by index
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "qra_tile":
        match = TILE_NAME.search(inst.getName())
        if not match:
            print(f"FAIL: tile instance {inst.getName()} has no index in its name")
            sys.exit(1)
        tiles[int(match.group(1))] = inst
count = len(tiles)
if count < 2 or count % 2 or sorted(tiles) != list(range(count)):
    print(f"FAIL: tile indices {sorted(tiles)} are not 0 to an odd number")
    sys.exit(1)
half = count // 2
terms = [mterm.getName() for mterm in tiles[0].getMaster().getMTerms()]

# Expected pairs of pins: chain and row bus east to the next tile, bank bus of a north tile to the feedthrough
# of the south tile in its column.
pairs = []
for index in range(count - 1):
    kind = "east turn" if index == half - 1 else "hop"
    for name in terms:
        if name.startswith(("chain_out_", "row_out_data")):
            partner = name.replace("chain_out_", "chain_in_").replace("row_out_data", "row_in_data")
            pairs.append((kind, index, name, index + 1, partner))
for north in range(half, count):
    for name in terms:
        if name.startswith("bank_"):
            pairs.append(("column", north, name, count - 1 - north, "ft_n_" + name[len("bank_"):]))

failures = []
totals = {}
buffered = 0
for kind, first_index, first_name, second_index, second_name in pairs:
    first = tiles[first_index].findITerm(first_name)
    second = tiles[second_index].findITerm(second_name)
    label = f"tile {first_index} {first_name} -> tile {second_index} {second_name}"
    totals.setdefault(kind, [0, 0])[0] += 1
    if first is None or second is None:
        failures.append(f"{label}: pin missing on the tile master")
        continue
    net = first.getNet()
    if net is None or second.getNet() is None:
        failures.append(f"{label}: a pin is on no net")
        continue
    if kind == "east turn":
        # The turn runs in top metal along the east strip, through buffers where the flow put them.
        problem = check_turn(label, first, second)
        if problem is None and net.getId() != second.getNet().getId():
            buffered += 1
    elif net.getId() != second.getNet().getId():
        problem = f"{label}: the pins are not on one net"
    else:
        others = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                  if iterm.getId() not in (first.getId(), second.getId())]
        others += [bterm.getName() for bterm in net.getBTerms()]
        if others:
            problem = f"{label}: net {net.getName()} also reaches {', '.join(others[:3])}"
        else:
            problem = check_straight(label, net, first, second, 0 if kind == "hop" else 1)
    if problem:
        failures.append(problem)
    else:
        totals[kind][1] += 1

print(f"{database}: {count} tiles")
for kind, text in (("hop", "straight hops across vertical channels"),
                   ("column", "straight bank crossings of the middle channel"),
                   ("east turn", "east-turn connections through wire and buffers only")):
    checked, passed = totals.get(kind, [0, 0])
    print(f"  {text}: {passed} of {checked}")
print(f"  east-turn connections that pass through buffers: {buffered}")
if not pairs:
    failures.append("no pairs of tile pins found")
for failure in failures[:50]:
    print(f"FAIL: {failure}")
if failures:
    if len(failures) > 50:
        print(f"FAIL: {len(failures) - 50} more, {len(failures)} in all")
    sys.exit(1)
print("PASS: every net between tiles crosses its channel straight, and the east turn is wire and buffers only")
