#!/usr/bin/env python3
# Verdict of the four-state bench

import argparse
import pathlib
import sys

PASS_LINE = "four-state: every control output known after reset"


def verdict(label, path):
    """Print one run's lines and say whether it passed."""
    log = pathlib.Path(path)
    status = pathlib.Path(path + ".status")
    if not log.is_file() or not status.is_file():
        print(f"four-state: {label}: missing {log if not log.is_file() else status}")
        return False
    lines = log.read_text().splitlines()
    code = status.read_text().strip()
    for line in lines:
        if line.startswith("four-state:"):
            print(f"four-state: {label}: {line.split(':', 1)[1].strip()}")
    if code != "0":
        print(f"four-state: {label}: the simulation ended with status {code}; last lines of {log}:")
        print("\n".join("  " + line for line in lines[-6:]))
    passed = code == "0" and PASS_LINE in lines
    print(f"four-state: {label}: {'passed' if passed else 'failed'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, help="LABEL=PATH of one run")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    results = [verdict(*item.split("=", 1)) for item in args.log]
    passed = all(results)
    print(f"PASS {args.name}" if passed else f"FAIL {args.name}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
