#!/usr/bin/env python3
# C0's RTL under its own names

import argparse
import json
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="C0's design.json")
    parser.add_argument("--prefix", default="c0_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the design's own sources in compile order, without the macro models
    design = json.loads(pathlib.Path(args.design).read_text())
    paths = [path for path in design["files"] if not path.startswith("macros/")]
    if not paths:
        sys.exit(f"rename_c0: {args.design} lists no RTL files")
    texts = []
    for path in paths:
        if not pathlib.Path(path).is_file():
            sys.exit(f"rename_c0: missing source {path}")
        texts.append((path, pathlib.Path(path).read_text()))

    # Collect the names that the sources declare
    declared = {}
    for path, text in texts:
        for kind, name in DECLARATION.findall(text):
            if name in declared:
                sys.exit(f"rename_c0: {kind} {name} declared in {declared[name]} and in {path}")
            declared[name] = path
    if design["top"] not in declared:
        sys.exit(f"rename_c0: top {design['top']} is not declared in the sources")

    # Refuse a new name that the sources already use
    used = set()
    for _, text in texts:
        used.update(IDENTIFIER.findall(text))
    clashes = sorted(args.prefix + name for name in declared if args.prefix + name in used)
    if clashes:
        sys.exit(f"rename_c0: new names already in use: {' '.join(clashes)}")

    # Rename every whole-word use, so that declarations, instances, imports and scopes follow
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    renamed = [(path, pattern.sub(lambda match: args.prefix + match.group(1), text)) for path, text in texts]

    # Check that no declaration kept its old name
    for path, text in renamed:
        for kind, name in DECLARATION.findall(text):
            if not name.startswith(args.prefix):
                sys.exit(f"rename_c0: {kind} {name} of {path} was not renamed")

    # Write one file, packages first as the design lists them
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        "// C0's RTL renamed for the side-by-side run",
        f"// Made by c1/rename_c0.py from {args.design}; do not edit",
        "",
    ]
    for path, text in renamed:
        lines.append(f"// From {path}")
        lines.append(text.rstrip("\n"))
        lines.append("")
    out.write_text("\n".join(lines))

    modules = sum(1 for _, text in renamed for kind, _ in DECLARATION.findall(text) if kind == "module")
    packages = len(declared) - modules
    print(f"rename_c0: wrote {out} with {modules} modules and {packages} packages from {len(paths)} files, "
          f"top {args.prefix}{design['top']}")


if __name__ == "__main__":
    main()
