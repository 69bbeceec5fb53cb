"""Copy a GDS stream with the dates of its library and cell records cleared.

The merge writes the time of writing into every BGNLIB and BGNSTR record, so
two runs of the same layout give different files. Sign-off ties its results
to a file's digest, and the top's final stage is stamped with the
partition's GDS, so the dates are set to 1970-01-01 00:00:00 and every other
byte is copied unchanged.

Usage: python gds_dates.py IN.gds OUT.gds
"""

import os
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
EPOCH = struct.pack(">6h", 1970, 1, 1, 0, 0, 0) * 2


def cleared(data, name):
    out = bytearray(data)
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"{name}: record header cut short at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{name}: record of {length} bytes at byte {at} runs past the stream")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"{name}: date record of {length} bytes at byte {at}, 28 were expected")
            out[at + 4:at + 28] = EPOCH
        at += length
        if kind == ENDLIB:
            # The stream may be padded after ENDLIB; the padding is kept as it is.
            return bytes(out)
    raise SystemExit(f"{name}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_dates.py IN.gds OUT.gds")
    source, target = sys.argv[1:]
    with open(source, "rb") as stream:
        data = stream.read()
    result = cleared(data, source)
    with open(target + ".tmp", "wb") as stream:
        stream.write(result)
    os.replace(target + ".tmp", target)


if __name__ == "__main__":
    main()
