#!/usr/bin/env python3
"""Two GDS files compared as streams without their time stamps, and shape by shape."""

import hashlib
import struct
import sys

import klayout.db as db

# Record types whose data is the time of writing: BGNLIB and BGNSTR
STAMPED = {0x0102, 0x0502}


def stream_digest(path):
    """Digest of the stream with every time stamp zeroed, and the number of stamps."""
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                sys.exit(f"compare_layouts: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                sys.exit(f"compare_layouts: {path} has a record of length {length}")
            data = stream.read(length - 4)
            if len(data) != length - 4:
                sys.exit(f"compare_layouts: {path} ends inside a record")
            if kind in STAMPED:
                data = bytes(len(data))
                stamps += 1
            digest.update(head + data)
            if kind == 0x0400:
                break
    return digest.hexdigest(), stamps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_layouts.py A.gds B.gds")
    names = sys.argv[1:]

    (first_digest, stamps), (second_digest, _) = (stream_digest(name) for name in names)
    streams_same = first_digest == second_digest

    first, second = db.Layout(), db.Layout()
    first.read(names[0])
    second.read(names[1])
    shapes_same = db.LayoutDiff().compare(first, second, db.LayoutDiff.Verbose)

    print(f"compare_layouts: {names[0]} and {names[1]}")
    print(f"compare_layouts: streams {'identical' if streams_same else 'DIFFERENT'} "
          f"with the {stamps} time stamps of the library and its cells set aside")
    print(f"compare_layouts: {first.cells()} cells, "
          + ("shapes identical in every cell and layer" if shapes_same else "shapes DIFFERENT"))
    if not (streams_same and shapes_same):
        sys.exit(1)


if __name__ == "__main__":
    main()
