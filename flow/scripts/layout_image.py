import os
import re
import sys

import odb

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import pya

database = os.environ["IMAGE_DB"]
image_file = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))

if not os.path.isfile(database):
    sys.exit("layout_image: no database " + database)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
micron = block.getDbUnitsPerMicron()
app = pya.QGuiApplication(["layout_image"])


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def text_width(text, size, bold=False):
    return pya.QFontMetricsF(font(size, bold)).width(text)


def pen(colour, line_width=1.0, style=None):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(line_width)
    if style is not None:
        result.setStyle(style)
    return result


# port groups, first match wins
port_groups = [
    (r"link(\d+)_", r"link \1"),
    (r"rel_", "release"),
    (r"bm_", "bitmap"),
    (r".*(_clk|_rst_n)$", "clocks and resets"),
    (r"ring_", "ring"),
    (r"scan_|test_mode", "scan"),
    (r"rate_", "rate control"),
]
palette = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf",
           "#8c564b", "#e377c2", "#7f7f7f", "#bcbd22"]


def port_group(name):
    for pattern, label in port_groups:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return name.split("_")[0]


# ports by side
sides = {"W": [], "E": [], "S": [], "N": []}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        if box.xMin() <= die.xMin():
            sides["W"].append(((box.yMin() + box.yMax()) // 2, term.getName()))
        elif box.xMax() >= die.xMax():
            sides["E"].append(((box.yMin() + box.yMax()) // 2, term.getName()))
        elif box.yMin() <= die.yMin():
            sides["S"].append(((box.xMin() + box.xMax()) // 2, term.getName()))
        elif box.yMax() >= die.yMax():
            sides["N"].append(((box.xMin() + box.xMax()) // 2, term.getName()))

groups = []
runs = {}
for side, pins in sides.items():
    runs[side] = []
    for position, name in sorted(pins):
        group = port_group(name)
        if group not in groups:
            groups.append(group)
        if runs[side] and runs[side][-1]["group"] == group:
            runs[side][-1]["end"] = position
            runs[side][-1]["count"] += 1
        else:
            runs[side].append({"group": group, "start": position, "end": position, "count": 1})
    for run in runs[side]:
        run["text"] = [run["group"], "%d pin%s" % (run["count"], "" if run["count"] == 1 else "s")]
        run["width"] = max(text_width(run["text"][0], 11, True), text_width(run["text"][1], 10)) + 4

# page geometry
# The side margins fit the widest west and east label, and the rows of
# south and north labels are counted before the page height is known.
label_height = 28
left = max([60] + [run["width"] + 18 for run in runs["W"]])
right = max([60] + [run["width"] + 18 for run in runs["E"]])
scale = (width - left - right) / die.dx()


def px(x):
    return left + (x - die.xMin()) * scale


def stack(boxes):
    placed = []
    for box in boxes:
        while any(box.intersects(other) for other in placed):
            box.translate(0, label_height)
        placed.append(box)
    return max([0] + [box.bottom for box in placed])


for side in ("S", "N"):
    for run in runs[side]:
        centre = min(max((px(run["start"]) + px(run["end"])) / 2, run["width"] / 2 + 2),
                     width - run["width"] / 2 - 2)
        run["box"] = pya.QRectF(centre - run["width"] / 2, 12, run["width"], label_height)
south_depth = stack([run["box"] for run in runs["S"]])
north_depth = stack([run["box"] for run in runs["N"]])

top = 30 + north_depth
bottom = max(24, south_depth) + 34
height = int(top + bottom + die.dy() * scale + 0.5)


def py(y):
    return top + (die.yMax() - y) * scale


def frame(box):
    return pya.QRectF(px(box.xMin()), py(box.yMax()), (box.xMax() - box.xMin()) * scale,
                      (box.yMax() - box.yMin()) * scale)


for side in ("W", "E"):
    for run in runs[side]:
        centre = (py(run["start"]) + py(run["end"])) / 2
        x = px(die.xMin()) - 13 - run["width"] if side == "W" else px(die.xMax()) + 13
        run["box"] = pya.QRectF(x, centre - label_height / 2, run["width"], label_height)
    stack([run["box"] for run in runs[side]])
for run in runs["S"]:
    run["box"].translate(0, py(die.yMin()))
for run in runs["N"]:
    run["box"] = pya.QRectF(run["box"].left, py(die.yMax()) - run["box"].bottom, run["width"], label_height)

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)

# cell density
# Cell area is binned on a square of eight rows, so the map shows where
# logic gathers rather than single cells, which are below a pixel here.
row_height = next(iter(block.getRows())).getSite().getHeight()
bin_size = 8 * row_height
columns = -(-core.dx() // bin_size)
lines = -(-core.dy() // bin_size)
area = [[0] * columns for _ in range(lines)]
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
        continue
    cell_count += 1
    box = inst.getBBox()
    x0 = box.xMin() - core.xMin()
    x1 = box.xMax() - core.xMin()
    y0 = box.yMin() - core.yMin()
    y1 = box.yMax() - core.yMin()
    for j in range(max(0, y0 // bin_size), min(lines, (y1 - 1) // bin_size + 1)):
        dy = min(y1, (j + 1) * bin_size) - max(y0, j * bin_size)
        for i in range(max(0, x0 // bin_size), min(columns, (x1 - 1) // bin_size + 1)):
            dx = min(x1, (i + 1) * bin_size) - max(x0, i * bin_size)
            area[j][i] += dx * dy

low = (255, 255, 255)
high = (62, 98, 158)


def shade(fraction):
    fraction = max(0.0, min(1.0, fraction))
    return pya.QColor(*(int(a + (b - a) * fraction) for a, b in zip(low, high)))


painter.setPen(pya.Qt.NoPen)
for j in range(lines):
    for i in range(columns):
        if area[j][i] == 0:
            continue
        x0 = core.xMin() + i * bin_size
        y0 = core.yMin() + j * bin_size
        box = odb.Rect(x0, y0, min(x0 + bin_size, core.xMax()), min(y0 + bin_size, core.yMax()))
        painter.setBrush(pya.QBrush(shade(area[j][i] / (box.dx() * box.dy()))))
        painter.drawRect(frame(box).adjusted(0, 0, 0.6, 0.6))

# outlines and keep-outs
keep_out = pya.QBrush(pya.QColor("#d04040"), pya.Qt.BDiagPattern)
painter.setBrush(keep_out)
painter.setPen(pen("#d04040", 0.6))
for blockage in block.getBlockages():
    painter.drawRect(frame(blockage.getBBox()))
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#909090", 1.0, pya.Qt.DashLine))
painter.drawRect(frame(core))
painter.setPen(pen("#000000", 1.5))
painter.drawRect(frame(die))


# macros
def macro_name(inst):
    name = inst.getName().replace("\\", "")
    unit = re.sub(r"^u_", "", name.split(".")[0]).split("_")[0]
    bank = re.search(r"\[(\d+)\]", name)
    return unit + (" bank " + bank.group(1) if bank else "")


macro_fills = ["#f2d7a6", "#c9e3c0", "#c8d6ee", "#efc7d4"]
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
masters = []
for inst in macros:
    if inst.getMaster().getName() not in masters:
        masters.append(inst.getMaster().getName())

for inst in macros:
    master = inst.getMaster().getName()
    rect = frame(inst.getBBox())
    painter.setPen(pen("#404040", 1.2))
    painter.setBrush(pya.QBrush(pya.QColor(macro_fills[masters.index(master) % len(macro_fills)])))
    painter.drawRect(rect)

    text = [macro_name(inst), "%s %s" % (re.sub(r"^fake", "", master).replace("_", " "), inst.getOrient())]
    vertical = rect.height > rect.width
    length = rect.height if vertical else rect.width
    size = 11
    while size > 6 and max(text_width(line, size, True) for line in text) > length - 6:
        size -= 1
    painter.save()
    painter.translate(rect.center())
    if vertical:
        painter.rotate(-90)
        rect = pya.QRectF(-rect.height / 2, -rect.width / 2, rect.height, rect.width)
    else:
        rect = pya.QRectF(-rect.width / 2, -rect.height / 2, rect.width, rect.height)
    painter.setPen(pen("#000000"))
    painter.setFont(font(size, True))
    painter.drawText(rect.adjusted(0, 0, 0, -size * 1.2), int(pya.Qt.AlignCenter), text[0])
    painter.setFont(font(size))
    painter.drawText(rect.adjusted(0, size * 1.2, 0, 0), int(pya.Qt.AlignCenter), text[1])
    painter.restore()

# cells named in IMAGE_MARKED (one name first on each line), such as an
# ECO's new cells, as dots over the density
marked = []
if os.environ.get("IMAGE_MARKED"):
    for line in open(os.environ["IMAGE_MARKED"]):
        if line.split():
            inst = block.findInst(line.split()[0])
            if inst is None:
                sys.exit("layout_image: no cell " + line.split()[0])
            marked.append(inst)
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(pya.QColor("#e8590c")))
for inst in marked:
    centre = frame(inst.getBBox()).center()
    painter.drawEllipse(centre, 1.3, 1.3)

# pins and side labels
for side, pins in sides.items():
    for position, name in pins:
        painter.setPen(pen(palette[groups.index(port_group(name)) % len(palette)], 1.0))
        if side == "W":
            painter.drawLine(pya.QLineF(px(die.xMin()) - 5, py(position), px(die.xMin()), py(position)))
        elif side == "E":
            painter.drawLine(pya.QLineF(px(die.xMax()), py(position), px(die.xMax()) + 5, py(position)))
        elif side == "S":
            painter.drawLine(pya.QLineF(px(position), py(die.yMin()), px(position), py(die.yMin()) + 5))
        else:
            painter.drawLine(pya.QLineF(px(position), py(die.yMax()) - 5, px(position), py(die.yMax())))

    for run in runs[side]:
        if side in ("W", "E"):
            x = px(die.xMin()) - 9 if side == "W" else px(die.xMax()) + 9
            tick = 3 if side == "W" else -3
            bracket = [pya.QLineF(x, py(run["start"]), x, py(run["end"])),
                       pya.QLineF(x, py(run["start"]), x + tick, py(run["start"])),
                       pya.QLineF(x, py(run["end"]), x + tick, py(run["end"]))]
            align = pya.Qt.AlignRight if side == "W" else pya.Qt.AlignLeft
        else:
            y = py(die.yMin()) + 9 if side == "S" else py(die.yMax()) - 9
            tick = -3 if side == "S" else 3
            bracket = [pya.QLineF(px(run["start"]), y, px(run["end"]), y),
                       pya.QLineF(px(run["start"]), y, px(run["start"]), y + tick),
                       pya.QLineF(px(run["end"]), y, px(run["end"]), y + tick)]
            align = pya.Qt.AlignHCenter
        painter.setPen(pen(palette[groups.index(run["group"]) % len(palette)], 1.5))
        for line in bracket:
            painter.drawLine(line)

        box = run["box"]
        flags = (align | pya.Qt.AlignVCenter).to_i()
        painter.setPen(pen("#000000"))
        painter.setFont(font(11, True))
        painter.drawText(pya.QRectF(box.left, box.top, box.width, 15), flags, run["text"][0])
        painter.setPen(pen("#505050"))
        painter.setFont(font(10))
        painter.drawText(pya.QRectF(box.left, box.top + 14, box.width, 14), flags, run["text"][1])

# title
stage = os.path.splitext(os.path.basename(database))[0]
painter.setPen(pen("#000000"))
painter.setFont(font(13, True))
painter.drawText(pya.QPointF(left, 19), "%s floorplan (%s)" % (block.getName(), stage))
painter.setFont(font(11))
painter.drawText(pya.QRectF(0, 6, width - right, 18), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(),
                 "die %.2f x %.2f um, %d macros, %s placed cells" % (die.dx() / micron, die.dy() / micron,
                                                                     len(macros), format(cell_count, ",")))

# legend
y = height - 22
x = left
caption = "cell area in %.2f um bins:" % (bin_size / micron)
painter.setFont(font(10))
painter.setPen(pen("#000000"))
painter.drawText(pya.QPointF(x, y + 11), caption)
x += text_width(caption, 10) + 6
for step in range(11):
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(shade(step / 10)))
    painter.drawRect(pya.QRectF(x + step * 9, y + 2, 9, 11))
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#808080", 0.8))
painter.drawRect(pya.QRectF(x, y + 2, 99, 11))
painter.setPen(pen("#000000"))
painter.drawText(pya.QPointF(x + 104, y + 11), "0 to 100%")
x += 104 + text_width("0 to 100%", 10) + 20

painter.setBrush(keep_out)
painter.setPen(pen("#d04040", 0.6))
painter.drawRect(pya.QRectF(x, y + 2, 16, 11))
painter.setPen(pen("#000000"))
painter.drawText(pya.QPointF(x + 21, y + 11), "placement keep-out")
x += 21 + text_width("placement keep-out", 10) + 20

painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#909090", 1.0, pya.Qt.DashLine))
painter.drawRect(pya.QRectF(x, y + 2, 16, 11))
painter.setPen(pen("#000000"))
painter.drawText(pya.QPointF(x + 21, y + 11), "core")
x += 21 + text_width("core", 10) + 20

if marked:
    label = os.environ.get("IMAGE_MARKED_LABEL", "marked cells")
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor("#e8590c")))
    painter.drawEllipse(pya.QPointF(x + 8, y + 7.5), 2.5, 2.5)
    painter.setPen(pen("#000000"))
    painter.drawText(pya.QPointF(x + 21, y + 11), "%s (%s)" % (label, format(len(marked), ",")))
painter.end()

if not image.save(image_file, "PNG"):
    sys.exit("layout_image: cannot write " + image_file)
