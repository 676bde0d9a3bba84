#!/usr/bin/env python3
"""Write a stage's input hash to a stamp file, touching it only when the hash changes."""
import hashlib
import os
import sys


def digest(items):
    total = hashlib.sha256()
    for item in items:
        total.update(item.encode())
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    stamp, items = sys.argv[1], sys.argv[2:]
    # Settings come as NAME=VALUE, every other item is a file.
    missing = [item for item in items if "=" not in item and not os.path.isfile(item)]
    if missing:
        sys.exit(f"stamp: missing inputs {' '.join(missing)}")
    value = digest(items) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        with open(stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main()
