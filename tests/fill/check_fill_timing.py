#!/usr/bin/env python3
"""Setup at slow and hold at fast with the metal fill extracted: check_fill_timing.py FILL_EFFECT_REPORT"""
import re
import sys

SECTION = "Mode func, flow corner parasitics (ns)"
CHECKS = ("setup slow", "hold fast")


def main():
    if len(sys.argv) != 2:
        print("FAIL fill timing: the check could not run (usage: check_fill_timing.py REPORT)")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL fill timing: the check could not run ({error})")
        return 1
    if SECTION not in lines:
        print(f"FAIL fill timing: no section '{SECTION}' in {sys.argv[1]}")
        return 1

    start = lines.index(SECTION)
    failed = 0
    for check in CHECKS:
        row = next((line for line in lines[start:start + 6] if line.startswith(check)), None)
        fields = row.split() if row else []
        number = re.compile(r"^-?\d+\.\d+$")
        if len(fields) != 8 or not all(number.match(field) or field.isdigit() for field in fields[2:]):
            print(f"FAIL fill timing: no readable '{check}' row in {sys.argv[1]}")
            return 1
        bare, filled, endpoints = float(fields[2]), float(fields[5]), int(fields[7])
        verdict = "PASS" if filled >= 0.0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {check}: {filled:+.3f} ns with the fill ({endpoints} endpoints failing), {bare:+.3f} ns without")
    print("PASS fill timing" if not failed else f"FAIL fill timing: {failed} of {len(CHECKS)} checks miss")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
