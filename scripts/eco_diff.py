"""Logic difference of two syntheses, as a patch for a routed layout.

Compares the synthesized netlist of release 1.0 with that of the patched
release 1.1 register by register, and writes what the functional ECO stage
needs to turn the routed 1.0 layout into the 1.1 design:

- the endpoints (register, clock gate and memory inputs, output ports) whose
  logic differs;
- the gates of the 1.1 netlist that their new cones need, each input either
  a new net of the patch or a signal that the layout already carries (a
  port, a register output, or the output of a gate of the 1.0 netlist that
  is still in the layout and computes the same function);
- the layout's cells that the change leaves without a load, and the nets
  whose pins change, as the ECO's expected figures.

Two nets compute the same function here when their cones are the same
gates on the same leaves: gates of the same function (drive strength and
threshold voltage aside) on the same inputs, through any buffers. Leaves are
ports, registers, clock gates, memories and tie cells, by instance name,
which synthesis keeps for registers. A cone that differs only by its
structure counts as changed, so the patch can be larger than the change but
never smaller; the equivalence proof of the ECO's netlist against the 1.1
synthesis is what shows it right.

Usage:
  python3 scripts/eco_diff.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_TCL REPORT LEF...
"""
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\]{},;.:]")
FAMILY = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$")


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def read_directions(lef_files):
    """pin directions of each master, from the LEF files"""
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def pin_direction(directions, master, pin):
    """a pin's direction; a bus pin is listed bit by bit or by its name"""
    pins = directions[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """a flat gate-level netlist: ports, instances and their connections"""

    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}      # name -> (master, {pin: net})
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        self._parse(tokens)
        self.directions = directions
        self.driver = {}         # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(set)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].add(("<port>", port))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco_diff: {path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = pin_direction(directions, master, pin)
                if direction is None:
                    sys.exit(f"eco_diff: {path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_diff: {path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))

    def _parse(self, tokens):
        position = 0
        count = len(tokens)

        def bits(words):
            # a declaration: [msb:lsb] name, name ... ;
            found = []
            width = None
            index = 0
            while index < len(words):
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                    continue
                if words[index] != ",":
                    name = unescape(words[index])
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        found += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        found.append(name)
                index += 1
            return found

        while position < count:
            word = tokens[position]
            if word == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if word in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                declared = bits(tokens[position + 1:end])
                if word == "input":
                    self.inputs += declared
                elif word == "output":
                    self.outputs += declared
                elif word == "inout":
                    sys.exit(f"eco_diff: {self.path}: inout ports are not handled")
                position = end + 1
                continue
            if word == "endmodule":
                position += 1
                continue
            if word == "assign":
                sys.exit(f"eco_diff: {self.path}: assign statements are not handled")
            # an instance: MASTER NAME ( .PIN(expr), ... );
            master = word
            name = unescape(tokens[position + 1])
            if tokens[position + 2] != "(":
                sys.exit(f"eco_diff: {self.path}: cannot read the statement at {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    sys.exit(f"eco_diff: {self.path}: cannot read the pins of {name}")
                pin = tokens[position + 1]
                position += 3      # . PIN (
                depth = 1
                expression = []
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    position += 1
                position += 1
                nets = [unescape(token) for token in expression if token not in "{},"]
                if not nets:
                    continue
                if len(nets) == 1 and expression[0] != "{":
                    pins[pin] = nets[0]
                else:
                    high = len(nets) - 1
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{high - offset}]"] = net
            position += 2          # ) ;
            for net in pins.values():
                if re.match(r"\d+'", net):
                    sys.exit(f"eco_diff: {self.path}: constant {net} on {name} is not handled")
            self.instances[name] = (master, pins)

    def is_leaf(self, master):
        """registers, clock gates, latches and memories keep their names"""
        pins = self.directions[master]
        return "CLK" in pins or "clk" in pins or master.startswith("DHL") or master.startswith("DLL")

    def is_tie(self, master):
        return master.startswith("TIE")


PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


def read_functions(lib_files):
    """output functions of each cell, from the low threshold Liberty files;
    the other thresholds have the same cells under other suffixes"""
    import gzip
    functions = {}
    cell = pin = None
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell (" in line or "cell(" in line:
                    match = re.search(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                    if match:
                        cell = match.group(1)
                        pin = None
                elif "pin (" in line or "pin(" in line:
                    match = re.search(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                    if match:
                        pin = match.group(1)
                elif "function" in line and "power_down" not in line and cell and pin:
                    match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """a Liberty expression as a Python function of a dict of bit vectors"""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    code = compile(f"({expression}) & MASK", text, "eval")
    return lambda v, code=code: eval(code, {"MASK": MASK}, {"v": v})


def low_vt(master):
    return re.sub(r"_ASAP7_75t_(R|SL)$", "_ASAP7_75t_L", master)


def random_vector(*key):
    import hashlib
    import random
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


def simulate(netlist, functions, held):
    """one vector of random patterns per net: ports, register, clock gate and
    memory outputs draw their own by name, ports in held are constant, and
    gates compute theirs in topological order"""
    values = {}
    ready = []
    for port in netlist.inputs:
        if port in held:
            values[port] = MASK if held[port] else 0
        else:
            values[port] = random_vector("port", port)
        ready.append(port)
    waiting = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = [p for p in pins if pin_direction(netlist.directions, master, p) == "output"]
        if netlist.is_leaf(master):
            for pin in outputs:
                values[pins[pin]] = random_vector("leaf", name, pin)
                ready.append(pins[pin])
            continue
        cell = functions.get(low_vt(master))
        for pin in outputs:
            if cell is None or pin not in cell:
                sys.exit(f"eco_diff: no function for {master}/{pin}")
        inputs = {pins[p] for p in pins if p not in outputs}
        waiting[name] = len(inputs)
        if not inputs:
            ready.append(None)
    undriven = [net for net in netlist.loads if net not in netlist.driver and net not in values]
    for net in undriven:
        values[net] = 0
        ready.append(net)
    readers = defaultdict(set)
    for name in waiting:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(netlist.directions, master, pin) != "output":
                readers[net].add(name)

    def evaluate(name):
        master, pins = netlist.instances[name]
        cell = functions[low_vt(master)]
        inputs = {p: values[n] for p, n in pins.items() if pin_direction(netlist.directions, master, p) != "output"}
        done = []
        for pin, net in pins.items():
            if pin in cell and pin_direction(netlist.directions, master, pin) == "output":
                values[net] = cell[pin](inputs)
                done.append(net)
        return done

    queue = [name for name, count in waiting.items() if count == 0]
    queue_nets = [net for net in ready if net is not None]
    evaluated = 0
    while queue or queue_nets:
        while queue:
            name = queue.pop()
            evaluated += 1
            queue_nets.extend(evaluate(name))
        while queue_nets:
            net = queue_nets.pop()
            for name in readers.get(net, ()):
                waiting[name] -= 1
                if waiting[name] == 0:
                    queue.append(name)
    if evaluated != len(waiting):
        stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
        sys.exit(f"eco_diff: {netlist.path}: combinational loop or unread input at {stuck}")
    return values, undriven


def endpoints(netlist):
    """every input pin of a leaf, and every output port bit, with its net"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_leaf(master):
            continue
        for pin, net in pins.items():
            if pin_direction(netlist.directions, master, pin) != "output":
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("<port>", port)] = port
    return found


def is_output(netlist, master, pin):
    return pin_direction(netlist.directions, master, pin) == "output"


def rare(vector):
    """a signal that random patterns seldom set or clear, whose vector says
    too little to stand for its function"""
    ones = vector.bit_count()
    return min(ones, PATTERNS - ones) < 64


def compare(reference, reference_values, new, new_values, scan_ports):
    """endpoints whose vectors differ, refused where the leaves differ"""
    reference_leaves = {n for n, (m, _) in reference.instances.items() if reference.is_leaf(m)}
    new_leaves = {n for n, (m, _) in new.instances.items() if new.is_leaf(m)}
    if reference_leaves != new_leaves:
        added = sorted(new_leaves - reference_leaves)[:10]
        dropped = sorted(reference_leaves - new_leaves)[:10]
        sys.exit(f"eco_diff: {reference.path}: the registers differ (added {added}, dropped {dropped}); "
                 "the ECO adds and removes no register")
    reference_ends = endpoints(reference)
    changed = []
    compared = 0
    for end, net in sorted(endpoints(new).items()):
        name, pin = end
        if name == "<port>" and pin.split("[")[0] in scan_ports:
            continue
        if end not in reference_ends:
            sys.exit(f"eco_diff: {reference.path} has no endpoint {name}/{pin}")
        compared += 1
        if reference_values[reference_ends[end]] != new_values[net]:
            changed.append(end)
    for name, pin in changed:
        if name == "<port>":
            sys.exit(f"eco_diff: output port {pin} changes, which the ECO stage does not rewire")
    return changed, compared


def patch(reference, reference_values, new, new_values, changed):
    """the 1.1 gates that the changed endpoints need, on signals that the
    reference already carries where their vectors agree"""
    by_value = {}
    for net, vector in reference_values.items():
        driver = reference.driver.get(net)
        if driver is None or rare(vector):
            continue
        name, pin = driver
        if name == "<port>":
            by_value.setdefault(vector, ("port", pin))
        else:
            by_value.setdefault(vector, ("pin", name, pin))
    new_nets = {}
    reused = {}
    cells = []
    order = []

    def reference_of(net):
        if net in new_nets:
            return ("new", new_nets[net])
        if net in reused:
            return reused[net]
        driver = new.driver.get(net)
        if driver and driver[0] == "<port>":
            reused[net] = ("port", driver[1])
            return reused[net]
        if driver and new.is_leaf(new.instances[driver[0]][0]):
            reused[net] = ("pin",) + driver
            return reused[net]
        found = by_value.get(new_values[net])
        if found:
            reused[net] = found
        return found

    work = [new.instances[name][1][pin] for name, pin in changed]
    while work:
        net = work.pop()
        if reference_of(net) is not None:
            continue
        name, _ = new.driver[net]
        master, pins = new.instances[name]
        for pin, out_net in pins.items():
            if is_output(new, master, pin):
                new_nets[out_net] = len(new_nets)
        order.append(name)
        for pin, in_net in pins.items():
            if not is_output(new, master, pin):
                work.append(in_net)
    for name in order:
        master, pins = new.instances[name]
        cells.append((name, master, {pin: reference_of(net) for pin, net in pins.items()}))
    return cells, reused, new_nets


def sweep(reference, changed, cells):
    """cells of the reference that lose every load once the changed endpoints
    take their new cones, and the nets whose pins change"""
    loads = defaultdict(set, {net: set(members) for net, members in reference.loads.items()})
    lost = set()
    for name, pin in changed:
        net = reference.instances[name][1][pin]
        loads[net].discard((name, pin))
        lost.add(net)
    gained = set()
    for _, _, pins in cells:
        for ref in pins.values():
            if ref[0] == "pin":
                net = reference.instances[ref[1]][1][ref[2]]
            elif ref[0] == "port":
                net = ref[1]
            else:
                continue
            loads[net].add(("<eco>", ""))
            gained.add(net)
    removed = set()
    work = [reference.driver[net][0] for net in lost if net in reference.driver]
    while work:
        name = work.pop()
        if name == "<port>" or name in removed:
            continue
        master, pins = reference.instances[name]
        if reference.is_leaf(master):
            continue
        if any(loads.get(net) for pin, net in pins.items() if is_output(reference, master, pin)):
            continue
        removed.add(name)
        for pin, net in pins.items():
            if not is_output(reference, master, pin):
                loads[net].discard((name, pin))
                lost.add(net)
                if net in reference.driver:
                    work.append(reference.driver[net][0])
    gone = {net for name in removed for pin, net in reference.instances[name][1].items()
            if is_output(reference, reference.instances[name][0], pin)}
    return sorted(removed), (lost | gained) - gone


def main():
    old_path, new_path, layout_path, patch_path, report_path, lib_list = sys.argv[1:7]
    directions = read_directions(sys.argv[7:])
    functions = read_functions(open(lib_list).read().split())
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    layout = Netlist(layout_path, directions)
    for netlist in (old, new, layout):
        if sorted(p for p in netlist.inputs if not p.startswith("scan_")) != \
                sorted(p for p in new.inputs if not p.startswith("scan_")):
            sys.exit(f"eco_diff: {netlist.path}: the input ports differ")

    # scan is held in shift's off state, as the sign-off proof holds it
    held = {"scan_en": 0}
    scan_ports = {"scan_out"}
    old_values, _ = simulate(old, functions, held)
    new_values, undriven = simulate(new, functions, held)
    layout_values, _ = simulate(layout, functions, held)
    if undriven:
        sys.exit(f"eco_diff: {new.path}: undriven nets {undriven[:5]}")

    # the logic difference of the two syntheses, for the ECO's bounds
    synth_changed, synth_compared = compare(old, old_values, new, new_values, scan_ports)
    synth_cells, synth_reused, _ = patch(old, old_values, new, new_values, synth_changed)
    synth_removed, synth_touched = sweep(old, synth_changed, synth_cells)

    # the patch of the routed layout
    changed, compared = compare(layout, layout_values, new, new_values, scan_ports)
    cells, reused, new_nets = patch(layout, layout_values, new, new_values, changed)
    removed, touched = sweep(layout, changed, cells)

    def tcl_reference(ref):
        if ref[0] == "new":
            return f"{{new {ref[1]}}}"
        if ref[0] == "port":
            return f"{{port {{{ref[1]}}}}}"
        return f"{{pin {{{ref[1]}}} {ref[2]}}}"

    with open(patch_path, "w") as out:
        out.write("# generated by scripts/eco_diff.py; do not edit\n")
        out.write(f"# release 1.1 netlist {new_path} against the layout netlist {layout_path}\n")
        out.write(f"set eco_patch_nets {len(new_nets)}\n")
        out.write("set eco_patch_cells {\n")
        for index, (name, master, pins) in enumerate(cells):
            connections = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(pins.items()))
            out.write(f"    {{eco_cell_{index} {master} {{{connections}}} {{{name}}}}}\n")
        out.write("}\n")
        out.write("set eco_patch_endpoints {\n")
        for name, pin in changed:
            net = new.instances[name][1][pin]
            ref = ("new", new_nets[net]) if net in new_nets else reused[net]
            out.write(f"    {{{{{name}}} {pin} {tcl_reference(ref)}}}\n")
        out.write("}\n")
        out.write("set eco_expected_removed {\n")
        for name in removed:
            out.write(f"    {{{name}}}\n")
        out.write("}\n")
        out.write(f"set eco_expected_nets {len(touched) + len(new_nets)}\n")

    with open(report_path, "w") as out:
        out.write("# generated by scripts/eco_diff.py from the two syntheses and the layout netlist\n")
        out.write(f"patterns: {PATTERNS} random patterns a net, scan_en held at 0\n")
        out.write(f"release 1.0 synthesis: {old_path}, {len(old.instances)} cells\n")
        out.write(f"release 1.1 synthesis: {new_path}, {len(new.instances)} cells\n")
        out.write(f"layout: {layout_path}, {len(layout.instances)} cells\n\n")
        out.write("logic difference of the two syntheses\n")
        out.write(f"  endpoints compared: {synth_compared}, changed: {len(synth_changed)}\n")
        out.write(f"  1.1 gates the changed endpoints need: {len(synth_cells)}\n")
        out.write(f"  1.0 gates left without a load: {len(synth_removed)}\n")
        out.write(f"  1.0 nets whose pins change: {len(synth_touched)}\n\n")
        out.write("patch of the layout\n")
        out.write(f"  endpoints compared: {compared}, changed: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"    {name}/{pin}\n")
        out.write(f"  new cells: {len(cells)}\n")
        for name, master, _ in cells:
            out.write(f"    {master} for {name}\n")
        out.write(f"  signals taken from the layout: {len(reused)}\n")
        out.write(f"  cells left without a load: {len(removed)}\n")
        for name in removed:
            out.write(f"    {layout.instances[name][0]} {name}\n")
        out.write(f"  nets: {len(new_nets)} new, {len(touched)} existing whose pins change\n")
    print(f"eco_diff: syntheses {len(synth_changed)} changed endpoints, {len(synth_cells)} gates needed, "
          f"{len(synth_removed)} left without a load; layout {len(changed)} changed endpoints, "
          f"{len(cells)} new cells, {len(removed)} cells without a load, {len(touched)} nets touched, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    main()
