#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
"""Hold a placed level and the flow's settings to the floorplan and scan rules."""

import argparse
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["dbf_tile", "dbf_top"])
parser.add_argument("--floorplan", required=True, help="floorplan database (.odb) or DEF")
parser.add_argument("--placed", required=True, help="placed database (.odb) or DEF")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs for a DEF input")
parser.add_argument("--limits", required=True)
parser.add_argument("--routing-layers", required=True, help="the flow's signal layers, as M2-M5")
parser.add_argument("--wrappers", help="wrapper instance paths written by synthesis")
parser.add_argument("--utilization", type=float, default=0.58)
parser.add_argument("--channel", type=float, default=10.0)
parser.add_argument("--pin-channel", type=float, default=5.0)
args = parser.parse_args()

failures = []


def check(rule, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
    if not passed:
        failures.append(rule)


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return block


block = load(args.placed)
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / units


def layer_number(name):
    return int(name[1:])


def cell_area(design):
    area = 0.0
    for inst in design.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE":
            area += master.getWidth() * master.getHeight()
    return area / units / units


# routing layers
limits = tomllib.load(open(args.limits, "rb"))
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
flow_top = args.routing_layers.split("-")[1]
check("routing layers", flow_top == top_layer, f"flow routes signals to {flow_top}, the limit is {top_layer}")

signal_pins = {}
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        check("pins placed", False, f"{bterm.getName()} has no shape")
        continue
    layers = {box.getTechLayer().getName() for box in boxes}
    if bterm.getSigType() in ("POWER", "GROUND"):
        check("supply pins", layers == {supply_layer}, f"{bterm.getName()} on {sorted(layers)}")
    else:
        signal_pins[bterm.getName()] = boxes[0]
        if max(layer_number(name) for name in layers) > layer_number(top_layer):
            check("pin layers", False, f"{bterm.getName()} on {sorted(layers)} above {top_layer}")
check("pin layers", "pin layers" not in failures, f"all signal pins at or below {top_layer}")


def side(box):
    edges = {
        "north": box.yMax() == die.yMax(),
        "south": box.yMin() == die.yMin(),
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
    }
    found = [name for name, touching in edges.items() if touching]
    return found[0] if found else "inside"


def centre_x(box):
    return um((box.xMin() + box.xMax()) / 2)


def centre_y(box):
    return um((box.yMin() + box.yMax()) / 2)


macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK"]

if args.level == "dbf_tile":
    # outline and utilization
    width = um(die.dx())
    height = um(die.dy())
    check("square", abs(width - height) < 0.01, f"die {width:.2f} x {height:.2f} um")
    start = load(args.floorplan)
    start_core = start.getCoreArea()
    utilization = cell_area(start) / um(start_core.dx()) / um(start_core.dy())
    check("starting utilization", abs(utilization - args.utilization) <= 0.02,
          f"{utilization:.3f} against {args.utilization:.2f}")
    print(f"note: placed utilization {cell_area(block) / um(core.dx()) / um(core.dy()):.3f}")

    # pins on the spine edge, clk in the middle
    wrong = [name for name, box in signal_pins.items() if side(box) != "north"]
    check("pin side", not wrong, f"{len(wrong)} pins off the north edge {wrong[:4]}")
    if "clk" in signal_pins:
        offset = abs(centre_x(signal_pins["clk"]) - um(die.xMin() + die.xMax()) / 2)
        check("clock pin", offset <= 1.0, f"clk {offset:.2f} um from the middle of the edge")
    else:
        check("clock pin", False, "no clk pin")

    # keep-out: the core margin
    outside = [inst.getName() for inst in cells if inst.getMaster().getType() == "CORE"
               and not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                        and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    check("keep-out", not outside, f"{len(outside)} cells outside the core")
    check("macros", not macros, f"{len(macros)} macros in the tile")
else:
    width = um(die.dx())
    height = um(die.dy())
    check("outline", abs(width - 2 * height) < 0.5, f"die {width:.2f} x {height:.2f} um")

    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "dbf_tile"),
                   key=lambda inst: inst.getName())
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
    check("macro count", len(tiles) == 8 and len(srams) == 10, f"{len(tiles)} tiles, {len(srams)} SRAMs")

    # macro orientation and rows
    middle = um(die.yMin() + die.yMax()) / 2
    for index, tile in enumerate(tiles):
        north = index >= 4
        box = tile.getBBox()
        orient = tile.getOrient()
        row_ok = (centre_y(box) > middle) == north
        check("tile placement", orient == ("MX" if north else "R0") and row_ok,
              f"{tile.getName()} {orient} at y {um(box.yMin()):.2f}")
    order_ok = all(tiles[row + k].getBBox().xMin() < tiles[row + k + 1].getBBox().xMin()
                   for row in (0, 4) for k in range(3)) if len(tiles) == 8 else False
    check("tile order", order_ok, "tiles 0 to 3 and 4 to 7 west to east")
    for sram in srams:
        check("SRAM orientation", sram.getOrient() in ("R0", "MY"), f"{sram.getName()} {sram.getOrient()}")

    # channels
    if len(tiles) == 8:
        for row in (0, 4):
            for left, right in ((row, row + 1), (row + 2, row + 3)):
                gap = um(tiles[right].getBBox().xMin() - tiles[left].getBBox().xMax())
                check("plain channels", 0 <= gap <= args.channel, f"{gap:.2f} um between tiles {left} and {right}")
        column_west = tiles[1].getBBox().xMax()
        column_east = tiles[2].getBBox().xMin()
        inside = all(column_west <= sram.getBBox().xMin() and sram.getBBox().xMax() <= column_east
                     for sram in srams)
        check("centre column", inside, f"SRAMs between tiles 1 and 2, {um(column_east - column_west):.2f} um")

    # pin channels: the free space in front of each SRAM's pin edge
    for sram in srams:
        box = sram.getBBox()
        pin_x = box.xMin() if sram.getOrient() == "R0" else box.xMax()
        nearest = None
        for other in macros:
            if other is sram:
                continue
            other_box = other.getBBox()
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if sram.getOrient() == "R0" and other_box.xMax() <= pin_x:
                gap = pin_x - other_box.xMax()
            elif sram.getOrient() == "MY" and other_box.xMin() >= pin_x:
                gap = other_box.xMin() - pin_x
            else:
                continue
            nearest = gap if nearest is None else min(nearest, gap)
        check("pin channels", nearest is not None and um(nearest) >= 0.8 * args.pin_channel,
              f"{sram.getName()} has {um(nearest) if nearest is not None else 0:.2f} um in front of its pins")

    # keep-outs: no cell inside a macro
    def overlaps(first, second):
        return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
                and first.yMin() < second.yMax() and second.yMin() < first.yMax())

    boxes = [macro.getBBox() for macro in macros]
    overlapping = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), box) for box in boxes)]
    check("keep-out", not overlapping, f"{len(overlapping)} cells over macros")

    # pin sides
    column_range = (um(tiles[1].getBBox().xMax()), um(tiles[2].getBBox().xMin())) if len(tiles) == 8 else (0, 0)
    rules = [
        (r"sample_", "south", True),
        (r"up_", "west", False),
        (r"dn_", "east", False),
        (r"cfg_|scan_|test_mode|rst_n", "north", True),
    ]
    for pattern, edge, in_column in rules:
        wrong = []
        for name, box in signal_pins.items():
            if not re.match(pattern, name) or name == "clk":
                continue
            placed_ok = side(box) == edge
            if in_column:
                placed_ok = placed_ok and column_range[0] <= centre_x(box) <= column_range[1]
            if not placed_ok:
                wrong.append(name)
        check("pin side", not wrong, f"{pattern} {edge}: {len(wrong)} misplaced {wrong[:4]}")
    clk = signal_pins.get("clk")
    corner_ok = clk is not None and centre_x(clk) <= 10 and centre_y(clk) <= 10
    check("clock pin", corner_ok, "clk at the south-west corner")


