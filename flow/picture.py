# ------------------------------------------------------------------
# picture.py
# Layout picture of the placed rlm database
# ------------------------------------------------------------------
# openroad -python flow/picture.py ODB PNG

import struct
import sys
import zlib

import odb

WIDTH = 900
BIN_UM = 12.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_w = die.dx() / unit
die_h = die.dy() / unit
scale = WIDTH / die_w
height = int(die_h * scale) + 1
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    """Paint a box given in micrometres, y upwards."""
    left = max(0, int(x0 * scale))
    right = min(WIDTH, int(x1 * scale) + 1)
    top = max(0, height - int(y1 * scale) - 1)
    bottom = min(height, height - int(y0 * scale))
    for row in range(top, bottom):
        line = pixels[row]
        for column in range(left, right):
            line[column] = colour


def box_um(box):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


# Core and standard-cell density
core = box_um(block.getCoreArea())
fill(*core, (232, 232, 232))
columns = int(die_w / BIN_UM) + 1
rows = int(die_h / BIN_UM) + 1
density = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if not instance.isPlaced() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    x0, y0, x1, y1 = box_um(instance.getBBox())
    cell_area = (x1 - x0) * (y1 - y0)
    density[int(y0 / BIN_UM)][int(x0 / BIN_UM)] += cell_area / (BIN_UM * BIN_UM)
for row in range(rows):
    for column in range(columns):
        value = min(1.0, density[row][column])
        if value > 0.0:
            shade = int(230 - 190 * value)
            colour = (shade, shade + 10 if shade < 245 else shade, 250)
            fill(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM, colour)

# Keep-out and other placement blockages
for blockage in block.getBlockages():
    x0, y0, x1, y1 = box_um(blockage.getBBox())
    fill(x0, y0, x1, y1, (240, 150, 150))

# Macros, with their pin edge marked
for instance in macros:
    x0, y0, x1, y1 = box_um(instance.getBBox())
    fill(x0, y0, x1, y1, (90, 90, 90))
    edge = 3.0 / scale
    if instance.getOrient() == "MX":
        fill(x0, y1 - edge, x1, y1, (250, 200, 40))
    else:
        fill(x0, y0, x1, y0 + edge, (250, 200, 40))

# Spare groups, one marker at each group's centre
groups = {}
for instance in block.getInsts():
    name = instance.getName()
    if name.startswith("spare_") and instance.isPlaced():
        group = name.split("_")[1]
        x0, y0, x1, y1 = box_um(instance.getBBox())
        groups.setdefault(group, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
for points in groups.values():
    middle_x = sum(point[0] for point in points) / len(points)
    middle_y = sum(point[1] for point in points) / len(points)
    size = 4.0 / scale
    fill(middle_x - size, middle_y - size, middle_x + size, middle_y + size, (220, 30, 30))

# Ports
for port in block.getBTerms():
    for pin in port.getBPins():
        x0, y0, x1, y1 = box_um(pin.getBBox())
        middle_x = (x0 + x1) / 2
        middle_y = (y0 + y1) / 2
        size = 2.0 / scale
        fill(middle_x - size, middle_y - size, middle_x + size, middle_y + size, (20, 140, 40))

# PNG, written directly
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
