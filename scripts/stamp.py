#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py
# Content stamp of a build stage's inputs
# -----------------------------------------------------------------------------
"""Write a digest of the named files to STAMP, only when it changes.

Make rules depend on the stamp instead of the inputs, so that a stage is
rebuilt when the content of its inputs changes and not when a fresh checkout
gives them new dates.

Usage: stamp.py STAMP FILE...
"""
import hashlib
import sys
from pathlib import Path


def digest(names):
    total = hashlib.sha256()
    for name in sorted(set(names)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        total.update(name.encode())
        total.update(b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest() + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = Path(sys.argv[1])
    value = digest(sys.argv[2:])
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
