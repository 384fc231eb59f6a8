#!/usr/bin/env python3
# Layout log scan for constraints that match nothing

import re
import sys

# The layout tool's timer words an SDC name that finds nothing, or an exception left empty, so
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
ERROR = re.compile(r"^\[ERROR|^Error", re.M)

failed = False
for path in sys.argv[1:]:
    text = open(path, errors="replace").read()
    for line in text.splitlines():
        if UNMATCHED.search(line):
            print(f"{path}: {line.strip()}")
            failed = True
    if ERROR.search(text):
        print(f"{path}: the step reported an error")
        failed = True
print("layout logs: " + ("problems found" if failed else f"{len(sys.argv) - 1} logs clean"))
sys.exit(1 if failed else 0)
