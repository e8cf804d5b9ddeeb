#!/usr/bin/env python3
"""Holds each written timing view to the scan inputs' arcs: every scan input (scan_en and
each scan_in[N]) needs a setup and a hold arc, since the parent times shift with the same
views that it uses in func.

Usage: check_view_arcs.py --count N LIB...

N is the number of scan inputs that each view must hold.
"""

import os
import re
import sys

from check_budget import ViewError, read_view

SCAN_INPUT = re.compile(r"scan_en|scan_in\[\d+\]")


def arcs(pin):
    found = set()
    for group in pin["groups"]:
        if group["kind"] != "timing":
            continue
        timing_type = group["attrs"].get("timing_type", "combinational")
        related = group["attrs"].get("related_pin", "")
        for kind in ("setup", "hold"):
            if timing_type.startswith(kind + "_"):
                found.add((kind, f"{timing_type} to {related}"))
    return found


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or arguments[0] != "--count" or not arguments[1].isdigit():
        print(__doc__.strip())
        return 2
    count = int(arguments[1])
    libraries = arguments[2:]
    counts = {"PASS": 0, "FAIL": 0}

    def result(ok, text):
        word = "PASS" if ok else "FAIL"
        counts[word] += 1
        print(f"{word} {text}")

    for path in libraries:
        name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
        try:
            pins, _ = read_view(path)
        except ViewError as error:
            result(False, f"{name}: {error}")
            continue
        scan = sorted((port for port, pin in pins.items()
                       if SCAN_INPUT.fullmatch(port) and pin["attrs"].get("direction") == "input"),
                      key=lambda port: (port != "scan_en", len(port), port))
        result(len(scan) == count, f"{name}: {len(scan)} scan inputs, {count} expected")
        for port in scan:
            found = arcs(pins[port])
            for kind in ("setup", "hold"):
                names = sorted(text for what, text in found if what == kind)
                if names:
                    result(True, f"{name} {port}: {', '.join(names)}")
                else:
                    result(False, f"{name} {port}: no {kind} arc")

    print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] or not counts["PASS"] else 0


if __name__ == "__main__":
    sys.exit(main())
