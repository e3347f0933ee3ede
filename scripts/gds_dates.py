#!/usr/bin/env python3
"""Give every library and structure date of a GDSII stream one fixed value, in place.

The stream writer stamps the time of writing into each BGNLIB and BGNSTR record, so two streams of
the same layout differ in those bytes alone. With the dates fixed, a release's checksum holds for
every rebuild of its commit.
"""
import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# 2000-01-01 00:00:00, for both the modification and the access date
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(data):
    """Return the stream with fixed dates and the number of records changed; raise on a bad stream."""
    out = bytearray(data)
    offset = 0
    changed = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"record header cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise ValueError(f"record at byte {offset} runs past the end of the stream")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                raise ValueError(f"date record of length {length} at byte {offset}")
            out[offset + 4:offset + length] = FIXED
            changed += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if changed == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(out), changed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="stream to fix in place")
    args = parser.parse_args(argv)
    with open(args.gds, "rb") as handle:
        data = handle.read()
    try:
        fixed, changed = fix_dates(data)
    except ValueError as error:
        print(f"{args.gds}: {error}", file=sys.stderr)
        return 1
    with open(args.gds, "wb") as handle:
        handle.write(fixed)
    print(f"{args.gds}: {changed} dates fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
