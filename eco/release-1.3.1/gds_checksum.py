#!/usr/bin/env python3
# Vitrel-DEM GDS checksum without dates

import hashlib
import sys

# The library and structure headers carry their dates of writing in twelve 2-byte fields
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def fail(message):
    print(f"gds_checksum: FAIL {message}")
    sys.exit(1)


def checksum(path):
    """Return the SHA-256 of a GDS stream with every date field zeroed, and the number of dates zeroed."""
    try:
        data = bytearray(open(path, "rb").read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    position = 0
    dates = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            fail(f"{path}: record of length {length} at byte {position} runs past the end")
        if kind in DATED_RECORDS:
            if length != 28:
                fail(f"{path}: {DATED_RECORDS[kind]} of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if dates == 0:
        fail(f"{path}: no library header")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), dates


def main():
    if len(sys.argv) < 2:
        fail("usage: gds_checksum.py GDS ...")
    for path in sys.argv[1:]:
        digest, dates = checksum(path)
        print(f"{digest}  {path} ({dates} headers' dates zeroed)")


if __name__ == "__main__":
    main()
