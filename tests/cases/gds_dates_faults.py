#!/usr/bin/env python3
import pathlib
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "flow/scripts/gds_dates.py"


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stream(date):
    stamp = struct.pack(">6h", *date) * 2
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, b"CELL"),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(folder, name, data):
    source, target = folder / f"{name}.gds", folder / f"{name}.out.gds"
    source.write_bytes(data)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)], capture_output=True, text=True)
    return result.returncode, target.read_bytes() if target.exists() else None, result.stdout + result.stderr


def main():
    missed = []
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)

        # SAME LAYOUT, OTHER DATES
        first = stream((2026, 12, 25, 9, 30, 1))
        second = stream((2026, 12, 24, 19, 54, 59))
        code_first, out_first, _ = run(folder, "first", first)
        code_second, out_second, _ = run(folder, "second", second)
        if code_first or code_second or out_first != out_second:
            missed.append("two writes of one layout differ after clearing")
        elif len(out_first) != len(first) or [i for i, (a, b) in enumerate(zip(first, out_first)) if a != b and not (
                10 <= i < 34 or 66 <= i < 90)]:
            missed.append("bytes outside the date fields changed")

        # BAD STREAMS
        for label, data in (("cut short", first[:-4]), ("cut inside a record", first[:-6]),
                            ("date record of 26 bytes", first.replace(record(0x05, 0x02, first[66:90]),
                                                                      record(0x05, 0x02, first[66:88])))):
            code, _, text = run(folder, "bad", data)
            print(f"{label}: exit {code}, {text.strip()}")
            if code == 0:
                missed.append(f"accepted a stream {label}")

    print("GDS-DATES-FAULTS " + ("FAIL: " + "; ".join(missed) if missed else "PASS"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
