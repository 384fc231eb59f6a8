# Items of the floorplan check, read from its log

import pathlib
import re


def read_items(path):
    """PASS or FAIL and the detail of each item that the floorplan check printed."""
    items = {}
    if not pathlib.Path(path).is_file():
        return items
    for line in open(path):
        match = re.match(r"^(PASS|FAIL) ([^:]+): (.*)$", line.rstrip("\n"))
        if match:
            items[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    return items


def other_failures(path, own_items, prefix):
    """Names of the items outside own_items that failed, and 'floorplan log' for a log that stopped early or
    holds a line of no item, each printed with the prefix."""
    failed = []
    log = pathlib.Path(path)
    lines = log.read_text().splitlines() if log.is_file() else []
    for line in lines:
        match = re.match(r"^FAIL ([^:]+): (.*)$", line)
        if match and match.group(1) not in own_items:
            print(f"{prefix}: floorplan item {match.group(1)}: {match.group(2)}")
            failed.append(match.group(1))
    unparsed = [line for line in lines if not re.match(r"^((PASS|FAIL) [^:]+: |check: )", line)]
    for line in unparsed[:3]:
        print(f"{prefix}: unparsed line in {log}: {line}")
    finished = any(re.match(r"^check: \d+ failed", line) for line in lines)
    if not finished:
        print(f"{prefix}: {log} has no summary line, so the floorplan check did not finish")
    if unparsed or not finished:
        failed.append("floorplan log")
    return failed
