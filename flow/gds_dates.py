#!/usr/bin/env python3
"""Clears the modification and access dates of a GDSII stream in place.

KLayout writes the time of streaming into the library and into every structure, so two
streams of one database differ. With the dates at zero they are equal byte for byte.
"""
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


def clear_dates(data):
    position = 0
    cleared = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"stream ends at byte {position} without ENDLIB")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == ENDLIB:
            break
    if any(data[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return cleared


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as file:
        data = bytearray(file.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"{path}: {error}")
    if cleared == 0:
        sys.exit(f"{path}: no library or structure header found")
    with open(path, "wb") as file:
        file.write(data)
    print(f"{path}: dates cleared in {cleared} headers")


if __name__ == "__main__":
    main()
