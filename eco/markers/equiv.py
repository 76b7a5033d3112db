#!/usr/bin/env python3
"""Equivalence of an edited database's netlist with the new netlist, register by register.

usage: equiv.py NEW_NETLIST.json DATABASE_NETLIST.v FLOP_MAP LIBERTY OUT_DIR

Both netlists are cut at every flop, latch, clock gate and macro: their outputs become inputs
and their inputs outputs, named after the register (flops) or the instance. Yosys maps the
cells to gates by their Liberty functions, and ABC's &cec proves each output of the new netlist
equal to the same output of the database netlist. Scan data, scan enable and the scan outputs
are left out, since the new netlist has no scan. Ends with PASS only when every compare point is proven.
"""
import json
import os
import re
import subprocess
import sys

from netlists import CONST0, CONST1, CellLibrary, plain_name, read_yosys_json

TOP = "congaree_ice"
HERE = os.path.dirname(os.path.abspath(__file__))
FLOP_PINS = ("D", "RESET_B", "CLK")
SKIPPED_PORTS = re.compile(r"^scan_out\[")
CEC_SECONDS = 3000


def compare_netlist(netlist, library, rename, module):
    """The combinational module of a netlist, with its compare points as ports."""
    inputs = {}
    outputs = {}
    cells = {}
    for name, (kind, pins, directions) in netlist.cells.items():
        if not library.is_state(kind):
            cells[name] = (kind, pins, directions)
            continue
        key = rename(name) if library.is_flop(kind) else plain_name(name)
        for pin, net in pins.items():
            if directions[pin] == "output":
                inputs[f"{key}:{pin}"] = net
            elif not library.is_flop(kind) or pin in FLOP_PINS:
                outputs[f"{key}:{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "input":
            inputs[port] = net
        elif not SKIPPED_PORTS.match(port):
            outputs[port] = net
    return {"inputs": inputs, "outputs": outputs, "cells": cells, "module": module}


def write_module(compare, inputs, outputs, path):
    """Yosys JSON of one module. Only ports carry names, so that no internal net of one netlist
    is matched by name with a net of the other."""
    bits = {}
    counter = iter(range(2, 1 << 40))

    def bit(net):
        if net == CONST0:
            return "0"
        if net == CONST1:
            return "1"
        if net not in bits:
            bits[net] = next(counter)
        return bits[net]

    ports = {}
    for name in inputs:
        net = compare["inputs"].get(name, ("unused", name))
        ports[name] = {"direction": "input", "bits": [bit(net)]}
    # An output that is also an input, or a second output on the same net, goes through its own
    # buffer, since a Yosys port bit can't be shared.
    cells = {}
    taken = {port["bits"][0] for port in ports.values()}
    for index, name in enumerate(outputs):
        source = bit(compare["outputs"][name])
        if source in taken or source in ("0", "1"):
            target = next(counter)
            cells[f"compare_buffer_{index}"] = {
                "type": "$_BUF_", "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [source], "Y": [target]}}
            source = target
        taken.add(source)
        ports[name] = {"direction": "output", "bits": [source]}
    for name, (kind, pins, directions) in compare["cells"].items():
        cells[f"{compare['module']}_{name}"] = {"type": kind, "port_directions": dict(directions),
                       "connections": {pin: [bit(net)] for pin, net in pins.items()}}
    module = {"attributes": {}, "ports": ports, "cells": cells,
              "netnames": {name: {"bits": port["bits"], "hide_name": 0} for name, port in ports.items()}}
    with open(path, "w") as file:
        json.dump({"modules": {compare["module"]: module}}, file)


def port_lines(path):
    """The inputs and outputs of a BLIF model in their order."""
    inputs, outputs = [], []
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                if line.startswith(".inputs"):
                    inputs += line.split()[1:]
                elif line.startswith(".outputs"):
                    outputs += line.split()[1:]
                elif line.startswith((".names", ".subckt", ".gate")):
                    break
    return inputs, outputs


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    new_path, database_verilog, flop_map_path, liberty, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    library = CellLibrary(liberty)

    # database netlist to JSON
    database_json = f"{out}/database.json"
    environment = dict(os.environ, NETLIST_IN=database_verilog, NETLIST_JSON=database_json)
    with open(f"{out}/database_json.log", "w") as log:
        subprocess.run(["yosys", "-q", "-c", f"{HERE}/netlist.tcl"], env=environment, stdout=log, stderr=log, check=True)

    new = read_yosys_json(new_path, TOP)
    database = read_yosys_json(database_json, TOP)
    database_flop = {}
    with open(flop_map_path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            new_name, old_name = line.rstrip("\n").split("\t")
            database_flop[plain_name(old_name)] = new_name

    gold = compare_netlist(new, library, lambda name: name, "gold")
    gate = compare_netlist(database, library, lambda name: database_flop.get(plain_name(name), "unmatched " + name), "gate")

    missing = sorted(set(gold["outputs"]) - set(gate["outputs"]))
    unmatched = sorted(name for name in gate["outputs"] if name.startswith("unmatched "))
    outputs = sorted(set(gold["outputs"]) & set(gate["outputs"]))
    inputs = sorted(set(gold["inputs"]) | set(gate["inputs"]))
    write_module(gold, inputs, outputs, f"{out}/gold.json")
    write_module(gate, inputs, outputs, f"{out}/gate.json")

    lines = [f"equiv: {len(outputs)} compare points, {len(inputs)} cut inputs",
             f"equiv: {len(missing)} compare points of the new netlist missing in the database",
             f"equiv: {len(set(gate['outputs']) - set(gold['outputs']))} database points without a counterpart"
             f" ({len(unmatched)} on flops missing from the flop map)"]
    lines += [f"missing in the database: {name}" for name in missing]
    for name in sorted(set(gate["inputs"]) - set(gold["inputs"]))[:20]:
        lines.append(f"database input without a counterpart: {name}")

    # cut netlists to BLIF and AIG, then ABC's combinational check
    environment = dict(os.environ, EQUIV_DIR=out, EQUIV_LIBERTY=liberty)
    with open(f"{out}/blif.log", "w") as log:
        blif = subprocess.run(["yosys", "-q", "-c", f"{HERE}/equiv.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
    verdict = None
    ports = [port_lines(f"{out}/{side}.blif") for side in ("gold", "gate")]
    if blif.returncode != 0:
        lines.append(f"equiv: yosys could not write the cut netlists (log {out}/blif.log)")
    elif ports[0] != ports[1] or not ports[0][0]:
        lines.append("equiv: the cut netlists do not list their ports alike, so ABC can't match them")
    else:
        # &cec matches the inputs and outputs of the two AIGs by their order, which the port
        # lines above show to be the same.
        command = (f"read {out}/gold.blif; strash; write_aiger -s {out}/gold.aig; read {out}/gate.blif; strash;"
                   f" write_aiger -s {out}/gate.aig; &r {out}/gold.aig; &cec -v -T {CEC_SECONDS} {out}/gate.aig")
        lines.append(f"equiv: yosys-abc -c \"{command}\"")
        try:
            with open(f"{out}/cec.log", "w") as log:
                subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT, timeout=CEC_SECONDS + 600)
            text = open(f"{out}/cec.log", errors="replace").read()
            if re.search(r"NOT EQUIVALENT", text):
                verdict = "different"
            elif re.search(r"^Networks are equivalent", text, re.M):
                verdict = "equivalent"
            outputs_in_order = ports[0][1]
            for line in text.splitlines():
                if line.startswith(("Networks are", "Verification failed", "Output ")):
                    lines.append(f"cec: {line[:300]}")
                found = re.search(r"[Oo]utput (\d+) ", line)
                if found and int(found.group(1)) < len(outputs_in_order):
                    lines.append(f"cec: output {found.group(1)} is {outputs_in_order[int(found.group(1))]}")
        except subprocess.TimeoutExpired:
            lines.append(f"equiv: ABC did not finish within {CEC_SECONDS + 600} s")
    if verdict == "equivalent" and not missing:
        lines.append(f"PASS equivalence: all {len(outputs)} compare points of the new netlist are proven equal in the database netlist")
        result = 0
    else:
        reason = {"different": "the netlists differ", None: "no proof"}.get(verdict, "")
        if missing:
            reason += f", {len(missing)} compare points missing in the database"
        lines.append(f"FAIL equivalence: {reason.lstrip(', ')} (logs in {out})")
        result = 1
    with open(f"{out}/equiv.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("database input")))
    sys.exit(result)


if __name__ == "__main__":
    main()
