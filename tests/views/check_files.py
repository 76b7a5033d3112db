#!/usr/bin/env python3
# Hand-off views present, each of its corner: check_files.py VIEWS_DIR DESIGN SETTINGS
import os
import re
import sys

CORNERS = ("slow", "fast", "typ")
MODES = ("", "_scan_shift", "_mbist")
PHYSICAL = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp)\s", re.M)

failures = 0


def verdict(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'ok' if ok else 'FAIL':<4} {item:<10} {text}")


def head(path, size=4096):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def main():
    views, design, settings = sys.argv[1:4]
    with open(settings) as handle:
        found = re.search(r"^set corner_capacitance \{([^}]*)\}", handle.read(), re.M)
    if not found:
        raise RuntimeError(f"no corner_capacitance in {settings}")
    words = found.group(1).split()
    factors = dict(zip(words[0::2], map(float, words[1::2])))

    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_logic.v"]
    names += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{design}{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    verdict(not missing, "files", f"{len(names) - len(missing)} of {len(names)} views present" +
            (f", missing or empty: {', '.join(missing)}" if missing else ""))
    if missing:
        return

    # Each SPEF carries its corner's capacitance scale, as sign-off extracts it.
    for corner in CORNERS:
        text = head(os.path.join(views, f"{design}_{corner}.spef"))
        unit = re.search(r"^\*C_UNIT (\S+) PF$", text, re.M)
        named = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
        if not unit or not named:
            verdict(False, "spef", f"{corner}: no capacitance unit or design name in the header")
            continue
        ok = abs(float(unit.group(1)) - factors[corner]) < 1e-9 and named.group(1) == design
        verdict(ok, "spef", f"{corner}: design {named.group(1)}, capacitance unit {unit.group(1)} pF, "
                f"{factors[corner]} expected")

    # Each Liberty view is its corner's, from extracted parasitics.
    for corner in CORNERS:
        text = head(os.path.join(views, f"{design}_{corner}.lib"))
        library = re.search(r"^library \((\S+)\)", text, re.M)
        estimated = "Parasitics:" in text.split("\n", 1)[0]
        ok = library is not None and library.group(1) == f"{design}_{corner}" and not estimated
        verdict(ok, "liberty", f"{corner}: library {library.group(1) if library else 'not found'}"
                f"{', from estimated parasitics' if estimated else ''}")

    # The full netlist holds the physical-only cells and the logic netlist none.
    counts = {}
    for name in (f"{design}.v", f"{design}_logic.v"):
        with open(os.path.join(views, name)) as handle:
            counts[name] = len(PHYSICAL.findall(handle.read()))
    verdict(counts[f"{design}.v"] > 0 and counts[f"{design}_logic.v"] == 0, "netlists",
            f"fill, decap and antenna instances: {counts[f'{design}.v']} in {design}.v, "
            f"{counts[f'{design}_logic.v']} in {design}_logic.v")


try:
    main()
except Exception as error:
    print(f"ERROR {error}")
    print("FAIL views: the check could not run")
    sys.exit(1)
if failures:
    print(f"FAIL views: {failures} failed")
    sys.exit(1)
print("PASS views: every view present and of its corner")
