#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, coloured by unit."""
import argparse
import json
import re
import sys

from PIL import Image, ImageDraw

# Instance names in fsc_top and the source folders they come from
UNITS = [
    ("shot link", ("shot_link",), "rtl/shot_link/", (230, 120, 40)),
    ("interferometer", ("ifm_receiver", "predictor"), "rtl/ifm/", (200, 60, 160)),
    ("dispatcher", ("dispatch_unit",), "rtl/dispatch/", (150, 110, 60)),
    ("lane 0", ("lanes[0]",), None, (40, 110, 220)),
    ("lane 1", ("lanes[1]",), None, (60, 170, 240)),
    ("lane 2", ("lanes[2]",), None, (30, 160, 120)),
    ("lane 3", ("lanes[3]",), None, (110, 200, 90)),
    ("lanes (unattributed)", (), "rtl/lane/", (120, 150, 200)),
    ("manager and SRAM", ("manager", "sram_controller"), "rtl/pending/", (220, 200, 40)),
    ("reorder, apply, DAC", ("apply", "dac_link"), "rtl/dac/", (220, 50, 50)),
    ("control", ("control_unit",), "rtl/control/", (140, 90, 200)),
    ("capture and link state", ("capture_unit", "link_state"), "rtl/capture/", (90, 90, 90)),
    ("clocks and resets", ("clock_reset", "clocks", "resets"), "rtl/top/", (0, 0, 0)),
]
OTHER = (185, 185, 185)

SCALE = 5
WIDTH, HEIGHT = 127, 96
LEGEND = 150


def unit_of(name, source):
    head = re.split(r"\.", name, maxsplit=1)[0]
    for index, (_, instances, _, _) in enumerate(UNITS):
        if head in instances or any(name.startswith(i + ".") for i in instances):
            return index
    for index, (_, _, folder, _) in enumerate(UNITS):
        if folder and folder in source:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    image = Image.new("RGB", (WIDTH * SCALE + LEGEND, HEIGHT * SCALE), "white")
    draw = ImageDraw.Draw(image)

    # Each tile takes the colour of the unit with most cells in it
    tiles = {}
    placed = 0
    counts = [0] * len(UNITS)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            continue
        index = unit_of(name, cell.get("attributes", {}).get("src", ""))
        if index is not None:
            counts[index] += 1
        tile = tiles.setdefault((int(match.group(1)), int(match.group(2))), {})
        tile[index] = tile.get(index, 0) + 1
        placed += 1
    if placed == 0:
        print("no placed cells in the netlist", file=sys.stderr)
        return 1

    for (x, y), members in tiles.items():
        index = max(members, key=lambda key: (members[key], key is not None))
        colour = UNITS[index][3] if index is not None else OTHER
        draw.rectangle((x * SCALE, y * SCALE, x * SCALE + SCALE - 2, y * SCALE + SCALE - 2), fill=colour)

    draw.rectangle((0, 0, WIDTH * SCALE - 1, HEIGHT * SCALE - 1), outline=(0, 0, 0))
    for dsp_row in (10, 34, 58):
        draw.line((0, dsp_row * SCALE, 6, dsp_row * SCALE), fill=(0, 0, 0))
    left = WIDTH * SCALE + 6
    draw.text((left, 4), args.title, fill=(0, 0, 0))
    for index, (label, _, _, colour) in enumerate(UNITS):
        top = 22 + index * 14
        draw.rectangle((left, top + 2, left + 8, top + 10), fill=colour)
        draw.text((left + 12, top), f"{label} {counts[index]}", fill=(0, 0, 0))
    top = 22 + len(UNITS) * 14
    draw.rectangle((left, top + 2, left + 8, top + 10), fill=OTHER)
    draw.text((left + 12, top), "no hierarchy", fill=(0, 0, 0))
    image.save(args.png, optimize=True)
    print(f"wrote {args.png} ({placed} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
