#!/usr/bin/env python3
# ==========================================================================
# stage_key.py -- content key of one flow stage
# ==========================================================================
"""Write the key of a stage only when its inputs' content changed."""

import argparse
import hashlib
import sys
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("key", type=Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            print(f"stage_key: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"file {name} {file_digest(path)}")
    for setting in args.settings:
        if "=" not in setting:
            print(f"stage_key: setting without a value: {setting}", file=sys.stderr)
            return 1
        lines.append(f"set {setting}")
    text = "\n".join(lines) + "\n"

    # The key keeps its date unless a line changed, so a touch or an upstream
    # rerun that wrote the same bytes starts nothing.
    old = args.key.read_text() if args.key.is_file() else None
    if text == old:
        return 0
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(text)
    print(f"stage_key: {args.key} {'written' if old is None else 'changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
