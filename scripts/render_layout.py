"""Layout picture from a GDS: each pixel shows how much of it each metal
layer covers, composited from the first metal up, so that cells, macros and
wiring show as textures rather than as flat blocks. Usage:
    $PYTHON_EXE scripts/render_layout.py GDS PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

# ASAP7 GDS layers, from the first metal up, with a colour and an opacity
LAYERS = [
    (19, "M1", (0x70, 0x90, 0xd0), 0.55),
    (20, "M2", (0x40, 0x98, 0x50), 0.45),
    (30, "M3", (0xc8, 0xa8, 0x30), 0.45),
    (40, "M4", (0xe0, 0x70, 0x30), 0.45),
    (50, "M5", (0xc0, 0x40, 0x40), 0.35),
    (60, "M6", (0x80, 0x50, 0xb0), 0.35),
    (70, "M7", (0x10, 0x50, 0x60), 0.60),
]


def main():
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = top.bbox()
    pixel = max(1, (box.width() + width - 1) // width)
    nx = (box.width() + pixel - 1) // pixel
    ny = (box.height() + pixel - 1) // pixel
    image = np.ones((ny, nx, 3))
    for number, name, colour, opacity in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            print("%s: not drawn in this layout" % name)
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        areas = region.rasterize(box.p1, db.Vector(pixel, pixel), nx, ny)
        cover = np.clip(np.array(areas, dtype=float) / float(pixel * pixel), 0.0, 1.0)
        # a routed layer covers a sixth to a third of its area, so the cover
        # is stretched to show the difference between full and sparse parts
        alpha = (np.clip(cover * 2.5, 0.0, 1.0) * opacity)[:, :, None]
        image = image * (1.0 - alpha) + np.array(colour, dtype=float)[None, None, :] / 255.0 * alpha
        print("%s: %.1f%% covered" % (name, 100.0 * cover.mean()))
    # rows run from the bottom of the layout up, and pictures from the top down
    image = (np.flipud(image) * 255.0).astype(np.uint8)
    buffer = lay.PixelBuffer(nx, ny)
    for y in range(ny):
        row = image[y]
        for x in range(nx):
            r, g, b = row[x]
            buffer.set_pixel(x, y, 0xff000000 | (int(r) << 16) | (int(g) << 8) | int(b))
    buffer.write_png(png)
    print("%s: %d x %d pixels of %.3f um" % (png, nx, ny, pixel * layout.dbu))


if __name__ == "__main__":
    main()
