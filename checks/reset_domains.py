import json
import re
import sys

# Flip-flop cells: clock pin, pins that load data on the clock, asynchronous pins
FLOPS = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "SRST", "EN"), ()),
    "$sdffce": ("CLK", ("D", "SRST", "EN"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D",), ("ALOAD", "AD")),
    "$aldffe": ("CLK", ("D", "EN"), ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
}

# Output bit i depends on input bit i of these when every width is the same
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}

LOGIC = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$pmux", "$bmux", "$demux",
    "$alu", "$macc", "$lcu", "$fa", "$tribuf", "$bweqx", "$lut", "$sop",
}

# Cells with no output that the netlist keeps for simulation or hierarchy
IGNORED = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}

# The kit's clock gate passes the clock from CLK to GCLK. SRAM outputs are sources with no reset.
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO_PREFIX = "RM_IHPSG13"

# Registers as the frontend names them after flattening
DRIVER = re.compile(r"(\$flatten\\(?P<scope>.*\.))?\$driver\$(?P<name>.*)")

SYNCHRONIZERS = {"sync_bit", "reset_sync"}
RESET_SYNC = "reset_sync"


def fail(message):
    print(f"FAIL reset domains: {message}")
    sys.exit(1)


def read_top(path):
    try:
        with open(path) as file:
            design = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [name for name, module in design.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    return tops[0], design["modules"][tops[0]]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.flops = {}
        self.scopes = {}
        self.bit_names = {}

        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, 0)

        unparsed = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                module_type = cell["attributes"].get("module", "").split("$")[0]
                self.scopes[cell["attributes"].get("hdlname", name)] = module_type
            if kind in IGNORED:
                continue
            if not (kind in FLOPS or kind in LOGIC or kind in CLOCK_GATES or kind.startswith(MACRO_PREFIX)):
                unparsed.add(kind)
                continue
            if kind in FLOPS:
                self.flops[name] = cell
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output" or (kind in FLOPS and pin == "Q"):
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        if unparsed:
            fail("cell types not parsed: " + ", ".join(sorted(unparsed)))

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.bit_names.setdefault(bit, []).append((name, index, len(net["bits"])))

        self.sources = {}

    # The registers, ports and macros that reach a bit through logic
    def fan_in(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.sources:
            return self.sources[bit]
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.sources:
                stack.pop()
                continue
            inputs = self.logic_inputs(current)
            if inputs is None:
                self.sources[current] = self.terminal(current)
                stack.pop()
                continue
            pending = [item for item in inputs if item not in self.sources and item not in visiting]
            if pending and current not in visiting:
                visiting.add(current)
                stack.extend(pending)
                continue
            # A loop through logic is cut where it closes
            found = set()
            for item in inputs:
                found |= self.sources.get(item, frozenset())
            self.sources[current] = frozenset(found)
            visiting.discard(current)
            stack.pop()
        return self.sources[bit]

    def terminal(self, bit):
        source = self.driver.get(bit)
        if source is None:
            return frozenset()
        if source[0] == "port":
            return frozenset({("port", source[1])})
        return frozenset({("cell", source[1])})

    # Input bits of the logic cell that drive a bit, or None where the bit starts at a source
    def logic_inputs(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == "port":
            return None
        _, name, pin, index = source
        cell = self.cells[name]
        kind = cell["type"]
        if kind not in LOGIC:
            return None
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [pin for pin in connections if directions.get(pin, "input") == "input"]
        width = len(connections[pin])
        if kind in BITWISE and all(len(connections[other]) in (width, 1) for other in inputs):
            picked = []
            for other in inputs:
                bits = connections[other]
                picked.append(bits[index] if len(bits) == width else bits[0])
        elif kind == "$pmux":
            picked = list(connections["S"]) + [connections["A"][index]]
            picked += connections["B"][index::width]
        else:
            picked = [item for other in inputs for item in connections[other]]
        return [item for item in picked if isinstance(item, int)]

    def sources_of(self, bits):
        found = set()
        for bit in bits:
            found |= self.fan_in(bit)
        return found

    # The register's own name, or the wire that it drives in its own scope
    def name(self, flop):
        match = DRIVER.fullmatch(flop)
        if match:
            return (match["scope"] or "").replace("\\", "") + match["name"]
        bits = self.cells[flop]["connections"]["Q"]
        scope = self.scope(flop).replace(" ", ".")
        candidates = [(name, width) for name, index, width in self.bit_names.get(bits[0], []) if index == 0]
        candidates.sort(key=lambda entry: (entry[1] != len(bits), not entry[0].startswith(scope), "$" in entry[0], entry[0]))
        return candidates[0][0] if candidates else flop

    def scope(self, flop):
        return self.cells[flop]["attributes"].get("scopename", "")


def main():
    if len(sys.argv) != 2:
        fail("usage: reset_domains.py NETLIST.json")
    top, module = read_top(sys.argv[1])
    netlist = Netlist(module)
    if not netlist.flops:
        fail(f"no register in {top}")

    names = {flop: netlist.name(flop) for flop in netlist.flops}

    def scope_type(flop):
        return netlist.scopes.get(netlist.scope(flop), "")

    def is_reset_root(flop):
        return scope_type(flop) == RESET_SYNC and names[flop].endswith("sync_q")

    def root(source):
        kind, name = source
        if kind == "port":
            return name
        if kind == "cell" and name in netlist.flops:
            return netlist.scope(name).replace(" ", ".") if is_reset_root(name) else names[name]
        fail(f"the reset of a register comes from {netlist.cells[name]['type']} {name}")

    # Clock of every register, through clock gates
    def clock_roots(bits):
        found = set()
        for source in netlist.sources_of(bits):
            kind, name = source
            if kind == "port":
                found.add(name)
                continue
            cell = netlist.cells[name]
            if cell["type"] in CLOCK_GATES:
                clock_pin, _ = CLOCK_GATES[cell["type"]]
                found |= clock_roots(cell["connections"][clock_pin])
            elif name in netlist.flops:
                found.add(names[name])
            else:
                fail(f"the clock of a register comes from {cell['type']} {name}")
        return frozenset(found)

    clocks = {}
    resets = {}
    for flop, cell in netlist.flops.items():
        clock_pin, _, reset_pins = FLOPS[cell["type"]]
        clocks[flop] = clock_roots(cell["connections"][clock_pin])
        if not clocks[flop]:
            fail(f"{names[flop]} has no clock")
        reset_bits = [bit for pin in reset_pins for bit in cell["connections"][pin]]
        resets[flop] = frozenset(root(source) for source in netlist.sources_of(reset_bits))

    # A register with no reset holds nothing that a reset defines, so it is judged only as a source
    pairs = 0
    crossings = []
    unreset = sum(1 for flop in netlist.flops if not resets[flop])
    for flop, cell in sorted(netlist.flops.items(), key=lambda item: names[item[0]]):
        if not resets[flop]:
            continue
        _, data_pins, _ = FLOPS[cell["type"]]
        data_bits = [bit for pin in data_pins for bit in cell["connections"][pin]]
        first_stage = scope_type(flop) in SYNCHRONIZERS and names[flop].endswith("meta_q")
        for source in sorted(netlist.sources_of(data_bits)):
            kind, name = source
            if kind != "cell" or name not in netlist.flops or name == flop:
                continue
            if not clocks[flop] & clocks[name]:
                continue
            pairs += 1
            extra = sorted(resets[name] - resets[flop], key=lambda root: (root in netlist.ports, root))
            if extra and not first_stage:
                crossings.append((names[flop], names[name], extra))

    # Every register, with or without reset, that takes data from a register of another clock or from
    # an asynchronously asserted reset (a reset synchronizer's output, or a port that clears registers)
    # must be the first stage of a synchronizer wrapper. Data from another clock may also load into a
    # register whose data or enable also comes from the output of a sync_bit in its own clock whose
    # input comes from the source's clock (a qualified crossing); that the held data is stable when it
    # loads is not judged here.
    reset_ports = {root for roots in resets.values() for root in roots if root in netlist.ports}

    def is_sync_output(flop):
        return scope_type(flop) == "sync_bit" and names[flop].endswith("sync_q")

    # Clocks of the registers that feed each sync_bit's first stage
    origins = {}
    for flop, cell in netlist.flops.items():
        if scope_type(flop) == "sync_bit" and names[flop].endswith("meta_q"):
            _, data_pins, _ = FLOPS[cell["type"]]
            found = set()
            for kind, name in netlist.sources_of([bit for pin in data_pins for bit in cell["connections"][pin]]):
                if kind == "cell" and name in netlist.flops:
                    found |= clocks[name]
            origins[netlist.scope(flop)] = frozenset(found)

    def is_first_stage(flop):
        return scope_type(flop) in SYNCHRONIZERS and names[flop].endswith("meta_q")

    unsynchronized = []
    first_stages = 0
    for flop, cell in sorted(netlist.flops.items(), key=lambda item: names[item[0]]):
        _, data_pins, _ = FLOPS[cell["type"]]
        data_bits = [bit for pin in data_pins for bit in cell["connections"][pin]]
        sources = netlist.sources_of(data_bits)
        qualifiers = frozenset().union(*[origins.get(netlist.scope(name), frozenset()) for kind, name in sources
                                         if kind == "cell" and name in netlist.flops and is_sync_output(name)
                                         and clocks[name] & clocks[flop]])
        asynchronous = []
        for kind, name in sorted(sources):
            if kind == "port":
                if name in reset_ports:
                    asynchronous.append((f"port {name}", "asserted asynchronously"))
            elif name in netlist.flops and name != flop:
                if is_reset_root(name):
                    asynchronous.append((root(("cell", name)), "asserted asynchronously"))
                elif not clocks[flop] & clocks[name] and not clocks[name] & qualifiers:
                    asynchronous.append((names[name], "clocked by " + ", ".join(sorted(clocks[name]))))
        if is_first_stage(flop):
            first_stages += 1
        elif asynchronous:
            unsynchronized.append((names[flop], asynchronous))

    print(f"registers with no reset, not judged as destinations of a reset crossing: {unreset}")
    for destination, source, extra in crossings:
        clearing = extra[0] + " clears" if len(extra) == 1 else ", ".join(extra[:-1]) + f" and {extra[-1]} clear"
        print(f"FAIL reset domains: {destination} takes data from {source}, which {clearing} and its own reset does not")
    for destination, sources in unsynchronized:
        for source, how in sources:
            print(f"FAIL reset domains: {destination} takes data from {source} ({how}) and is not the first stage of a synchronizer wrapper")
    if crossings or unsynchronized:
        fail(f"{len(crossings)} reset crossings, {len(unsynchronized)} registers outside synchronizer wrappers")
    print(f"PASS reset domains: {len(netlist.flops)} registers, {pairs} same-clock pairs, "
          f"{first_stages} synchronizer first stages")


if __name__ == "__main__":
    main()
