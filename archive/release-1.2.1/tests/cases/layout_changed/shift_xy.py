# copies a GDS with the first coordinate of its first XY record moved by one unit
import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HB", data[offset:offset + 3])
    if kind == 0x10:
        x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
        data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        break
    offset += length
else:
    sys.exit("no XY record")
open(target, "wb").write(data)
