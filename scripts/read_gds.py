#!/usr/bin/env python3
import argparse
import struct
import sys
from collections import Counter
from pathlib import Path

# GDSII RECORDS
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D
UNITS, LAYER, DATATYPE, XY, ENDEL, SNAME, COLROW, ENDLIB = 0x03, 0x0D, 0x0E, 0x10, 0x11, 0x12, 0x13, 0x04


def real8(data):
    """A GDSII eight-byte real: sign, excess-64 base-16 exponent, 56-bit mantissa."""
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def read_library(path):
    """Each structure's references (counted, arrays by their size) and the
    layers, extent and boundaries of its own shapes."""
    data = Path(path).read_bytes()
    structures = {}
    units = None
    current = None
    element = None
    layer = datatype = None
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        body = data[offset + 4:offset + length]
        offset += length
        if kind == UNITS:
            units = (real8(body[0:8]), real8(body[8:16]))
        elif kind == BGNSTR:
            current = None
        elif kind == STRNAME:
            name = body.rstrip(b"\0").decode()
            current = structures.setdefault(name, {"refs": Counter(), "extent": None, "boxes": []})
        elif kind == ENDSTR:
            current = None
        elif kind in (BOUNDARY, PATH, SREF, AREF, TEXT, BOX):
            element = {"kind": kind, "count": 1}
            layer = datatype = None
        elif kind == LAYER:
            layer = struct.unpack(">h", body[:2])[0]
        elif kind == DATATYPE:
            datatype = struct.unpack(">h", body[:2])[0]
        elif kind == SNAME and element is not None:
            element["name"] = body.rstrip(b"\0").decode()
        elif kind == COLROW and element is not None:
            columns, rows = struct.unpack(">hh", body[:4])
            element["count"] = columns * rows
        elif kind == XY and element is not None:
            values = struct.unpack(f">{len(body) // 4}i", body)
            element["xy"] = list(zip(values[0::2], values[1::2]))
        elif kind == ENDEL and element is not None and current is not None:
            if element["kind"] in (SREF, AREF):
                current["refs"][element["name"]] += element["count"]
            elif element["kind"] in (BOUNDARY, PATH, BOX) and "xy" in element:
                xs = [x for x, _ in element["xy"]]
                ys = [y for _, y in element["xy"]]
                box = (min(xs), min(ys), max(xs), max(ys))
                extent = current["extent"]
                current["extent"] = box if extent is None else (
                    min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]), max(extent[3], box[3]))
                current["boxes"].append(((layer, datatype), box))
            element = None
        elif kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library, the stream is cut short")
    if units is None:
        raise ValueError(f"{path}: no units record")
    return units, structures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()
    try:
        units, structures = read_library(args.gds)
    except (OSError, ValueError) as error:
        print(f"gds: {error}")
        return 1
    referenced = {name for structure in structures.values() for name in structure["refs"]}
    tops = sorted(set(structures) - referenced)
    print(f"gds: {len(structures)} structures, database unit {units[1] * 1e9:g} nm, top {', '.join(tops)}")
    for top in tops:
        for name, count in sorted(structures[top]["refs"].items()):
            if name.startswith("RM_"):
                print(f"  {count} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
