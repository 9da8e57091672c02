# Floorplan picture

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

SRAM_NAMES = {"u_rx_buffer": "RX", "u_tx_buffer": "TX", "u_scoreboard": "SB"}
SPARE_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

SLICE_FILL = (214, 228, 244)
SLICE_EDGE = (46, 94, 150)
SRAM_FILL = (236, 140, 64)
SRAM_EDGE = (150, 70, 20)
PHY_FILL = (150, 112, 196)
PHY_EDGE = (84, 52, 130)
CELL_FILL = (24, 110, 48)
DIE_EDGE = (90, 90, 90)
TEXT = (20, 20, 20)


def progress(message):
    print(f"floorplan_png: {message}", flush=True)


def fail(message):
    print(f"floorplan_png: {message}", flush=True)
    sys.exit(1)


def box_um(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def collect(top_path, slice_path):
    """Die, slices, their SRAMs, the PHY and the top's placed cells, in um of the top."""
    import odb

    # read both levels
    progress(f"reading {slice_path}")
    slice_db = odb.dbDatabase.create()
    odb.read_db(slice_db, slice_path)
    slice_block = slice_db.getChip().getBlock()
    progress(f"reading {top_path}")
    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, top_path)
    top_block = top_db.getChip().getBlock()
    dbu = top_block.getDbUnitsPerMicron()
    if slice_block.getDbUnitsPerMicron() != dbu:
        fail("the two databases use different units")

    # find the SRAMs inside the slice
    srams = []
    for inst in slice_block.getInsts():
        if inst.getMaster().isBlock():
            label = SRAM_NAMES.get(inst.getName().split(".")[0], inst.getMaster().getName())
            srams.append((label, inst.getMaster().getName(), inst.getBBox()))
    if not srams:
        fail(f"no SRAM macro in {slice_path}")
    progress(f"{slice_block.getName()}: {len(srams)} SRAMs, " + ", ".join(f"{label} {master}" for label, master, _ in srams))

    # place the slices, their SRAMs and the PHY
    shapes = {"die": box_um(top_block.getDieArea(), dbu), "slices": [], "srams": [], "phy": [], "cells": []}
    slice_master = slice_block.getName()
    for inst in top_block.getInsts():
        master = inst.getMaster()
        if master.getName() == slice_master:
            shapes["slices"].append([inst.getName(), *box_um(inst.getBBox(), dbu)])
            transform = inst.getTransform()
            for label, name, rect in srams:
                corners = [odb.Point(rect.xMin(), rect.yMin()), odb.Point(rect.xMax(), rect.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / dbu for corner in corners)
                ys = sorted(corner.y() / dbu for corner in corners)
                shapes["srams"].append([label, xs[0], ys[0], xs[1], ys[1]])
        elif master.isBlock():
            shapes["phy"].append([master.getName(), *box_um(inst.getBBox(), dbu)])
        elif inst.isPlaced() and master.getType() not in SPARE_TYPES:
            shapes["cells"].append(box_um(inst.getBBox(), dbu))
    if not shapes["slices"]:
        fail(f"no instance of {slice_master} in {top_path}")
    if not shapes["phy"]:
        fail(f"no PHY macro in {top_path}")
    shapes["slices"].sort(key=lambda entry: entry[2])
    progress(f"{top_block.getName()}: {len(shapes['slices'])} slices, {len(shapes['srams'])} SRAMs, "
             f"{len(shapes['phy'])} other macro, {len(shapes['cells']):,} placed cells")
    return shapes


def draw(shapes_path, out):
    """Draw the strip in two rows, north to the right and west at the top of each row."""
    import pya

    with open(shapes_path) as stream:
        shapes = json.load(stream)
    width = int(shapes["width"])
    die = shapes["die"]
    slices = shapes["slices"]

    # split the strip in the channel after the middle slice
    half = len(slices) // 2
    split = (slices[half - 1][4] + slices[half][2]) / 2
    rows = [(die[1], split), (split, die[3])]
    margin = 14
    scale = (width - 2 * margin) / max(end - start for start, end in rows)
    row_height = (die[2] - die[0]) * scale
    title_height = 26
    gap = 30
    legend_height = 80
    row_tops = [title_height + gap, title_height + 2 * gap + row_height]
    height = round(row_tops[1] + row_height + legend_height)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(0xFFFFFF)
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    def colour(rgb):
        return pya.QColor(*rgb)

    def pen(rgb, line):
        chosen = pya.QPen(colour(rgb))
        chosen.setWidthF(line)
        return chosen

    def font(pixels, bold=False):
        chosen = pya.QFont("DejaVu Sans")
        chosen.setPixelSize(pixels)
        chosen.setBold(bold)
        return chosen

    def pieces(box):
        """The parts of a die box in each row, as image rectangles."""
        parts = []
        for row, (start, end) in enumerate(rows):
            low, high = max(box[1], start), min(box[3], end)
            if high <= low:
                continue
            left = margin + (low - start) * scale
            top = row_tops[row] + (box[0] - die[0]) * scale
            parts.append(pya.QRectF(left, top, (high - low) * scale, (box[2] - box[0]) * scale))
        return parts

    def block(box, fill, edge, label=None, size=11):
        for rect in pieces(box):
            painter.setPen(pen(edge, 1.0))
            painter.setBrush(pya.QBrush(colour(fill)))
            painter.drawRect(rect)
            if label:
                painter.setPen(colour(TEXT))
                painter.setFont(font(size, True))
                painter.drawText(rect, pya.Qt.AlignCenter.to_i(), label, None)

    # title
    painter.setPen(colour(TEXT))
    painter.setFont(font(14, True))
    painter.drawText(margin, 18, shapes["title"])

    # die and the slices with their SRAMs
    for start, end in rows:
        block([die[0], start, die[2], end], (255, 255, 255), DIE_EDGE)
    for name, *box in slices:
        block(box, SLICE_FILL, SLICE_EDGE, name, 13)
    for label, *box in shapes["srams"]:
        block(box, SRAM_FILL, SRAM_EDGE, label, 11)
    for name, *box in shapes["phy"]:
        block(box, PHY_FILL, PHY_EDGE, "PHY", 13)

    # top-level cells at scale, so that their shade follows the placement density
    painter.setPen(pya.Qt.NoPen)
    brush = pya.QBrush(colour(CELL_FILL))
    for box in shapes["cells"]:
        for rect in pieces(box):
            painter.fillRect(rect, brush)

    # region names above each row, kept inside the picture
    painter.setPen(colour(TEXT))
    painter.setFont(font(12))
    inner_end = [die[0], die[1], die[2], slices[0][2]]
    phy_end = [die[0], slices[-1][4], die[2], min(entry[2] for entry in shapes["phy"])]
    for text, box in (("inner end (south)", inner_end), ("PHY end", phy_end)):
        for row, (start, end) in enumerate(rows):
            if start <= box[1] < end:
                centre = margin + ((box[1] + box[3]) / 2 - start) * scale
                left = min(max(centre - 60, margin), width - margin - 120)
                painter.drawText(pya.QRectF(left, row_tops[row] - 18, 120, 16), pya.Qt.AlignCenter.to_i(), text, None)

    # scale bar
    bar_top = row_tops[1] + row_height + 18
    painter.setPen(pen(TEXT, 2.0))
    painter.drawLine(pya.QPointF(margin, bar_top), pya.QPointF(margin + 50 * scale, bar_top))
    painter.setFont(font(12))
    painter.drawText(pya.QPointF(margin + 50 * scale + 6, bar_top + 4), "50 um")

    # legend
    entries = [
        (0, SLICE_FILL, SLICE_EDGE, "ordering slice (comoe_slice, hardened)"),
        (0, PHY_FILL, PHY_EDGE, "PHY macro (comoe_phy, black box)"),
        (1, SRAM_FILL, SRAM_EDGE, "slice SRAMs: RX and TX buffers (fakeram7_64x256), scoreboard SB (fakeram_256x64)"),
        (2, CELL_FILL, CELL_FILL, f"top-level standard cells, {len(shapes['cells']):,} placed, drawn to scale"),
    ]
    for index, (line, fill, edge, text) in enumerate(entries):
        left = 170 + (420 if index == 1 else 0)
        top = bar_top - 6 + line * 20
        painter.setPen(pen(edge, 1.0))
        painter.setBrush(pya.QBrush(colour(fill)))
        painter.drawRect(pya.QRectF(left, top, 22, 12))
        painter.setPen(colour(TEXT))
        painter.drawText(pya.QPointF(left + 28, top + 11), text)
    painter.end()

    if not image.save(out, "PNG"):
        fail(f"could not write {out}")
    print(f"floorplan_png: wrote {out}, {width} x {height} px", flush=True)


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of the routed top")
    parser.add_argument("top_odb")
    parser.add_argument("slice_odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="run name for the title, e.g. top-16")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    # check the inputs
    for path in (args.top_odb, args.slice_odb):
        if not os.path.isfile(path):
            fail(f"no database {path}")
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout is not on PATH")

    shapes = collect(args.top_odb, args.slice_odb)
    die = shapes["die"]
    shapes["width"] = args.width
    shapes["title"] = f"{os.path.basename(os.path.dirname(os.path.abspath(args.top_odb)))} (run {args.run}), " \
                      f"{die[2] - die[0]:.2f} x {die[3] - die[1]:,.2f} um, north to the right and west at the top of each row"

    # Draw in KLayout, whose Qt painter gives text. It needs a display, so Qt gets its offscreen platform.
    with tempfile.TemporaryDirectory() as folder:
        shapes_path = os.path.join(folder, "shapes.json")
        with open(shapes_path, "w") as stream:
            json.dump(shapes, stream)
        progress(f"drawing {args.out}")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        result = subprocess.run([klayout, "-z", "-nc", "-rx", "-r", os.path.abspath(__file__),
                                 "-rd", f"shapes={shapes_path}", "-rd", f"out={os.path.abspath(args.out)}"],
                                env=environment)
        if result.returncode:
            fail(f"klayout stopped with exit code {result.returncode}")
    if not os.path.isfile(args.out):
        fail(f"{args.out} was not written")


# KLayout runs this file again with -rd shapes and out, to draw only.
if "shapes" in globals() and "out" in globals():
    draw(globals()["shapes"], globals()["out"])
elif __name__ == "__main__":
    main()
