#!/usr/bin/env python3
"""Write a design description whose sources are those of a patched copy.

usage: design.py DESIGN_JSON COPY_DIR
"""
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    if path.startswith(COPIED):
        return f"{copy}/{path}"
    return path


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    design = json.loads(pathlib.Path(argv[1]).read_text())
    copy = argv[2].rstrip("/")
    for key in ("files",):
        design[key] = [moved(path, copy) for path in design[key]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"design.py: {name} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