# scan chains
def wrapper_paths(module):
    if not args.wrappers:
        return []
    paths = []
    for line in open(args.wrappers):
        fields = line.split()
        if len(fields) == 2 and fields[0] == module:
            paths.append(fields[1])
    return paths


def plain(inst):
    return inst.getName().replace("\\", "")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFFHQN"))


def single_input_cell(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        pin = "CLK" if source.getMaster().getName().startswith("ICG") else "A"
        iterm = source.findITerm(pin)
        net = iterm.getNet() if iterm else None
    return None


def next_in_chain(net, out_port):
    """The scan input or scan output that a chain net reaches through buffers."""
    frontier = [net]
    seen = set()
    while frontier:
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            if any(bterm.getName() == out_port for bterm in current.getBTerms()):
                return "out"
            for iterm in loads(current):
                inst = iterm.getInst()
                if is_flop(inst) and iterm.getMTerm().getName() == "SI":
                    return inst
                if single_input_cell(inst):
                    following.append(inst.findITerm("Y").getNet())
        frontier = following
    return None


def trace(start_net, out_port):
    chain = []
    net = start_net
    for _ in range(100000):
        step = next_in_chain(net, out_port)
        if step == "out":
            return chain, True
        if step is None or step in chain:
            return chain, False
        chain.append(step)
        net = step.findITerm("QN").getNet()
    return chain, False


expected = {"dbf_tile": {"clk": [0, 1, 2, 3]}, "dbf_top": {"clk": [4, 5], "cfg_clk": [6]}}[args.level]
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
first_stages = set()
for path in wrapper_paths("sync_bit"):
    members = [inst for inst in block.getInsts() if is_flop(inst) and plain(inst).startswith(path)]
    for inst in members:
        feeders = set()
        frontier = [inst.findITerm("D").getNet()]
        for _ in range(3):
            following = []
            for net in frontier:
                source = driver(net)
                if source is None:
                    continue
                feeders.add(source.getName())
                following += [iterm.getNet() for iterm in source.getITerms()
                              if iterm.isInputSignal() and iterm.getNet()]
            frontier = following
        if not any(other.getName() in feeders for other in members if other is not inst):
            first_stages.add(inst.getName())

for clock, chains in expected.items():
    for index in chains:
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            check("chains", False, f"no scan_in[{index}]")
            continue
        chain, closed = trace(scan_in.getNet(), f"scan_out[{index}]")
        roots = {clock_root(inst) for inst in chain}
        check("chains", closed and chain and roots == {clock},
              f"scan_in[{index}] to scan_out[{index}]: {len(chain)} flops on {sorted(map(str, roots))}")
        if chain:
            check("chain end", chain[-1].getName() not in first_stages,
                  f"scan_out[{index}] after {chain[-1].getName()}")
        chained.update(inst.getName() for inst in chain)

missing = scan_flops - chained
check("chains cover", not missing, f"{len(scan_flops)} scan flops, {len(missing)} outside the chains")
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
reset_syncs = wrapper_paths("reset_sync")
unscanned = [plain(inst) for inst in plain_flops if not any(plain(inst).startswith(path) for path in reset_syncs)]
check("scan", not unscanned, f"{len(plain_flops)} plain flops, {len(unscanned)} outside the reset synchronizers")
scanned_syncs = [name for name in scan_flops if any(name.replace("\\", "").startswith(path) for path in reset_syncs)]
check("reset synchronizers", not scanned_syncs, f"{len(scanned_syncs)} reset synchronizer flops scanned")

print(f"{'FAIL' if failures else 'PASS'} floorplan and scan rules for {args.level}: {len(failures)} failed")
sys.exit(1 if failures else 0)
