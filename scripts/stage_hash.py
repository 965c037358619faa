#!/usr/bin/env python3
"""Stage stamp: rewrite the stamp file only when its inputs' content changes."""
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        elif "=" not in item:
            sys.exit(f"stage_hash: input {item} does not exist")
    text = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"stage_hash: {os.path.basename(stamp)} changed, stage will run")


if __name__ == "__main__":
    main()
