#!/usr/bin/env python3
"""Plans the cone copy of the changed and new registers from the new netlist into the database.

usage: cones.py NEW_NETLIST.json DATABASE_DUMP.txt LIBERTY OUT_DIR

Writes OUT_DIR/edits.tcl (the odb edit list), OUT_DIR/plan.txt (the report) and
OUT_DIR/flop_map.txt (new netlist flop, database flop). Exits 1 when a database flop has no
register in the new netlist, or when a cut point has no counterpart in the database.
"""
import collections
import os
import random
import re
import subprocess
import sys

from netlists import (AUTOMATIC_NAME, BUFFER, CONST0, CONST1, TIE, CellLibrary, database_name, flop_key,
                      read_database_dump, read_yosys_json)

TOP = "congaree_ice"
PREFIX = "eco_markers_"
LEGACY = re.compile(r"^(.*)_legacy(\[\d+\])?$")
FLOP_DATA_PINS = ("D", "RESET_B", "CLK")
SIMULATION_WIDTH = 8192
PROOF_SECONDS = 120
RARE_COUNT = 32
SYMMETRIC = re.compile(r"^sg13g2_(n?and[234]|n?or[234]|xn?or2)$")


class Stop(Exception):
    pass


def tcl_word(text):
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        return "".join("\\" + char if not char.isalnum() and char not in "_." else char for char in text)
    return "{" + text + "}"


def scan_twin(kind):
    found = re.match(r"^sg13g2_(dfrbpq?_\d+)$", kind)
    if not found:
        raise Stop(f"no scan twin for a new flop of type {kind}")
    return f"sg13g2_s{found.group(1)}"


