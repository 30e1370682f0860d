#!/usr/bin/env python3
"""Draw a placed DEF as a PNG, each unit in its own colour and the SRAMs in grey."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

COLOURS = {
    "u_window": (1.0, 1.0, 0.0),
    "u_lane0": (0.0, 1.0, 0.0),
    "u_lane1": (0.0, 0.6, 0.0),
    "u_timing": (0.0, 1.0, 1.0),
    "u_carrier": (1.0, 0.0, 1.0),
    "u_buffer": (0.3, 0.5, 1.0),
    "u_regs": (1.0, 0.5, 0.0),
}
UNIT = re.compile(r"(?:^|[./])(" + "|".join(COLOURS) + r")[./]")


def png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"))
    sizes = check_floorplan.read_lef_sizes(lefs)

    scale = args.um_per_pixel
    width = int(design["die"][2] / scale) + 1
    height = int(design["die"][3] / scale) + 1
    image = np.zeros((height, width, 3))
    area = np.zeros((height, width))
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        box = check_floorplan.box_of(component, sizes)
        if component["master"].startswith("RM_"):
            image[int(box[1] / scale):int(box[3] / scale), int(box[0] / scale):int(box[2] / scale)] = 0.25
            continue
        match = UNIT.search(name)
        colour = COLOURS[match.group(1)] if match else (0.6, 0.6, 0.6)
        x = int((box[0] + box[2]) / 2 / scale)
        y = int((box[1] + box[3]) / 2 / scale)
        cell = (box[2] - box[0]) * (box[3] - box[1]) / (scale * scale)
        image[y, x] += np.array(colour) * cell
        area[y, x] += cell

    # colour by unit, brightness by cell area in the pixel
    filled = area > 0
    image[filled] = image[filled] / area[filled][:, None] * np.clip(area[filled] * 1.5, 0.3, 1.0)[:, None]
    png(args.out, (np.clip(image, 0, 1) * 255).astype(np.uint8)[::-1].copy())


if __name__ == "__main__":
    main()
