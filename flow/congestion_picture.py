# Congestion picture and hot spots

import csv

import pya

SUMMARY_WINDOW = 4
PICTURE_WINDOW = 2
LEGEND_HEIGHT = 40


# Read one pass's map: die, macros, layer names and gcells
def read_map(path):
    die = None
    macros = []
    layers = []
    gcells = {}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            kind = row[0] if row else ""
            if kind == "die" and len(row) == 5:
                die = [float(value) for value in row[1:]]
            elif kind == "macro" and len(row) == 5:
                macros.append([float(value) for value in row[1:]])
            elif kind == "layers":
                layers = row[1:]
            elif kind == "gcell" and layers and len(row) == 5 + 2 * len(layers):
                gcells[(float(row[1]), float(row[2]))] = ([float(value) for value in row[3:5]],
                                                          [float(value) for value in row[5:]])
            else:
                raise RuntimeError(f"{path}:{number}: cannot read line: {','.join(row)}")
    if die is None or not macros or not gcells:
        raise RuntimeError(f"{path}: no die, macros or gcells")
    return die, macros, layers, gcells


die, macros, layers, routed = read_map(routed_map)
_, _, blocked_layers, blocked = read_map(blocked_map)
if blocked_layers != layers or blocked.keys() != routed.keys():
    raise RuntimeError("the two passes have different grids")

# Index the gcells, and find each one's demand and free tracks per layer
# Free tracks are the capacity less what the pass without nets found used.
xs = sorted({x for x, _ in routed})
ys = sorted({y for _, y in routed})
column = {x: i for i, x in enumerate(xs)}
line = {y: j for j, y in enumerate(ys)}
demand = {}
free = {}
for key, (_, values) in routed.items():
    taken = blocked[key][1]
    cell = (column[key[0]], line[key[1]])
    for index in range(len(layers)):
        capacity = values[2 * index + 1]
        reserved = min(taken[2 * index], capacity)
        demand[cell, index] = max(values[2 * index] - reserved, 0.0)
        free[cell, index] = capacity - reserved


# Sum demand and free tracks over square windows of gcells, per layer
def windows(size):
    sums = {}
    for (cell, index), tracks in free.items():
        window = (cell[0] // size, cell[1] // size, index)
        used, room = sums.get(window, (0.0, 0.0))
        sums[window] = (used + demand[cell, index], room + tracks)
    return sums


# Report the fullest windows of each layer, keeping hot spots 10 um apart
sums = windows(SUMMARY_WINDOW)
pitch = xs[1] - xs[0]
for index, layer in enumerate(layers):
    shares = sorted(((used / room * 100, i, j) for (i, j, k), (used, room) in sums.items()
                     if k == index and room >= SUMMARY_WINDOW ** 2), reverse=True)
    over = sum(1 for share, _, _ in shares if share >= 100)
    near = sum(1 for share, _, _ in shares if share >= 90)
    spots = []
    for share, i, j in shares:
        x = xs[i * SUMMARY_WINDOW]
        y = ys[j * SUMMARY_WINDOW]
        if all(abs(x - other[1]) > 10 or abs(y - other[2]) > 10 for other in spots):
            spots.append((share, x, y))
        if len(spots) == 3:
            break
    size = SUMMARY_WINDOW * pitch
    places = ", ".join(f"{share:.0f}% at ({x:.1f}, {y:.1f})" for share, x, y in spots)
    print(f"Congestion {layer}: {over} windows of {size:.1f} um at 100% or more, {near} at 90% or more; "
          f"fullest {places} um")

scale = float(width) / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))


# Shade a share from blue through green and yellow to red at 100%
def colour(share):
    stops = [(0, (20, 30, 120)), (40, (0, 160, 200)), (70, (60, 200, 60)), (85, (250, 220, 0)), (100, (230, 0, 0))]
    share = min(max(share, 0.0), 100.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return pya.QColor(*[int(a + (b - a) * part) for a, b in zip(first, second)])
    return pya.QColor(*stops[-1][1])


# Turn a box in um into pixels, north up
def box(x0, y0, x1, y1):
    left = int(round((x0 - die[0]) * scale))
    right = int(round((x1 - die[0]) * scale))
    top = int(round((die[3] - y1) * scale))
    bottom = int(round((die[3] - y0) * scale))
    return left, top, max(right - left, 1), max(bottom - top, 1)


# Colour each window by its fullest layer
picture = pya.QImage(int(width), height + LEGEND_HEIGHT, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(picture)
fullest = {}
for (i, j, index), (used, room) in windows(PICTURE_WINDOW).items():
    if room >= PICTURE_WINDOW ** 2:
        fullest[i, j] = max(fullest.get((i, j), 0.0), used / room * 100)
bounds = {}
for (x, y), (corner, _) in routed.items():
    window = (column[x] // PICTURE_WINDOW, line[y] // PICTURE_WINDOW)
    x0, y0, x1, y1 = bounds.get(window, (x, y, corner[0], corner[1]))
    bounds[window] = (min(x0, x), min(y0, y), max(x1, corner[0]), max(y1, corner[1]))
for window, share in fullest.items():
    painter.fillRect(*box(*bounds[window]), colour(share))

# Outline the macros and the die
painter.setPen(pya.QColor(255, 255, 255))
for macro in macros:
    left, top, across, down = box(*macro)
    painter.drawRect(left, top, across - 1, down - 1)
painter.setPen(pya.QColor(160, 160, 160))
painter.drawRect(0, 0, int(width) - 1, height - 1)

# Draw the colour scale
painter.setFont(pya.QFont("DejaVu Sans", 9))
left = 12
bar = 300
top = height + 6
for step in range(bar):
    painter.fillRect(left + step, top, 1, 10, colour(100.0 * step / (bar - 1)))
painter.setPen(pya.QColor(230, 230, 230))
for share in (0, 25, 50, 75, 100):
    x = left + int((bar - 1) * share / 100)
    painter.drawLine(x, top + 10, x, top + 13)
    painter.drawText(x - 8, top + 26, f"{share}%")
painter.drawText(left + bar + 40, top + 10, f"Demand over free tracks on the fullest layer, {layers[0]} to {layers[-1]},")
painter.drawText(left + bar + 40, top + 25, f"in squares of {PICTURE_WINDOW * pitch:.2f} um. Macros are outlined.")
painter.end()

# Store with an 8-bit palette, which keeps the file small
small = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.AvoidDither | pya.Qt.ThresholdDither)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"Picture: {target}, {small.width()} x {small.height()} px")
