import argparse
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, BOUNDARY, LAYER, XY = 0x00, 0x01, 0x04, 0x05, 0x06, 0x08, 0x0D, 0x10
CASES = {
    "shape": "first boundary on the layer in the top cell moved one database unit east",
    "dates": "dates of the library and every cell set to another day",
    "cut": "stream cut in half",
    "length": "odd length in the record after HEADER",
    "endlib": "ENDLIB record left out",
}

parser = argparse.ArgumentParser(description="Copy a GDSII stream with one change.")
parser.add_argument("case", choices=CASES)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="fmb")
parser.add_argument("--layer", type=int, default=20, help="GDS layer of the moved shape, M2 by default")
options = parser.parse_args()

with open(options.source, "rb") as stream:
    data = bytearray(stream.read())


def records():
    offset = 0
    while offset + 4 <= len(data):
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"gds changed: bad record at byte {offset} of {options.source}")
        yield offset, length, record_type
        if record_type == ENDLIB:
            return
        offset += length
    sys.exit(f"gds changed: no ENDLIB in {options.source}")


if options.case == "shape":
    structure = None
    inside_boundary = False
    moved = None
    for offset, length, record_type in records():
        if record_type == STRNAME:
            structure = data[offset + 4:offset + length].rstrip(b"\0").decode()
        elif structure == options.top and record_type == BOUNDARY:
            inside_boundary = True
        elif inside_boundary and record_type == LAYER:
            inside_boundary = struct.unpack_from(">h", data, offset + 4)[0] == options.layer
        elif inside_boundary and record_type == XY:
            points = (length - 4) // 8
            for point in range(points):
                x_offset = offset + 4 + 8 * point
                struct.pack_into(">i", data, x_offset, struct.unpack_from(">i", data, x_offset)[0] + 1)
            moved = (offset, points)
            break
    if moved is None:
        sys.exit(f"gds changed: no boundary on layer {options.layer} in cell {options.top} of {options.source}")
    detail = f"layer {options.layer}, {moved[1]} points, XY at byte {moved[0]}"

elif options.case == "dates":
    changed = 0
    for offset, length, record_type in records():
        if record_type in (BGNLIB, BGNSTR):
            old = struct.unpack_from(">12h", data, offset + 4)
            new = (old[0] + 1, old[1], old[2] % 28 + 1, (old[3] + 7) % 24, old[4], old[5]) * 2
            struct.pack_into(">12h", data, offset + 4, *new)
            changed += 1
    detail = f"{changed} records"

elif options.case == "cut":
    data = data[:len(data) // 2 | 1]
    detail = f"{len(data)} bytes kept"

elif options.case == "length":
    offset, length, record_type = next(records())
    if record_type != HEADER:
        sys.exit(f"gds changed: no HEADER at the start of {options.source}")
    struct.pack_into(">H", data, length, 27)
    detail = f"length 27 at byte {length}"

else:
    last = None
    for last in records():
        pass
    data = data[:last[0]]
    detail = f"{len(data)} bytes kept"

with open(options.target, "wb") as stream:
    stream.write(data)
print(f"gds changed: {CASES[options.case]}, {detail}: {options.target}")
