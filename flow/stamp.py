#!/usr/bin/env python3
# Content stamp of a stage's inputs

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    data = pathlib.Path(path).read_bytes()
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--var", action="append", default=[])
    args = parser.parse_args()

    # List every input by content, so dates never count
    lines = []
    for path in args.inputs:
        if not pathlib.Path(path).is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    for setting in args.var:
        lines.append(f"var  {setting}")
    text = "\n".join(lines) + "\n"

    # Rewrite the stamp only when the content moved
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        print(f"stamp {stamp.name}: inputs unchanged")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp {stamp.name}: inputs changed")


if __name__ == "__main__":
    main()
