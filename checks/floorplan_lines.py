# Items of the floorplan check, read from its log

import pathlib
import re


def read_items(path):
    """PASS or FAIL and the detail of each item that the floorplan check printed."""
    items = {}
    if not pathlib.Path(path).is_file():
        return items
    for line in open(path):
        match = re.match(r"^(PASS|FAIL) ([\w ]+): (.*)$", line.rstrip("\n"))
        if match:
            items[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    return items
