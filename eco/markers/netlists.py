"""Flat gate netlists from a Yosys JSON file or an OpenROAD database dump, and the cell classes."""
import json
import re

CONST0 = "<const0>"
CONST1 = "<const1>"

# Yosys names each flop after its register bit with the cell type appended (flow/flop_names.py),
# and the type follows the enable and reset that synthesis found, so it may differ between runs.
FLOP_TYPE_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_(_\d+)?$")
AUTOMATIC_NAME = re.compile(r"^_\d+_$|\$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
TIE = {"sg13g2_tielo": CONST0, "sg13g2_tiehi": CONST1}


def flop_key(name):
    return FLOP_TYPE_SUFFIX.sub("", name)


def bit_names(name, width, offset=0, upto=False):
    if width == 1 and not offset and not upto:
        return [name]
    return [f"{name}[{offset + (width - 1 - index if upto else index)}]" for index in range(width)]


class CellLibrary:
    """Sequential and clock gating cells of the kit's Liberty; everything not in it is a macro."""

    def __init__(self, liberty):
        self.path = liberty
        self.cells = set()
        self.sequential = set()
        self.functions = {}
        cell = None
        pin = None
        with open(liberty) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    self.cells.add(cell)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                    self.sequential.add(cell)
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell:
                    self.functions.setdefault(cell, {})[pin] = found.group(1)
        self.compiled = {}

    def evaluate(self, kind, pin, inputs, mask):
        """Bit-parallel value of a combinational output, with the inputs as integers."""
        key = (kind, pin)
        if key not in self.compiled:
            text = self.functions.get(kind, {}).get(pin)
            if text is None:
                self.compiled[key] = None
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                self.compiled[key] = (names, eval(f"lambda {', '.join(names) or '_'}: {expression}"))
        compiled = self.compiled[key]
        if compiled is None:
            return None
        names, function = compiled
        if not names:
            return mask if function(0) & 1 else 0
        return function(*(inputs.get(name, 0) for name in names)) & mask

    def is_state(self, kind):
        return kind in self.sequential or kind not in self.cells

    def is_flop(self, kind):
        return kind in self.sequential and bool(re.match(r"^sg13g2_s?df", kind))

    def is_macro(self, kind):
        return kind not in self.cells


class Netlist:
    def __init__(self):
        self.cells = {}          # name -> [type, {pin: net}, {pin: direction}]
        self.ports = {}          # bit name -> (direction, net)
        self.names = {}          # net -> name
        self.aliases = []        # (name, net) for every name of every net
        self.driver = {}         # net -> (cell, pin), or (None, port)
        self.loads = {}          # net -> [(cell, pin)], or (None, port)

    def index(self):
        self.driver.clear()
        self.loads.clear()
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))
        for name, (kind, pins, directions) in self.cells.items():
            for pin, net in pins.items():
                if directions[pin] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def name_of(self, net):
        return self.names.get(net, str(net))

    def root(self, net):
        """The net behind any buffers and delay cells, which carry the same value."""
        seen = 0
        while seen < 1000:
            cell, pin = self.driver.get(net, (None, None))
            if cell is None or not BUFFER.match(self.cells[cell][0]):
                return net
            net = self.cells[cell][1].get("A")
            seen += 1
        return net


def read_yosys_json(path, top):
    with open(path) as file:
        design = json.load(file)
    modules = design["modules"]
    module = modules[top]
    netlist = Netlist()

    def bit(value):
        if value == "0":
            return CONST0
        if value == "1":
            return CONST1
        if isinstance(value, str):
            return None
        return value

    for name, attrs in module["ports"].items():
        names = bit_names(name, len(attrs["bits"]), attrs.get("offset", 0), attrs.get("upto", False))
        for port_bit, value in zip(names, attrs["bits"]):
            netlist.ports[port_bit] = (attrs["direction"], bit(value))

    for name, attrs in module["cells"].items():
        kind = attrs["type"]
        definition = modules.get(kind, {}).get("ports", {})
        pins = {}
        directions = {}
        for pin, values in attrs["connections"].items():
            shape = definition.get(pin, {})
            names = bit_names(pin, len(values), shape.get("offset", 0), shape.get("upto", False))
            for pin_bit, value in zip(names, values):
                net = bit(value)
                if net is None:
                    continue
                pins[pin_bit] = net
                directions[pin_bit] = attrs["port_directions"][pin]
        netlist.cells[name] = [kind, pins, directions]

    # A bit may carry several names. A name that Yosys made up loses to one from the RTL.
    for name, attrs in module["netnames"].items():
        names = bit_names(name, len(attrs["bits"]), attrs.get("offset", 0), attrs.get("upto", False))
        for net_name, value in zip(names, attrs["bits"]):
            if isinstance(value, str):
                continue
            netlist.aliases.append((net_name, value))
            held = netlist.names.get(value)
            rank = (bool(AUTOMATIC_NAME.search(net_name)), len(net_name), net_name)
            if held is None or rank < (bool(AUTOMATIC_NAME.search(held)), len(held), held):
                netlist.names[value] = net_name
    netlist.index()
    return netlist


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_database_dump(path):
    """Reads the dump that eco/markers/cones.tcl writes: instances with their pins, and ports.

    The database keeps the brackets of a flattened name escaped (next_marker\\[0\\]). Cells are
    held by the plain name, which the synthesized netlist uses, with the stored name in exact.
    Nets keep the stored name.
    """
    netlist = Netlist()
    netlist.flags = {}
    netlist.exact = {}
    cell = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                stored, kind, dont_touch, status = fields[1:5]
                name = plain_name(stored)
                if name in netlist.cells:
                    raise ValueError(f"two database instances are named {name}")
                netlist.exact[name] = stored
                cell = [kind, {}, {}]
                netlist.cells[name] = cell
                netlist.flags[name] = (dont_touch == "1", status)
            elif fields[0] == "P":
                pin, direction, net = fields[1:4]
                cell[1][pin] = net
                cell[2][pin] = "output" if direction == "OUTPUT" else "input"
            elif fields[0] == "B":
                port, direction, net = fields[1:4]
                netlist.ports[port] = ("input" if direction == "INPUT" else "output", net)
    for net in {net for kind, pins, directions in netlist.cells.values() for net in pins.values()}:
        netlist.names[net] = net
    netlist.index()
    return netlist
