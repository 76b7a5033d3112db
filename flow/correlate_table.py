# Table and summary of the endpoint slacks written by flow/correlate.tcl
import math
import os
import sys

folder = os.environ["CORRELATE_DIR"]
label = os.environ.get("CORRELATE_LABEL", "")
stages = ["placement", "global_route", "routed"]


def read_slacks(stage):
    path = os.path.join(folder, f"{stage}.txt")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"missing or empty {path}")
    slacks = {}
    order = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{path} line {number}: unparsed '{line.rstrip()}'")
        value, name = words
        if value in ("missing", "none"):
            slacks[name] = None
        else:
            try:
                slacks[name] = float(value)
            except ValueError:
                sys.exit(f"{path} line {number}: unparsed slack '{value}'")
        order.append(name)
    return order, slacks


order, routed = read_slacks("routed")
if len(order) != 100:
    sys.exit(f"routed.txt holds {len(order)} endpoints, not 100")
slacks = {"routed": routed}
for stage in stages[:2]:
    stage_order, slacks[stage] = read_slacks(stage)
    if stage_order != order:
        sys.exit(f"{stage}.txt does not list the routed endpoints in order")

# Endpoints without a path at an earlier stage stay in the table and out of the figures.
complete = [name for name in order if all(slacks[stage][name] is not None for stage in stages)]
if not complete:
    sys.exit("no endpoint has a path at every stage")
lines = [f"{'placement':>10} {'global':>10} {'routed':>10}  endpoint (setup slack at slow, func, ns)"]
for name in order:
    cells = []
    for stage in stages:
        value = slacks[stage][name]
        cells.append(f"{value:10.3f}" if value is not None else f"{'no path':>10}")
    lines.append(" ".join(cells) + "  " + name)


def pearson(first, second):
    count = len(first)
    mean_first = sum(first) / count
    mean_second = sum(second) / count
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread = math.sqrt(sum((a - mean_first) ** 2 for a in first) * sum((b - mean_second) ** 2 for b in second))
    return covariance / spread if spread else float("nan")


summary = [f"Correlation {label}".rstrip(),
           f"{len(complete)} of {len(order)} routed worst setup endpoints have a path at every stage",
           f"{'stages':28s} {'mean diff':>10} {'largest':>10} {'r':>7}"]
for first, second in (("placement", "routed"), ("global_route", "routed"), ("placement", "global_route")):
    one = [slacks[first][name] for name in complete]
    two = [slacks[second][name] for name in complete]
    differences = [a - b for a, b in zip(one, two)]
    largest = max(differences, key=abs)
    summary.append(f"{first + ' - ' + second:28s} {sum(differences) / len(differences):10.3f} {largest:10.3f} {pearson(one, two):7.3f}")
summary.append("worst slack: " + "  ".join(
    f"{stage} {min(slacks[stage][name] for name in complete):.3f}" for stage in stages))

with open(os.path.join(folder, "correlation.txt"), "w") as output:
    output.write("\n".join(summary) + "\n\n" + "\n".join(lines) + "\n")
print("\n".join(summary))
