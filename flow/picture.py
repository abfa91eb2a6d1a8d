# Layout picture of a placed or routed DEF, cells shaded by RTL unit
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=... -rd lefs="..." -rd images="PATH:WIDTH ..."
#   [-rd depth=1] -r flow/picture.py

import collections
import re
import sys

import pya

depth = int(globals().get("depth", "1"))
register_masters = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
images = [item.rsplit(":", 1) for item in images.split()]

# Nets this wide (resets, scan enable, test mode) say nothing about where a
# cell belongs, so they carry no vote.
fanout_limit = 48

# Units below this share of the cell area are drawn as one colour.
minor_share = 0.01

# hues as dark and light shades
hues = [("#1f78b4", "#a6cee3"), ("#33a02c", "#b2df8a"), ("#e31a1c", "#fb9a99"), ("#ff7f00", "#fdbf6f"),
        ("#6a3d9a", "#cab2d6"), ("#b15928", "#dfc27d"), ("#17becf", "#9edae5"), ("#bcbd22", "#dbdb8d"),
        ("#e377c2", "#f7b6d2"), ("#393b79", "#9c9ede")]
other_colour = "#c8c8c8"
clock_colour = "#404040"
pin_colour = "#000000"
strap_colour = "#2060c0"
strap_alpha = 28


def fail(message):
    print(f"[ERROR] picture: {message}")
    sys.exit(1)


# LEF: size and class of every master
masters = {}
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
if not masters:
    fail(f"no MACRO in {lefs}")


# DEF
# Only the head of each net (its connections and USE) is parsed, because the
# routing after it is most of the file.
def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def unescape(name):
    return name.replace("\\", "")


def statements(handle):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


design = None
units_per_micron = 1000.0
die = []
components = {}
pins = []
straps = []
nets = []
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
with open(globals()["def"]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design = words[1]
        elif keyword == "UNITS":
            units_per_micron = float(words[3])
        elif keyword == "DIEAREA":
            die = points(line)

        elif keyword == "COMPONENTS":
            for statement in statements(handle):
                words = statement.split()
                found = placement.search(statement)
                if found is None:
                    continue
                x, y, orient = int(found[1]), int(found[2]), found[3]
                master = masters.get(words[2])
                if master is None or master["size"] is None:
                    fail(f"no LEF size for {words[2]}")
                width, height = (round(size * units_per_micron) for size in master["size"])
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                components[unescape(words[1])] = {"master": words[2], "class": master["class"],
                                                  "box": (x, y, x + width, y + height)}

        elif keyword == "PINS":
            for statement in statements(handle):
                shapes = []
                for part in re.split(r"\+\s*PORT", statement):
                    rectangles = re.findall(r"\+\s*LAYER\s+\S+\s*((?:\([^)]*\)\s*){2})", part)
                    found = placement.search(part)
                    if found is None:
                        continue
                    for rectangle in rectangles:
                        corners = [transform(x, y, found[3]) for x, y in points(rectangle)]
                        xs = [int(found[1]) + x for x, _ in corners]
                        ys = [int(found[2]) + y for _, y in corners]
                        shapes.append((min(xs), min(ys), max(xs), max(ys)))
                if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
                    pins.extend(shapes)

        elif keyword == "SPECIALNETS":
            for statement in statements(handle):
                for wire in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
                    words = wire.split()
                    if "FOLLOWPIN" in words[:6] or not re.fullmatch(r"\d+", words[1]):
                        continue
                    path = []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", wire):
                        last = path[-1] if path else (0, 0)
                        path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    straps.extend((int(words[1]), path[index], path[index + 1]) for index in range(len(path) - 1))

        elif keyword == "NETS":
            head = []
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("END NETS"):
                    break
                if stripped.startswith("- "):
                    head = [stripped]
                elif head and not stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW")):
                    head.append(stripped)
                elif head:
                    nets.append(" ".join(head))
                    head = []
                if head and stripped.endswith(";"):
                    nets.append(" ".join(head))
                    head = []

if not die or not components:
    fail(f"no DIEAREA or COMPONENTS in {globals()['def']}")
print(f"[INFO] {design}: {len(components)} components, {len(pins)} pin shapes, {len(straps)} strap segments, "
      f"{len(nets)} nets")


# units of the registers
# A register keeps its RTL path in its name (u_beam0.u_weight.out_i[3]).
# Its unit is that path down to the given depth of instances. Generate
# blocks (g_channel[1]) do not count, and their copies share one unit.
def unit_of(name, keep_index=False):
    parts = unescape(name).split(".")
    path = []
    count = 0
    for part in parts[:-1] if not keep_index else parts:
        if re.search(r"\[\d+\]$", part):
            path.append(part if keep_index else re.sub(r"\[\d+\]$", "[*]", part))
            continue
        path.append(part)
        count += 1
        if count == depth:
            break
    return ".".join(path) if path else design


cells = {name: component for name, component in components.items() if component["class"].startswith("CORE")
         and not component["class"].startswith(("CORE SPACER", "CORE WELLTAP", "CORE ANTENNA"))}
macros = {name: component for name, component in components.items() if component["class"].startswith("BLOCK")}

unit = {}
for name, cell in cells.items():
    if register_masters.match(cell["master"]) and not re.fullmatch(r"_\d+_", name):
        unit[name] = unit_of(name)
if not unit:
    fail("no register keeps a hierarchical name")
registers = len(unit)

# combinational cells by net connectivity
# Every net shares one vote among the units on it, and a cell takes the unit
# with most votes over its nets. Rounds go outward from the registers.
cell_nets = collections.defaultdict(list)
net_cells = []
clock_cells = set()
signal_cells = set()
for head in nets:
    members = [unescape(name) for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0])]
    members = [name for name in members if name in cells]
    if "+ USE CLOCK" in head:
        clock_cells.update(members)
        continue
    signal_cells.update(members)
    if len(members) < 2 or len(members) > fanout_limit:
        continue
    for name in members:
        cell_nets[name].append(len(net_cells))
    net_cells.append(members)

