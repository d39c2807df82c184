#!/usr/bin/env python3
"""Print one key for everything that a whole sign-off run of a configuration reads.

The key is a SHA-256 over the project's sources (every file under the folders below and the
design descriptions, but not the records and documents, which a run writes or does not read) and
over every build file that the configuration or the files it includes name. make signoff keeps a
configuration's passing report while this key is unchanged, so that a stopped make signoff goes on
with the runs that did not pass. A named build file that is missing fails.
"""
import argparse
import hashlib
import sys
import tomllib
from pathlib import Path

SOURCE_FOLDERS = ["rtl", "tb", "macros", "constraints", "signoff", "eco", "flow", "tools", "scripts", "model",
                  "tests", "designs"]
SOURCE_FILES = ["design.json", "design_eco.json", "Makefile"]


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def build_files(config, seen):
    if config in seen:
        return []
    seen.add(config)
    data = tomllib.loads(Path(config).read_text())
    found = []
    for text in strings(data):
        if text.startswith("build/"):
            found.append(text)
    include = data.get("include")
    for item in [include] if isinstance(include, str) else include or []:
        found.extend(build_files(item, seen))
    return found


def digest_file(digest, path):
    digest.update(str(path).encode() + b"\0")
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    arguments = parser.parse_args()
    digest = hashlib.sha256()
    sources = [Path(name) for name in SOURCE_FILES if Path(name).is_file()]
    for folder in SOURCE_FOLDERS:
        sources.extend(path for path in Path(folder).rglob("*") if path.is_file() and "__pycache__" not in path.parts)
    for path in sorted(sources):
        digest_file(digest, path)
    for name in sorted(set(build_files(arguments.config, set()))):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"signoff inputs: {arguments.config} names {name}, which is not built")
        digest_file(digest, path)
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
