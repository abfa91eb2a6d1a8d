# dbf_top supply feed points on the M9 straps, printed as sign-off's power.sources

import argparse
import math

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad-spacing", type=float, default=20.0)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


# SRAM stacks: the SRAMs that share a column
stacks = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("fakeram"):
        box = inst.getBBox()
        stack = stacks.setdefault(box.xMin(), [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        stack[1] = min(stack[1], box.yMin())
        stack[2] = max(stack[2], box.xMax())
        stack[3] = max(stack[3], box.yMax())

lines = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    straps = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != args.layer:
                continue
            vertical = wire.getDY() > wire.getDX()
            if vertical:
                centre = microns((wire.xMin() + wire.xMax()) / 2)
                low, high = microns(wire.yMin()), microns(wire.yMax())
            else:
                centre = microns((wire.yMin() + wire.yMax()) / 2)
                low, high = microns(wire.xMin()), microns(wire.xMax())
            straps.append((vertical, centre, low, high))
    if not straps:
        raise SystemExit(f"power_sources_top: no {args.layer} straps on {name}")

    # Pads sit over every strap of the rail at the pad spacing, so a denser
    # grid does not bring more pads.
    first = min(centre for _, centre, _, _ in straps)
    points = []
    over_stacks = 0
    for vertical, centre, low, high in straps:
        steps = (centre - first) / args.pad_spacing
        along = []
        if abs(steps - round(steps)) < 1e-3:
            # points every pitch along the strap, the end ones half a pitch in
            count = max(1, math.ceil((high - low) / args.pitch))
            step = (high - low) / count
            along = [low + step * (index + 0.5) for index in range(count)]

        # one more at the middle of each stack that the strap crosses
        for x_low, y_low, x_high, y_high in stacks.values():
            if vertical:
                crosses = x_low <= centre * units <= x_high
                middle = microns((y_low + y_high) / 2)
            else:
                crosses = y_low <= centre * units <= y_high
                middle = microns((x_low + x_high) / 2)
            if crosses:
                over_stacks += 1
                if not along or min(abs(middle - value) for value in along) > 1.0:
                    along.append(middle)

        for value in sorted(along):
            x, y = (centre, value) if vertical else (value, centre)
            points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
    lines.append(f"# {name}: {len(points)} points, {over_stacks} strap crossings over the SRAM stacks")
    lines.append(f"sources.{name} = [{', '.join(points)}]")

print("\n".join(lines))
