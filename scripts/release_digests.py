#!/usr/bin/env python3
"""Digests of the released layouts: write them into the committed table, or hold a rebuild to it.

The GDS writer stamps the time of writing into the library and every cell header, so a GDS is hashed with those
dates set to zero. Every other file is hashed as it is.

usage: release_digests.py renew TABLE BUILD RELEASE:FILE ...
       release_digests.py check TABLE BUILD RELEASE:FILE ...

FILE is a path below the build folder BUILD. check fails on a file that is missing, that has no row in TABLE or
that differs from its row, and on a row of a named release that names none of the files given.
"""
import hashlib
import os
import struct
import sys

HEADER = ["release", "file", "sha256"]
GDS_DATED = (0x0102, 0x0502)
GDS_ENDLIB = 0x0400
CHUNK = 1 << 20


class DigestError(Exception):
    pass


def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    view = memoryview(data)
    digest = hashlib.sha256()
    start = offset = 0
    while True:
        if offset + 4 > len(data):
            raise DigestError(f"{path} ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise DigestError(f"{path} has a broken record of {length} bytes at byte {offset}")
        if kind in GDS_DATED:
            digest.update(view[start:offset + 4])
            digest.update(bytes(length - 4))
            start = offset + length
        offset += length
        if kind == GDS_ENDLIB:
            break
    digest.update(view[start:])
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise DigestError(f"{path} does not begin with the line {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or len(fields[2]) != 64 or fields[2].strip("0123456789abcdef"):
            raise DigestError(f"{path} line {number} is not RELEASE, FILE and a SHA-256 digest: {line!r}")
        key = (fields[0], fields[1])
        if key in rows:
            raise DigestError(f"{path} line {number} repeats {fields[0]} {fields[1]}")
        rows[key] = fields[2]
    return rows


def entries(arguments):
    found = []
    for argument in arguments:
        release, colon, name = argument.partition(":")
        if not (release and colon and name):
            raise DigestError(f"{argument} is not RELEASE:FILE")
        found.append((release, name))
    return found


def renew(table, build, wanted):
    lines = ["\t".join(HEADER)]
    for release, name in wanted:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            raise DigestError(f"{path} is missing")
        lines.append(f"{release}\t{name}\t{file_digest(path)}")
    with open(table + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(table + ".new", table)
    print(f"release_digests: {len(wanted)} digests written to {table}")


def check(table, build, wanted):
    rows = read_table(table)
    releases = {release for release, _ in wanted}
    failures = []
    for release, name in wanted:
        path = os.path.join(build, name)
        if (release, name) not in rows:
            failures.append(f"{release} {name} has no digest in {table}")
        elif not os.path.isfile(path):
            failures.append(f"{release} {name} is missing")
        else:
            digest = file_digest(path)
            if digest == rows[release, name]:
                print(f"{release} {name} equal: {digest}")
            else:
                failures.append(f"{release} {name} differs: {digest} against {rows[release, name]}")
    for release, name in sorted(set(rows) - set(wanted)):
        if release in releases:
            failures.append(f"{release} {name} stands in {table} but was not checked")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"release_digests: {len(failures)} failed")
        return 1
    print(f"release_digests: {len(wanted)} files equal")
    return 0


def main(argv):
    if len(argv) < 5 or argv[1] not in ("renew", "check"):
        sys.exit(__doc__)
    mode, table, build = argv[1:4]
    try:
        wanted = entries(argv[4:])
        if mode == "renew":
            renew(table, build, wanted)
            return 0
        return check(table, build, wanted)
    except (OSError, DigestError) as error:
        print(f"release_digests: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
