#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_time.py   Fixed time stamps in a GDS II stream
# ---------------------------------------------------------------
import argparse
import os
import struct
import sys
import tempfile
import time

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02

# BGNLIB and BGNSTR each hold a modification and an access time, six int16
# values apiece: year, month, day, hour, minute, second.
STAMPED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
STAMP_LENGTH = 4 + 12 * 2


class Unread(Exception):
    pass


def stamp_of(epoch):
    moment = time.gmtime(epoch)
    values = (moment.tm_year, moment.tm_mon, moment.tm_mday,
              moment.tm_hour, moment.tm_min, moment.tm_sec)
    return struct.pack(">12h", *(values * 2))


def set_time(stream, epoch):
    """Sets every time stamp of the stream in place; returns (stamps, changed)."""
    stamp = stamp_of(epoch)
    size = len(stream)
    at = 0
    stamps = 0
    changed = 0
    first = True
    while True:
        if at + 4 > size:
            raise Unread(f"stream ends at byte {at} inside a record header, before ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", stream, at)
        if length < 4 or length % 2 or at + length > size:
            raise Unread(f"record at byte {at} has a length of {length}, which the stream cannot hold")
        if first and kind != HEADER:
            raise Unread(f"the stream begins with record type 0x{kind:02x}, not HEADER")
        first = False
        if kind in STAMPED:
            if length != STAMP_LENGTH or data_type != INT16:
                raise Unread(f"{STAMPED[kind]} at byte {at} is {length} bytes of data type {data_type}, "
                             f"not {STAMP_LENGTH} bytes of int16")
            stamps += 1
            if stream[at + 4:at + length] != stamp:
                stream[at + 4:at + length] = stamp
                changed += 1
        at += length
        if kind == ENDLIB:
            break
    # Writers may pad the stream to a whole block with zeros after ENDLIB.
    if any(stream[at:]):
        raise Unread(f"{size - at} bytes after ENDLIB are not zero padding")
    if not stamps:
        raise Unread("no BGNLIB record")
    return stamps, changed


def main():
    parser = argparse.ArgumentParser(description="Set every BGNLIB and BGNSTR time of a GDS II stream")
    parser.add_argument("--epoch", required=True, help="the time to set, in seconds since 1970 (UTC)")
    parser.add_argument("--out", help="file to write; the input is rewritten in place without it")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    try:
        epoch = int(arguments.epoch)
    except ValueError:
        sys.exit(f"gds_time.py: the epoch '{arguments.epoch}' is not a whole number of seconds")
    if epoch < 0:
        sys.exit(f"gds_time.py: the epoch {epoch} lies before 1970")

    try:
        with open(arguments.gds, "rb") as source:
            stream = bytearray(source.read())
    except OSError as fault:
        sys.exit(f"gds_time.py: {fault}")
    try:
        stamps, changed = set_time(stream, epoch)
    except Unread as fault:
        sys.exit(f"gds_time.py: {arguments.gds}: {fault}")

    # The stream is written beside its target and renamed, so that a failed
    # write never leaves half a file under the target's name.
    target = arguments.out or arguments.gds
    folder = os.path.dirname(os.path.abspath(target))
    with tempfile.NamedTemporaryFile(dir=folder, prefix=".gds_time.", delete=False) as scratch:
        scratch.write(stream)
    os.chmod(scratch.name, 0o644)
    os.replace(scratch.name, target)

    when = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(epoch))
    print(f"gds_time.py: {target}: {stamps} time stamps at {when} ({epoch}), {changed} changed")


if __name__ == "__main__":
    main()
