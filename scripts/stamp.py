#!/usr/bin/env python3
"""Write a content stamp of files and settings, touching it only when the content changes.

usage: stamp.py STAMP FILE... [-- NAME=VALUE...]

Make compares dates, so a stage that depends on its stamp is redone when what it reads changes, and not when a
file is only rewritten with the same bytes.
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    settings = []
    if "--" in words:
        split = words.index("--")
        words, settings = words[:split], words[split + 1:]

    lines = []
    for name in sorted(set(words)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += sorted(settings)
    text = "\n".join(lines) + "\n"

    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
