#!/usr/bin/env python3
"""Content stamp for make."""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()

    # hash names and contents in the order given
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode())
        digest.update(path.read_bytes())

    # rewrite only on a change, so that make sees a new date only then
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