class Planner:
    def __init__(self, new, database, library):
        self.new = new
        self.database = database
        self.library = library
        self.report = []

    # flop names
    def match_flops(self):
        new_flops = {name for name, cell in self.new.cells.items() if self.library.is_flop(cell[0])}
        self.spares = {name for name, cell in self.database.cells.items()
                       if self.library.is_flop(cell[0]) and name.startswith("spare_")}
        old_flops = {name for name, cell in self.database.cells.items()
                     if self.library.is_flop(cell[0]) and name not in self.spares}
        self.flop_map = {}
        for name in new_flops & old_flops:
            self.flop_map[name] = name
        by_key_new = collections.defaultdict(list)
        by_key_old = collections.defaultdict(list)
        for name in new_flops - set(self.flop_map):
            by_key_new[flop_key(name)].append(name)
        for name in old_flops - set(self.flop_map.values()):
            by_key_old[flop_key(name)].append(name)
        for key, names in by_key_new.items():
            if len(names) == 1 and len(by_key_old.get(key, [])) == 1 and not AUTOMATIC_NAME.search(key):
                self.flop_map[names[0]] = by_key_old[key][0]

        # Flops that synthesis could not name after a register match by the names around them.
        new_left = sorted(new_flops - set(self.flop_map))
        old_left = sorted(old_flops - set(self.flop_map.values()))
        new_unnamed = [name for name in new_left if AUTOMATIC_NAME.search(flop_key(name))]
        old_unnamed = [name for name in old_left if AUTOMATIC_NAME.search(flop_key(name))]
        self.by_signature = []
        if new_unnamed and old_unnamed:
            reverse = {old: new for new, old in self.flop_map.items()}
            old_signatures = collections.defaultdict(list)
            for name in old_unnamed:
                old_signatures[self.signature(self.database, name, reverse)].append(name)
            identity = {name: name for name in self.flop_map}
            for name in new_unnamed:
                signature = self.signature(self.new, name, identity)
                candidates = old_signatures.get(signature, [])
                if len(candidates) == 1 and signature != (frozenset(), frozenset()):
                    self.flop_map[name] = candidates[0]
                    self.by_signature.append((name, candidates[0]))
        self.new_flops = sorted(new_flops - set(self.flop_map))
        self.lost_flops = sorted(old_flops - set(self.flop_map.values()))

    def signature(self, netlist, flop, names):
        """Named state elements and ports next to a flop: those its D cone reads, those its Q feeds."""
        def label(cell, pin):
            if cell is None:
                return pin
            if self.library.is_flop(netlist.cells[cell][0]):
                return names.get(cell, "?") + "." + pin
            return cell + "." + pin

        inputs = set()
        pending = [netlist.cells[flop][1].get("D")]
        seen = set()
        while pending and len(seen) < 20000:
            net = pending.pop()
            if net is None or net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            cell, pin = netlist.driver.get(net, (None, None))
            if cell is None:
                if pin is not None:
                    inputs.add(label(None, pin))
                continue
            kind, pins, directions = netlist.cells[cell]
            if kind in TIE:
                inputs.add(TIE[kind])
                continue
            if self.library.is_state(kind):
                inputs.add(label(cell, pin))
                continue
            pending.extend(net for pin, net in pins.items() if directions[pin] == "input")
        outputs = set()
        pending = [netlist.cells[flop][1].get("Q")]
        seen = set()
        while pending and len(seen) < 20000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, pin in netlist.loads.get(net, []):
                if cell is None:
                    if not pin.startswith("scan_out"):
                        outputs.add(label(None, pin))
                    continue
                kind, pins, directions = netlist.cells[cell]
                if self.library.is_state(kind):
                    if pin not in ("SCD", "SCE"):
                        outputs.add(label(cell, pin))
                    continue
                pending.extend(net for pin, net in pins.items() if directions[pin] == "output")
        return frozenset(inputs), frozenset(outputs)

    def name_check(self):
        self.match_flops()
        report = self.report
        report.append(f"names: {len(self.flop_map)} flops of the new netlist found in the database"
                      f" ({len(self.by_signature)} without a register name, matched by their neighbours),"
                      f" {len(self.spares)} spare flops left out")
        report.append(f"names: {len(self.new_flops)} registers of the new netlist missing in the database (new registers)")
        for name in self.new_flops:
            report.append(f"new register {flop_key(name)} ({name})")
        for new, old in self.by_signature:
            report.append(f"matched by neighbours {new} = {old}")
        renamed = [(new, old) for new, old in self.flop_map.items() if new != old]
        report.append(f"names: {len(renamed)} flops whose cell name differs only in the synthesis type suffix"
                      f" or was matched by neighbours")
        report.append(f"names: {len(self.lost_flops)} database flops missing in the new netlist")
        for name in self.lost_flops:
            report.append(f"missing in the new netlist: {name}")
        if self.lost_flops:
            raise Stop(f"{len(self.lost_flops)} database flops have no register in the new netlist,"
                       f" the first {self.lost_flops[0]}")

    # changed registers
    def find_changes(self):
        new = self.new
        self.legacy = {}
        self.legacy_registers = []
        for name, attrs_net in self.legacy_nets():
            found = LEGACY.match(name)
            register = found.group(1) + (found.group(2) or "")
            candidates = [flop for flop in self.flop_map if flop_key(flop) == register]
            if len(candidates) != 1:
                raise Stop(f"legacy net {name} has no single register {register} among the matched flops")
            old = self.flop_map[candidates[0]]
            data = self.database.cells[old][1].get("D")
            if data is None:
                raise Stop(f"database flop {old} has no D net for legacy net {name}")
            root = new.root(attrs_net)
            if root in (CONST0, CONST1):
                continue
            self.legacy[root] = data
            self.legacy_registers.append(candidates[0])
        self.legacy_registers = sorted(set(self.legacy_registers))

        # Every input of a state element or output port that the new registers reach through logic
        self.endpoints = {}
        for flop in self.legacy_registers:
            self.endpoints[(flop, "D")] = "legacy"
        for flop in self.new_flops:
            for pin in FLOP_DATA_PINS:
                if pin in new.cells[flop][1]:
                    self.endpoints[(flop, pin)] = "new"
        pending = [new.cells[flop][1]["Q"] for flop in self.new_flops if "Q" in new.cells[flop][1]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in new.loads.get(net, []):
                if cell is None:
                    self.endpoints.setdefault((None, pin), "reached")
                    continue
                kind, pins, directions = new.cells[cell]
                if self.library.is_state(kind):
                    self.endpoints.setdefault((cell, pin), "reached")
                    continue
                pending.extend(net for pin, net in pins.items() if directions[pin] == "output")
        self.new_fanout = seen
        self.reached_without_legacy = sorted(
            f"{cell}.{pin}" if cell else pin for (cell, pin), why in self.endpoints.items()
            if why == "reached" and not (cell in self.legacy_registers and pin == "D"))

    def legacy_nets(self):
        for name, net in self.new.aliases:
            if LEGACY.match(name):
                yield name, net

    # cone copy
    def database_port_net(self, port):
        direction, net = self.database.ports[port]
        if direction == "input":
            loads = self.database.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] is not None:
                cell = loads[0][0]
                kind, pins, directions = self.database.cells[cell]
                if BUFFER.match(kind) and "X" in pins:
                    return pins["X"]
        return net

    def index_database_gates(self):
        """Gates of the database by function and input nets, so that a gate of the new netlist that
        the database already has (same function, same inputs up to buffers) is reused, not copied."""
        database = self.database
        self.existing = {}
        for name, (kind, pins, directions) in database.cells.items():
            if self.library.is_state(kind) or kind in TIE or BUFFER.match(kind):
                continue
            if database.flags[name][0]:
                continue
            outputs = [net for pin, net in pins.items() if directions[pin] == "output"]
            if len(outputs) != 1:
                continue
            inputs = {pin: database.root(net) for pin, net in pins.items() if directions[pin] == "input"}
            self.existing.setdefault(gate_key(kind, inputs), outputs[0])

    def simulate(self, netlist, key_of):
        """Values of every net for random values at the cut points, bit-parallel in integers."""
        mask = (1 << SIMULATION_WIDTH) - 1
        values = {CONST0: 0, CONST1: mask}
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                values[net] = self.random_value(port)
        waiting = collections.defaultdict(list)
        missing = {}
        ready = []
        for name, (kind, pins, directions) in netlist.cells.items():
            if self.library.is_state(kind):
                key = key_of(name, kind)
                for pin, net in pins.items():
                    if directions[pin] == "output":
                        values[net] = self.random_value(f"{key}:{pin}")
        for name, (kind, pins, directions) in netlist.cells.items():
            if self.library.is_state(kind):
                continue
            inputs = {net for pin, net in pins.items() if directions[pin] == "input"}
            for net in inputs:
                if net not in values and net not in netlist.driver:
                    values[net] = self.random_value(f"undriven {net}")
            count = sum(1 for net in inputs if net not in values)
            missing[name] = count
            if count == 0:
                ready.append(name)
            for net in inputs:
                if net not in values:
                    waiting[net].append(name)
        while ready:
            name = ready.pop()
            kind, pins, directions = netlist.cells[name]
            inputs = {pin: values[net] for pin, net in pins.items() if directions[pin] == "input"}
            for pin, net in pins.items():
                if directions[pin] != "output":
                    continue
                value = self.library.evaluate(kind, pin, inputs, mask)
                if value is None:
                    value = self.random_value(f"unknown {name} {pin}")
                values[net] = value
                for cell in waiting.pop(net, []):
                    missing[cell] -= 1
                    if missing[cell] == 0:
                        ready.append(cell)
        return values

    def random_value(self, key):
        if key not in self.random_values:
            self.random_values[key] = self.random.getrandbits(SIMULATION_WIDTH)
        return self.random_values[key]

    def index_database_signatures(self):
        """Old logic of the new netlist is looked up in the database by its simulated values. A
        net whose value is rare either way is left out, since too few samples tell it apart."""
        self.random = random.Random(1)
        self.random_values = {}
        reverse = {old: new for new, old in self.flop_map.items()}
        self.new_values = self.simulate(self.new, lambda name, kind: name)
        database_values = self.simulate(
            self.database, lambda name, kind: reverse.get(name, "database " + name) if self.library.is_flop(kind) else name)
        self.signatures = {}
        for net, value in database_values.items():
            cell = self.database.driver.get(net, (None, None))[0]
            if cell is None:
                continue
            kind = self.database.cells[cell][0]
            if self.library.is_state(kind) or kind in TIE or self.database.flags[cell][0]:
                continue
            if not rare(value):
                self.signatures.setdefault(value, self.database.root(net))

    def plan(self, work):
        """Plans the copy, proves every net that simulation matched, and plans again without the
        matches that failed until all that are used are proven."""
        self.index_database_signatures()
        self.index_database_gates()
        self.rejected = set()
        self.proven = set()
        self.proof_rounds = 0

        # A legacy net need not equal the database's D net outright. Where synthesis found an
        # enable, it moves the hold into the enable and leaves the kept net with the enabled value
        # alone. The new logic then reads it only while the enable is on in every reachable state,
        # but not at every input of the cut netlists, which the equivalence check compares. So only
        # a legacy net proven equal to the D net serves as a cut, and the cone goes on through the
        # others.
        legacy = sorted(self.legacy.items())
        verdicts = self.prove(legacy, f"{work}/proofs", "legacy")
        equal = sum(1 for verdict in verdicts if verdict == "equivalent")
        for (root, _), verdict in zip(legacy, verdicts):
            if verdict != "equivalent":
                del self.legacy[root]
        self.report.append(f"proofs: {equal} of {len(legacy)} legacy nets equal to the database's D nets outright,"
                           f" and only those serve as cuts (proofs/legacy.txt)")

        for attempt in range(1, 21):
            self.plan_once()
            pending = sorted((root, net) for root, net in self.matched_nets.items() if (root, net) not in self.proven)
            if not pending:
                break
            verdicts = self.prove(pending, f"{work}/proofs", f"round{attempt}")
            for pair, verdict in zip(pending, verdicts):
                if verdict == "equivalent":
                    self.proven.add(pair)
                else:
                    self.rejected.add(pair[0])
            self.proof_rounds = attempt
        else:
            raise Stop("the matches found by simulation did not settle in 20 rounds of proofs")

    def prove(self, pairs, folder, label):
        """ABC's cec on each pair: the cone of the new netlist's net against the cone of the
        database net, both cut at state elements and ports."""
        os.makedirs(folder, exist_ok=True)
        reverse = {old: new for new, old in self.flop_map.items()}
        inputs = {}
        commands = []
        for index, (root, net) in enumerate(pairs):
            new_file = f"{folder}/{label}_{index}_new.blif"
            old_file = f"{folder}/{label}_{index}_database.blif"
            new_used, new_text = self.cone_blif(self.new, root, lambda name: name, inputs)
            old_used, old_text = self.cone_blif(self.database, net, lambda name: reverse.get(name, "database " + name), inputs)
            declared = ".inputs " + " ".join(sorted(new_used | old_used)) + "\n" if new_used | old_used else ""
            for path, text in ((new_file, new_text), (old_file, old_text)):
                with open(path, "w") as file:
                    file.write(text.replace("INPUTS\n", declared))
            commands.append(f"cec -T {PROOF_SECONDS} {new_file} {old_file}")
        verdicts = []
        for start in range(0, len(commands), 100):
            batch = commands[start:start + 100]
            script = f"read_lib -w {self.library.path}; " + "; ".join(batch)
            run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, errors="replace")
            found = re.findall(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", run.stdout, re.M)
            if len(found) != len(batch):
                found = ["no verdict"] * len(batch)
            verdicts += found
        with open(f"{folder}/{label}.txt", "w") as file:
            for (root, net), verdict in zip(pairs, verdicts):
                file.write(f"{self.new.name_of(root)}\t{net}\t{verdict}\n")
        return verdicts

    def cone_blif(self, netlist, start, flop_name, inputs):
        """BLIF of the logic behind a net, with the kit's cells as gates and the cut points as
        inputs named by a shared index, so that both sides of a proof name them alike. The
        inputs line is left as a placeholder for the union of both sides."""
        names = {}
        lines = []
        used = set()
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            cell, pin = netlist.driver.get(net, (None, None))
            kind = netlist.cells[cell][0] if cell is not None else None
            if kind in TIE:
                names[net] = "zero" if TIE[kind] == CONST0 else "one"
                continue
            if cell is None or self.library.is_state(kind):
                if cell is None:
                    key = pin if pin is not None else f"undriven {id(netlist)} {net}"
                else:
                    key = (flop_name(cell) if self.library.is_flop(kind) else cell) + ":" + pin
                names[net] = "i" + str(inputs.setdefault(key, len(inputs)))
                used.add(names[net])
                continue
            kind, pins, directions = netlist.cells[cell]
            lines.append((kind, pins))
            pending.extend(net for pin, net in pins.items() if directions[pin] == "input")

        def name(net):
            if net == CONST0:
                return "zero"
            if net == CONST1:
                return "one"
            return names.setdefault(net, f"n{len(names)}")

        body = [f".gate {kind} " + " ".join(f"{pin}={name(net)}" for pin, net in sorted(pins.items()))
                for kind, pins in lines]
        # ABC reads a mapped BLIF only when every node is a gate of its library, which has no tie
        # cells, so the constants come from one extra input and its inverse.
        seed = "i" + str(inputs.setdefault("constant seed", len(inputs)))
        used.add(seed)
        constants = (f".gate sg13g2_inv_1 A={seed} Y=seed_n\n.gate sg13g2_and2_1 A={seed} B=seed_n X=zero\n"
                     f".gate sg13g2_or2_1 A={seed} B=seed_n X=one\n")
        text = (".model cone\nINPUTS\n.outputs out\n" + constants + "\n".join(body)
                + f"\n.gate sg13g2_buf_1 A={name(start)} X=out\n.end\n")
        return used, text

    def plan_once(self):
        new = self.new
        self.matched = set()
        self.matched_nets = {}
        self.reused = set()
        self.net_map = {}
        self.copied = {}
        self.new_nets = []
        self.cuts = collections.Counter()
        self.ties = set()
        self.collapsed = set()
        counter = [0]

        def new_net(name=None):
            counter[0] += 1
            net = name or f"{PREFIX}net_{counter[0]}"
            self.new_nets.append(net)
            return net

        # Q nets of the new flops keep the register's name where the database has no such net.
        taken = set(self.database.names) | {database_name(cell) for cell in self.database.cells}
        self.new_q = {}
        for flop in self.new_flops:
            q = new.cells[flop][1].get("Q")
            name = new.name_of(q) if q is not None else None
            if name is None or AUTOMATIC_NAME.search(name) or database_name(name) in taken:
                name = None
            else:
                name = database_name(name)
            net = new_net(name)
            taken.add(net)
            self.new_q[flop] = net
            if q is not None:
                self.net_map[new.root(q)] = net

        def cut(net):
            root = new.root(net)
            if root != net:
                self.collapsed.update(self.buffers_between(net, root))
            if root in self.net_map:
                return root, self.net_map[root]
            if root in (CONST0, CONST1):
                return root, self.tie(root)
            cell, pin = new.driver.get(root, (None, None))
            if cell is None:
                if pin is None:
                    raise Stop(f"net {new.name_of(root)} of the new netlist has no driver")
                self.cuts["port"] += 1
                return root, self.database_port_net(pin)
            kind, pins, directions = new.cells[cell]
            if kind in TIE:
                return root, self.tie(TIE[kind])
            if root in self.legacy:
                self.cuts["legacy net"] += 1
                return root, self.legacy[root]
            if not self.library.is_state(kind):
                # Logic that the new registers do not reach is old logic, which the database may hold.
                value = self.new_values.get(root)
                if (root not in self.new_fanout and root not in self.rejected and value is not None
                        and not rare(value) and value in self.signatures):
                    self.matched.add(cell)
                    self.matched_nets[root] = self.signatures[value]
                    self.cuts["old logic found by simulation and proven"] += 1
                    return root, self.signatures[value]
                return root, None
            if self.library.is_flop(kind):
                if cell not in self.flop_map:
                    raise Stop(f"flop {cell} feeds a cone but is neither in the database nor new")
                old = self.flop_map[cell]
                self.cuts["flop output"] += 1
            else:
                old = cell
                if old not in self.database.cells:
                    raise Stop(f"{kind} {cell} of the new netlist is not in the database")
                self.cuts[f"{'macro' if self.library.is_macro(kind) else 'clock gate or latch'} output"] += 1
            net = self.database.cells[old][1].get(pin)
            if net is None:
                raise Stop(f"{old}/{pin} has no net in the database")
            return root, net

        # Gates are copied in depth-first order without recursion, since cones can be deep.
        def map_net(start):
            root, net = cut(start)
            if net is not None:
                self.net_map[root] = net
                return net
            stack = [(root, False)]
            while stack:
                root, expanded = stack.pop()
                if root in self.net_map:
                    continue
                cell, pin = new.driver[root]
                kind, pins, directions = new.cells[cell]
                inputs = [net for pin, net in pins.items() if directions[pin] == "input"]
                if not expanded:
                    stack.append((root, True))
                    for net in inputs:
                        input_root, mapped = cut(net)
                        if mapped is not None:
                            self.net_map[input_root] = mapped
                        elif input_root not in self.net_map:
                            stack.append((input_root, False))
                    continue
                outputs = [net for pin, net in pins.items() if directions[pin] == "output"]
                if len(outputs) == 1:
                    mapped = {pin: self.database.root(self.net_map[new.root(net)]) for pin, net in pins.items()
                              if directions[pin] == "input"}
                    existing = self.existing.get(gate_key(kind, mapped))
                    if existing is not None:
                        self.reused.add(cell)
                        self.net_map[root] = existing
                        self.net_map[outputs[0]] = existing
                        continue
                name = f"{PREFIX}{len(self.copied) + 1}"
                connections = []
                for pin, net in sorted(pins.items()):
                    if directions[pin] == "output":
                        mapped = new_net()
                        self.net_map[new.root(net)] = mapped
                        self.net_map[net] = mapped
                    else:
                        mapped = self.net_map[new.root(net)]
                        if new.root(net) != net:
                            self.collapsed.update(self.buffers_between(net, new.root(net)))
                    connections.append((pin, mapped))
                self.copied[cell] = (name, kind, connections)
            return self.net_map[new.root(start)]

        self.reconnect = []
        for (cell, pin), why in sorted(self.endpoints.items(), key=lambda item: (item[0][0] or "", item[0][1])):
            if cell is None:
                raise Stop(f"output port {pin} is reached by new registers, which the cone copy does not change")
            kind = new.cells[cell][0]
            if cell in self.new_flops and pin in ("CLK", "RESET_B"):
                net = self.sibling_net(cell, pin)
                if net is not None:
                    self.reconnect.append((cell, pin, net, why))
                    continue
            net = map_net(new.cells[cell][1][pin])
            if cell in self.new_flops:
                self.reconnect.append((cell, pin, net, why))
            elif self.library.is_flop(kind):
                self.reconnect.append((self.flop_map[cell], pin, net, why))
            else:
                self.reconnect.append((cell, pin, net, why))

        # scan data of the new flops until they are stitched
        if self.new_flops:
            self.ties.add(CONST0)
        self.cone_size_full = self.cone_size(cut_legacy=False)
        self.cone_size_cut = self.cone_size(cut_legacy=True)

    def buffers_between(self, net, root):
        found = []
        while net != root:
            cell, pin = self.new.driver[net]
            found.append(cell)
            net = self.new.cells[cell][1]["A"]
        return found

    def tie(self, value):
        self.ties.add(value)
        self.cuts["tie"] += 1
        return f"{PREFIX}{'low' if value == CONST0 else 'high'}"

    def sibling_net(self, flop, pin):
        """Clock and reset of a new flop from an existing flop on the same net, so that the new flop
        joins that flop's clock tree or reset tree leaf instead of the tree's root."""
        net = self.new.cells[flop][1].get(pin)
        if net is None or self.new.root(net) in (CONST0, CONST1):
            return None
        root = self.new.root(net)
        driver = self.new.driver.get(root, (None, None))[0]
        if driver is not None and self.new.cells[driver][0] in TIE:
            return None
        siblings = []
        for cell, load_pin in self.new.loads.get(net, []) + self.new.loads.get(root, []):
            if cell in self.flop_map and load_pin == pin:
                prefix = len(commonprefix(cell, flop))
                siblings.append((-int(cell in self.legacy_registers), -prefix, cell))
        if not siblings:
            if pin == "CLK":
                raise Stop(f"new flop {flop} has no existing flop on its clock net {self.new.name_of(net)}")
            return None
        sibling = self.flop_map[min(siblings)[2]]
        self.cuts[f"{pin} of a neighbouring flop"] += 1
        return self.database.cells[sibling][1][pin]

    def cone_size(self, cut_legacy):
        new = self.new
        cells = set()
        pending = [new.cells[cell][1][pin] for cell, pin in self.endpoints if cell is not None
                   and not (cell in self.new_flops and pin == "CLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            if cut_legacy and net in self.legacy:
                continue
            cell, pin = new.driver.get(net, (None, None))
            if cell is None:
                continue
            kind, pins, directions = new.cells[cell]
            if self.library.is_state(kind) or kind in TIE:
                continue
            cells.add(cell)
            pending.extend(net for pin, net in pins.items() if directions[pin] == "input")
        return cells

    # edit list
    def write_edits(self, path, scan_enable):
        new = self.new
        lines = ["# Cone copy edit list, generated by eco/markers/cones.py",
                 "set eco_block [ord::get_db_block]",
                 "set eco_db [ord::get_db]",
                 "",
                 "proc eco_net {name} {",
                 "  set net [[ord::get_db_block] findNet $name]",
                 "  if {$net eq \"NULL\"} { error \"cone copy: no net $name in the database\" }",
                 "  return $net",
                 "}",
                 "",
                 "proc eco_cell {name master pins} {",
                 "  set cell_master [[ord::get_db] findMaster $master]",
                 "  if {$cell_master eq \"NULL\"} { error \"cone copy: no master $master\" }",
                 "  if {[[ord::get_db_block] findInst $name] ne \"NULL\"} { error \"cone copy: instance $name exists\" }",
                 "  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]",
                 "  foreach {pin net} $pins {",
                 "    set iterm [$inst findITerm $pin]",
                 "    if {$iterm eq \"NULL\"} { error \"cone copy: $master has no pin $pin\" }",
                 "    $iterm connect [eco_net $net]",
                 "  }",
                 "  lappend ::eco_new_cells $inst",
                 "  return $inst",
                 "}",
                 "",
                 "# A reconnected pin's old net is where the sweep starts.",
                 "proc eco_reconnect {name pin net} {",
                 "  set inst [[ord::get_db_block] findInst $name]",
                 "  if {$inst eq \"NULL\"} { error \"cone copy: no instance $name in the database\" }",
                 "  set iterm [$inst findITerm $pin]",
                 "  set old [$iterm getNet]",
                 "  set target [eco_net $net]",
                 "  if {$old eq $target} return",
                 "  if {$old ne \"NULL\"} {",
                 "    $iterm disconnect",
                 "    lappend ::eco_sweep_seeds $old",
                 "  }",
                 "  $iterm connect $target",
                 "  incr ::eco_reconnected",
                 "}",
                 "",
                 "set eco_new_cells {}",
                 "set eco_new_flops {}",
                 "set eco_sweep_seeds {}",
                 "set eco_reconnected 0",
                 ""]
        lines.append("# nets")
        for net in self.new_nets:
            lines.append(f"odb::dbNet_create $eco_block {tcl_word(net)}")
        for value in sorted(self.ties):
            lines.append(f"odb::dbNet_create $eco_block {PREFIX}{'low' if value == CONST0 else 'high'}")
        lines.append("")
        lines.append("# tie cells")
        for value in sorted(self.ties):
            level = "low" if value == CONST0 else "high"
            master, pin = ("sg13g2_tielo", "L_LO") if value == CONST0 else ("sg13g2_tiehi", "L_HI")
            lines.append(f"eco_cell {PREFIX}tie_{level} {master} {{{pin} {PREFIX}{level}}}")
        lines.append("")
        lines.append("# copied gates")
        for cell, (name, kind, connections) in sorted(self.copied.items(), key=lambda item: int(item[1][0][len(PREFIX):])):
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            lines.append(f"eco_cell {name} {kind} {{{pins}}}")
        lines.append("")
        lines.append("# new flops, scan enable from the other flops and scan data tied low until they are stitched")
        self.added_flops = []
        for flop in self.new_flops:
            kind = scan_twin(new.cells[flop][0])
            pins = [("Q", self.new_q[flop])]
            self.added_flops.append((flop, kind))
            name = tcl_word(database_name(flop))
            lines.append(f"eco_cell {name} {kind} {{Q {tcl_word(self.new_q[flop])}}}")
            lines.append(f"lappend eco_new_flops {name}")
        lines.append("")
        lines.append("# data, clock and reset pins")
        for cell, pin, net, why in self.reconnect:
            name = database_name(cell) if cell in self.new_flops else self.database.exact[cell]
            lines.append(f"eco_reconnect {tcl_word(name)} {pin} {tcl_word(net)}")
        for flop in self.new_flops:
            if scan_enable is None:
                raise Stop("no scan enable net on the database flops")
            name = tcl_word(database_name(flop))
            lines.append(f"eco_reconnect {name} SCE {tcl_word(scan_enable)}")
            lines.append(f"eco_reconnect {name} SCD {PREFIX}low")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")

    def summary(self):
        report = self.report
        report.append(f"changed registers: {len(self.legacy_registers)} with a legacy net")
        for flop in self.legacy_registers:
            report.append(f"changed register {flop_key(flop)} (database {self.flop_map[flop]})")
        report.append(f"changed endpoints reached without a legacy net: {len(self.reached_without_legacy)}")
        for name in self.reached_without_legacy:
            report.append(f"reached without a legacy net: {name}")
        kinds = collections.Counter(kind for name, kind, connections in self.copied.values())
        report.append(f"cells: {len(self.copied)} gates copied, {len(self.ties)} tie cells, {len(self.new_flops)} flops added")
        for kind, count in sorted(kinds.items()):
            report.append(f"cells {kind:<24} {count:6d}")
        for flop, kind in self.added_flops:
            report.append(f"flops added {kind} {flop}")
        report.append(f"nets: {len(self.new_nets) + len(self.ties)} created")
        report.append(f"cut points: {sum(self.cuts.values())} existing nets or ties that the copied gates read")
        report.append(f"proofs: {len(self.proven)} nets matched by simulation proven equal by ABC cec,"
                      f" {len(self.rejected)} rejected, {self.proof_rounds} rounds (proofs/round*.txt)")
        report.append(f"cut {'output of a reused database gate':<36} {len(self.reused):6d}")
        for kind, count in sorted(self.cuts.items()):
            report.append(f"cut {kind:<36} {count:6d}")
        buffers_full = sum(1 for cell in self.cone_size_full if BUFFER.match(self.new.cells[cell][0]))
        buffers_cut = sum(1 for cell in self.cone_size_cut if BUFFER.match(self.new.cells[cell][0]))
        report.append(f"cones: new netlist {len(self.cone_size_full)} cells ({buffers_full} buffers) behind the changed"
                      f" endpoints without the legacy cut, {len(self.cone_size_cut)} ({buffers_cut} buffers) with it,"
                      f" {len(self.copied)} copied, {len(self.reused)} found in the database and reused,"
                      f" {len(self.collapsed)} buffers left out")


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE_COUNT or ones > SIMULATION_WIDTH - RARE_COUNT


def gate_key(kind, inputs):
    """A gate's function and inputs. Drive strength is left out, and so is the order of the inputs
    of gates whose inputs can be swapped."""
    family = re.sub(r"_\d+$", "", kind)
    if SYMMETRIC.match(family):
        return family, tuple(sorted(inputs.values()))
    return family, tuple(sorted(inputs.items()))


def commonprefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return first[:size]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, dump_path, liberty, out = sys.argv[1:]
    library = CellLibrary(liberty)
    new = read_yosys_json(netlist_path, TOP)
    database = read_database_dump(dump_path)

    # The scan enable that most flops share
    enables = collections.Counter(pins.get("SCE") for name, (kind, pins, directions) in database.cells.items()
                                  if library.is_flop(kind) and not name.startswith("spare_") and pins.get("SCE"))
    scan_enable = enables.most_common(1)[0][0] if enables else None

    planner = Planner(new, database, library)
    status = 0
    try:
        planner.name_check()
        planner.find_changes()
        planner.plan(out)
        planner.write_edits(f"{out}/edits.tcl", scan_enable)
        planner.summary()
        with open(f"{out}/flop_map.txt", "w") as file:
            file.write("# new netlist flop, database flop; written by eco/markers/cones.py\n")
            for new_name, old_name in sorted(planner.flop_map.items()):
                file.write(f"{new_name}\t{old_name}\n")
            for flop in planner.new_flops:
                file.write(f"{flop}\t{flop}\n")
    except Stop as stop:
        planner.report.append(f"cones: FAIL {stop}")
        status = 1
    with open(f"{out}/plan.txt", "w") as file:
        file.write("\n".join(planner.report) + "\n")
    for line in planner.report:
        if not line.startswith(("new register", "missing in", "matched by", "changed register", "reached without",
                                "flops added", "cells ", "cut ")) or line.startswith("cones: FAIL"):
            print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
