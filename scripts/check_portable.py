#!/usr/bin/env python3
"""Check that a hand-off folder holds the views alone and that no view names a path of this machine.

usage: check_portable.py DIR VIEW... [--keep NAME...]

DIR may hold the VIEWs and the files named by --keep, and nothing else. A GDS file is searched in its string
records, every other file as text.
"""
import argparse
import mmap
import os
import pathlib
import re
import struct
import sys

ROOTS = ["opt", "work", "var", "tmp", "root", "home"]
CHUNK = 1 << 24


def machine_path():
    roots = set(ROOTS)
    home = os.environ.get("HOME", "").strip("/")
    if home:
        roots.add(re.escape(home))
    # a path starts where no name does, so that a hierarchical name such as u_fifo/tmp_q is no match
    return re.compile(rb"(?<![\w.\[\]$/\\-])/(?:" + "|".join(sorted(roots)).encode() + rb")(?:/|\b)")


def in_text(path, pattern):
    found = []
    with open(path, "rb") as file:
        tail = b""
        while len(found) < 5:
            chunk = file.read(CHUNK)
            if not chunk:
                break
            text = tail + chunk
            for match in pattern.finditer(text):
                if match.end() > len(tail):
                    line = text[text.rfind(b"\n", 0, match.start()) + 1:text.find(b"\n", match.end())]
                    found.append(line[:160].decode(errors="replace").strip())
            tail = text[-256:]
    return found


def in_gds(path, pattern):
    found = []
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        at = 0
        size = len(data)
        while at + 4 <= size and len(found) < 5:
            length, kind, datatype = struct.unpack_from(">HBB", data, at)
            if length < 4:
                raise ValueError(f"a record of {length} bytes at byte {at}")
            if datatype == 6:
                text = data[at + 4:at + length].rstrip(b"\0")
                if pattern.search(text):
                    found.append(text[:160].decode(errors="replace"))
            if kind == 4:
                break
            at += length
    return found


def main():
    parser = argparse.ArgumentParser(description="the hand-off folder and its views")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--keep", nargs="*", default=[], help="other files the folder may hold")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if not folder.is_dir():
        sys.exit(f"check_portable: {folder} is missing")
    failures = []
    for entry in sorted(folder.iterdir()):
        if entry.name not in args.views and entry.name not in args.keep:
            failures.append(f"{entry} is not a view")

    pattern = machine_path()
    for name in args.views:
        path = folder / name
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        try:
            found = in_gds(path, pattern) if name.endswith(".gds") else in_text(path, pattern)
        except (OSError, ValueError, struct.error) as error:
            failures.append(f"can't read {path}: {error}")
            continue
        print(f"{path}: {len(found)} machine paths")
        failures += [f"{path} names a machine path: {line}" for line in found]

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_portable: {len(failures)} failed")
    print("check_portable: passed")


if __name__ == "__main__":
    main()
