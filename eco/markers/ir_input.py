"""Copy of a sign-off report for flow/ir.tcl, with the ECO database's input under release 1.0's path."""
import json
import sys

source, database, release_path, target = sys.argv[1:5]
try:
    with open(source) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"ERROR: no readable sign-off report at {source}: {error}")

inputs = report.get("inputs", {})
if database not in inputs:
    sys.exit(f"ERROR: {source} lists no input {database}")
inputs[release_path] = inputs.pop(database)
with open(target, "w") as handle:
    json.dump(report, handle)
print(f"{target}: {database} given as {release_path}")
