#!/usr/bin/env python3
"""Give every library and structure date of a GDSII stream one fixed value, in place.

The stream writer stamps the time of writing into each BGNLIB and BGNSTR record, so two streams of
the same layout differ in those bytes alone. With the dates fixed, a release's checksum holds for
every rebuild of its commit. A stream written before its dates were fixed can still be checked
against a rebuild with --compare, which sets the dates of both aside and writes nothing.
"""
import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
}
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


def records(data):
    """Offset, length and type of each record up to ENDLIB, in a stream that fix_dates has read."""
    offset = 0
    while True:
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        yield offset, length, record
        offset += length
        if record == ENDLIB:
            return


def record_name(record):
    return RECORD_NAMES.get(record, f"0x{record:02X}")


def compare(first, second):
    """Return the first difference of two streams with their dates set aside, or None, and the
    number of date records that differ before it. Each stream is given as read and as fix_dates
    returned it."""
    (first, first_fixed), (second, second_fixed) = first, second
    dates = 0
    end = 0
    for (offset, length, record), (_, second_length, second_record) in zip(records(first), records(second)):
        if first_fixed[offset:offset + length] != second_fixed[offset:offset + second_length]:
            if record == second_record:
                return f"{record_name(record)} record at byte {offset}", dates
            return f"record at byte {offset}, {record_name(record)} against {record_name(second_record)}", dates
        if record in (BGNLIB, BGNSTR) and first[offset:offset + length] != second[offset:offset + length]:
            dates += 1
        end = offset + length

    # Both reached ENDLIB together; the writer may pad the stream after it.
    if first[end:] != second[end:]:
        return f"bytes after ENDLIB from byte {end}", dates
    return None, dates


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="stream to fix in place")
    parser.add_argument("--compare", metavar="OTHER",
                        help="compare the stream with OTHER, dates set aside, and write neither")
    args = parser.parse_args(argv)

    if args.compare:
        streams = []
        for path in (args.compare, args.gds):
            try:
                data = read(path)
                streams.append((data, fix_dates(data)[0]))
            except (OSError, ValueError) as error:
                print(f"{path}: {error}", file=sys.stderr)
                return 2
        difference, dates = compare(*streams)
        if difference:
            print(f"{args.compare} and {args.gds} differ first in the {difference} "
                  f"({dates} date records differ before it)")
            return 1
        print(f"{args.compare} and {args.gds} are equal with dates set aside ({dates} date records differ)")
        return 0

    data = read(args.gds)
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