frontier = {other for name in unit for net in cell_nets[name] for other in net_cells[net]} - unit.keys()
while frontier:
    chosen = {}
    for name in frontier:
        votes = collections.Counter()
        for net in cell_nets[name]:
            voters = [unit[other] for other in net_cells[net] if other in unit]
            for voter in voters:
                votes[voter] += 1.0 / len(voters)
        if votes:
            chosen[name] = min(votes, key=lambda key: (-votes[key], key))
    unit.update(chosen)
    frontier = {other for name in chosen for net in cell_nets[name] for other in net_cells[net]} - unit.keys()

for name in cells:
    if name not in unit:
        unit[name] = "clock tree" if name in clock_cells and name not in signal_cells else "other"
print(f"[INFO] {registers} registers seeded, {len(cells) - registers} other cells, "
      f"{sum(1 for name in unit if unit[name] == 'other')} left without a unit")

# colours
# Units that differ only in a number (u_beam0, u_beam1) share a hue, dark to
# light, so that like units read alike. Hues go to the biggest first.
special = ("clock tree", "other")
area = collections.Counter()
for name, cell in cells.items():
    x1, y1, x2, y2 = cell["box"]
    area[unit[name]] += (x2 - x1) * (y2 - y1)
total_area = sum(area.values())
for name, value in list(area.items()):
    if name not in special and value < minor_share * total_area:
        area["other"] += area.pop(name)
unit = {name: value if value in area else "other" for name, value in unit.items()}

families = collections.defaultdict(list)
for name in sorted(area):
    if name not in special:
        families[re.sub(r"\d+", "#", name)].append(name)
ranked = sorted(families.values(), key=lambda members: -sum(area[name] for name in members))
if len(ranked) > len(hues):
    fail(f"{len(ranked)} kinds of unit for {len(hues)} hues, lower the depth")


