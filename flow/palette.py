"""rcs picture in 256 colors"""
import struct
import sys
import zlib

import klayout.lay as lay

source, target = sys.argv[1:3]
picture = lay.PixelBuffer.read_png(source)
width, height = picture.width(), picture.height()

# map each pixel to 3 bits of red, 3 of green and 2 of blue
rows = bytearray()
for y in range(height):
    rows.append(0)
    for x in range(width):
        color = picture.pixel(x, y)
        rows.append(((color >> 16) & 0xE0) | ((color >> 11) & 0x1C) | ((color >> 6) & 0x03))
palette = bytearray()
for index in range(256):
    palette += bytes([(index & 0xE0) * 255 // 0xE0, ((index << 3) & 0xE0) * 255 // 0xE0, (index & 0x03) * 85])


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(target, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", bytes(palette)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"palette: {target}, {width} x {height}")
