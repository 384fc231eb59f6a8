#!/usr/bin/env python3
# Source lists of a design

import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2]

# Leave the macros' simulation models out, since synthesis takes the macros from Liberty
if key == "files":
    print(" ".join(path for path in design["files"] if not path.startswith("macros/")))
elif key == "inc":
    print(" ".join(design.get("inc") or []))
elif key == "bench":
    bench = design["bench"]
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        print(f"-I {folder}")
    print(f"--timescale {bench.get('timescale', '1ns/1ps')}")
    print("\n".join(design["files"] + bench["files"]))
elif key == "bench-top":
    print(design["bench"]["top"])
elif key == "top":
    print(design["top"])
else:
    sys.exit(f"design_files: unknown key {key}")
