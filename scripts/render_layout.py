"""Layout picture from a GDS: each pixel shows how much of it each metal
layer covers, composited from the first metal up, so that cells, macros and
wiring show as textures rather than as flat blocks. Usage:
    $PYTHON_EXE scripts/render_layout.py GDS PNG [WIDTH]
"""
import struct
import sys
import zlib

import klayout.db as db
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


def write_png(path, image):
    """an 8-bit RGB PNG, each row with filter 'up', at the highest compression"""
    height, width, _ = image.shape
    rows = image.astype(np.int16)
    filtered = np.empty_like(image)
    filtered[0] = image[0]
    filtered[1:] = ((rows[1:] - rows[:-1]) % 256).astype(np.uint8)
    raw = b"".join(bytes([0 if y == 0 else 2]) + filtered[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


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
    # rows run from the bottom of the layout up, and pictures from the top down;
    # each channel is kept to 32 levels, which the eye does not tell apart,
    # so that the PNG compresses to a small file
    image = (np.flipud(image) * 255.0).astype(np.uint8) & 0xF8
    write_png(png, image)
    print("%s: %d x %d pixels of %.3f um" % (png, nx, ny, pixel * layout.dbu))


if __name__ == "__main__":
    main()