def blend(dark, light, fraction):
    channels = [int(dark[index:index + 2], 16) * (1 - fraction) + int(light[index:index + 2], 16) * fraction
                for index in (1, 3, 5)]
    return "#" + "".join(f"{round(channel):02x}" for channel in channels)


colour = {"clock tree": clock_colour, "other": other_colour}
for members, (dark, light) in zip(ranked, hues):
    for index, name in enumerate(members):
        colour[name] = blend(dark, light, 0.8 * index / max(1, len(members) - 1))
order = [name for members in ranked for name in members] + list(special)
legend = [(name, area[name] / total_area) for name in order if area[name]]
for name, share in legend:
    print(f"[INFO] {name:40s} {100 * share:5.1f}% of cell area")

# drawing
die_x1 = min(x for x, _ in die)
die_y1 = min(y for _, y in die)
die_x2 = max(x for x, _ in die)
die_y2 = max(y for _, y in die)
die_width = die_x2 - die_x1
die_height = die_y2 - die_y1


def qcolour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(max(1, int(pixels)))
    result.setBold(bold)
    return result


def draw(path, width):
    margin = max(6, width // 100)
    text_size = max(9, width // 75)
    row_height = int(text_size * 1.6)
    entries = legend + [("power straps", None), ("pins", None)]

    # The legend goes beside a squarish die and under a wide one.
    if die_width > 1.3 * die_height:
        scale = (width - 2 * margin) / die_width
        columns = 3 if width >= 900 else 2
        legend_left = margin
        legend_top = 2 * margin + die_height * scale
        column_width = (width - 2 * margin) / columns
    else:
        column_width = max(int(width * 0.28), text_size * 18)
        scale = (width - 3 * margin - column_width) / die_width
        columns = 1
        legend_left = 2 * margin + die_width * scale
        legend_top = margin
    per_column = -(-len(entries) // columns)
    height = int(max(2 * margin + die_height * scale, legend_top + (per_column + 2) * row_height + margin))

    def rectangle(box, grow=0.0):
        x1, y1, x2, y2 = box
        left = margin + (x1 - die_x1) * scale - grow
        top = margin + (die_y2 - y2) * scale - grow
        return pya.QRectF(left, top, (x2 - x1) * scale + 2 * grow, (y2 - y1) * scale + 2 * grow)

    def pen(text, line_width=1.0):
        return pya.QPen(pya.QBrush(qcolour(text)), line_width)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(qcolour("#ffffff"))
    painter = pya.QPainter(image)
    # The painter must end before the image goes, or KLayout crashes.
    try:
        painter.setRenderHint(pya.QPainter.Antialiasing, True)

        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(qcolour("#f2f2f2")))
        painter.drawRect(rectangle((die_x1, die_y1, die_x2, die_y2)))

        # standard cells
        # Smoothing is off from 5 pixels per micron up, which keeps the PNG to
        # a third of the size. Coarser pictures need it, or cell rows drop out.
        painter.setRenderHint(pya.QPainter.Antialiasing, scale * units_per_micron < 5)
        brushes = {name: pya.QBrush(qcolour(value)) for name, value in colour.items()}
        for name, cell in cells.items():
            painter.setBrush(brushes[unit[name]])
            painter.drawRect(rectangle(cell["box"]))

        painter.setRenderHint(pya.QPainter.Antialiasing, True)

        # Power straps are drawn faint, or they hide the cells.
        painter.setBrush(pya.QBrush(qcolour(strap_colour, strap_alpha)))
        for strap_width, start, end in straps:
            x1, x2 = sorted((start[0], end[0]))
            y1, y2 = sorted((start[1], end[1]))
            half = strap_width / 2
            painter.drawRect(rectangle((x1 - half, y1 - half, x2 + half, y2 + half)))

        # macros and their names
        for name, macro in sorted(macros.items()):
            box = rectangle(macro["box"])
            painter.setPen(pen("#202020", max(1.0, width / 800)))
            painter.setBrush(pya.QBrush(qcolour("#ffffff", 160)))
            painter.drawRect(box)
            upright = box.height > 1.5 * box.width
            long_side, short_side = (box.height, box.width) if upright else (box.width, box.height)
            lines = [unit_of(name, keep_index=True), macro["master"]]
            size = min(text_size * 1.2, short_side / 2.6)
            while size >= 6 and max(pya.QFontMetricsF(font(size)).horizontalAdvance(line)
                                    for line in lines) > 0.92 * long_side:
                size -= 0.5
            if size < 6:
                continue
            painter.save()
            painter.translate(box.center())
            if upright:
                painter.rotate(-90)
            painter.setPen(pen("#000000"))
            for index, line in enumerate(lines):
                painter.setFont(font(size if index == 0 else 0.8 * size, bold=index == 0))
                painter.drawText(pya.QRectF(-long_side / 2, (index - 1) * 1.2 * size, long_side, 1.2 * size),
                                 int(pya.Qt.AlignCenter), line)
            painter.restore()

        # die edge, and pins as ticks out of their edge, each at least 2 pixels wide
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.setPen(pen("#000000", max(1.0, width / 700)))
        painter.drawRect(rectangle((die_x1, die_y1, die_x2, die_y2)))
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(qcolour(pin_colour)))
        tick = 0.8 * margin / scale
        least = 1.0 / scale
        for x1, y1, x2, y2 in pins:
            side = min((x1 - die_x1, "west"), (die_x2 - x2, "east"), (y1 - die_y1, "south"), (die_y2 - y2, "north"))[1]
            if side in ("west", "east"):
                middle = (y1 + y2) / 2
                y1, y2 = min(y1, middle - least), max(y2, middle + least)
                x1, x2 = (die_x1 - tick, max(x2, die_x1)) if side == "west" else (min(x1, die_x2), die_x2 + tick)
            else:
                middle = (x1 + x2) / 2
                x1, x2 = min(x1, middle - least), max(x2, middle + least)
                y1, y2 = (die_y1 - tick, max(y2, die_y1)) if side == "south" else (min(y1, die_y2), die_y2 + tick)
            painter.drawRect(rectangle((x1, y1, x2, y2)))

        # legend
        painter.setPen(pen("#000000"))
        painter.setFont(font(text_size, bold=True))
        microns = f"{die_width / units_per_micron:.1f} x {die_height / units_per_micron:.1f} um"
        painter.drawText(pya.QPointF(legend_left, legend_top + text_size), f"{design}, {microns}")
        painter.setFont(font(text_size))
        painter.drawText(pya.QPointF(legend_left, legend_top + row_height + text_size), "unit, share of cell area")
        for index, (name, share) in enumerate(entries):
            left = legend_left + (index // per_column) * column_width
            top = legend_top + (index % per_column + 2) * row_height + 0.4 * text_size
            swatch = pya.QRectF(left, top, 1.1 * text_size, 1.1 * text_size)
            painter.setPen(pen("#606060"))
            fill = "#ffffff" if name == "power straps" else colour.get(name, pin_colour)
            painter.setBrush(pya.QBrush(qcolour(fill)))
            painter.drawRect(swatch)
            if name == "power straps":
                painter.setPen(pya.QPen(pya.Qt.NoPen))
                painter.setBrush(pya.QBrush(qcolour(strap_colour, 3 * strap_alpha)))
                painter.drawRect(pya.QRectF(left, top + 0.35 * text_size, 1.1 * text_size, 0.4 * text_size))
            painter.setPen(pen("#000000"))
            label = name if share is None else f"{name}  {100 * share:.0f}%"
            painter.drawText(pya.QPointF(left + 1.6 * text_size, top + text_size), label)

    finally:
        painter.end()
    if not image.save(path):
        fail(f"could not write {path}")
    print(f"[INFO] wrote {path} ({width} x {height})")


for path, width in images:
    draw(path, int(width))
