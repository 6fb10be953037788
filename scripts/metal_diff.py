"""Logic difference of the grade and release 1.2, as the frame of a metal ECO.

Compares the grade's synthesized netlist, the release 1.2 synthesis and the
routed spare base, register by register, as scripts/eco_diff.py does for
release 1.1, with two differences: release 1.2 adds registers, which the
spare base holds as spare flops, and its new gates must be built from the
spare gates alone. So this writes

- the new logic as a Verilog module (eco_patch), one assignment a gate from
  the cells' Liberty functions, whose inputs are signals that the layout
  already carries and whose outputs feed the changed endpoints and the D
  inputs of the added registers; synthesis maps it onto the spare cells;
- the frame that ties the module's ports to the layout, the added registers
  with their clocks, and the cells that the change leaves without a load;
- the list of cells that the mapping must not use.

Usage:
  python3 scripts/metal_diff.py GRADE_SYNTH NEW_SYNTH LAYOUT_NETLIST OUTPUT_FOLDER LIBRARY_LIST SPARE_GATES LEF...
"""
import gzip
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402


def read_function_texts(lib_files):
    """the Liberty function text of each output pin of each cell"""
    texts = {}
    cell = pin = None
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.search(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.search(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and "power_down" not in line:
                    texts.setdefault(cell, {})[pin] = match.group(1)
    return texts


def verilog_expression(text, signals):
    """a Liberty function as a Verilog expression of the given signals"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b", lambda match: signals[match.group(0)], expression)


def clock_port(netlist, net):
    """the port behind a clock net, through buffers, inverters and gates"""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "<port>":
            return pin
        master, pins = netlist.instances[name]
        net = pins.get("CLK") or pins.get("A")
        if net is None:
            return None
    return None


def main():
    old_path, new_path, layout_path, folder, lib_list, spare_gates = sys.argv[1:7]
    spare_gates = set(spare_gates.split())
    directions = eco_diff.read_directions(sys.argv[7:])
    lib_files = open(lib_list).read().split()
    functions = eco_diff.read_functions(lib_files)
    texts = read_function_texts(lib_files)
    old = eco_diff.Netlist(old_path, directions)
    new = eco_diff.Netlist(new_path, directions)
    layout = eco_diff.Netlist(layout_path, directions)
    for netlist in (old, layout):
        if sorted(p for p in netlist.inputs if not p.startswith("scan_")) != \
                sorted(p for p in new.inputs if not p.startswith("scan_")):
            sys.exit(f"metal_diff: {netlist.path}: the input ports differ")

    held = {"scan_en": 0}
    scan_ports = {"scan_out"}
    old_values, _ = eco_diff.simulate(old, functions, held)
    new_values, undriven = eco_diff.simulate(new, functions, held)
    layout_values, _ = eco_diff.simulate(layout, functions, held)
    if undriven:
        sys.exit(f"metal_diff: {new.path}: undriven nets {undriven[:5]}")

    def leaves(netlist):
        return {name for name, (master, _) in netlist.instances.items() if netlist.is_leaf(master)}

    # registers: release 1.2 adds some, the spare base adds only spares
    added = sorted(leaves(new) - leaves(layout))
    extra = sorted(name for name in leaves(layout) - leaves(new) if not name.startswith("spare"))
    if extra:
        sys.exit(f"metal_diff: the layout has registers that release 1.2 lacks: {extra[:10]}")
    if sorted(leaves(new) - leaves(old)) != added:
        sys.exit("metal_diff: the registers added to the grade netlist and to the layout differ")
    if leaves(old) - leaves(new):
        sys.exit(f"metal_diff: release 1.2 drops registers: {sorted(leaves(old) - leaves(new))[:10]}")
    registers = []
    for name in added:
        master, pins = new.instances[name]
        if set(pins) != {"D", "CLK", "QN"}:
            sys.exit(f"metal_diff: added register {name} ({master}) is not a flop with D, CLK and QN")
        port = clock_port(new, pins["CLK"])
        if port not in ("clk", "s_axi_aclk"):
            sys.exit(f"metal_diff: added register {name} has no free clock ({port})")
        registers.append((name, master, port))

    # endpoints whose logic changed, and the D inputs of the added registers
    def compare(reference, reference_values):
        reference_ends = eco_diff.endpoints(reference)
        changed = []
        compared = 0
        for end, net in sorted(eco_diff.endpoints(new).items()):
            name, pin = end
            if name == "<port>" and pin.split("[")[0] in scan_ports:
                continue
            if name in added:
                continue
            if end not in reference_ends:
                sys.exit(f"metal_diff: {reference.path} has no endpoint {name}/{pin}")
            compared += 1
            if reference_values[reference_ends[end]] != new_values[net]:
                changed.append(end)
        for name, pin in changed:
            if name == "<port>":
                sys.exit(f"metal_diff: output port {pin} changes, which the ECO stage does not rewire")
        return changed, compared

    synth_changed, synth_compared = compare(old, old_values)
    changed, compared = compare(layout, layout_values)
    ends = changed + [(name, "D") for name, _, _ in registers]

    cells, reused, new_nets = eco_diff.patch(layout, layout_values, new, new_values, ends)
    # the added registers are not in the layout yet, so their outputs count
    # as new signals in the sweep
    unloaded, touched = eco_diff.sweep(layout, changed, [
        (name, master, {pin: reference for pin, reference in pins.items()
                        if not (reference[0] == "pin" and reference[1] in added)})
        for name, master, pins in cells])
    synth_cells, _, _ = eco_diff.patch(old, old_values, new, new_values,
                                       synth_changed + [(name, "D") for name, _, _ in registers])

    # the module: layout signals in, endpoint signals out
    inputs = {}
    def signal(reference):
        if reference[0] == "new":
            return f"n{reference[1]}"
        key = tuple(reference)
        if key not in inputs:
            inputs[key] = f"in{len(inputs)}"
        return inputs[key]

    assigns = []
    for name, master, pins in cells:
        function = texts.get(eco_diff.low_vt(master))
        if function is None:
            sys.exit(f"metal_diff: no function for {master}")
        cell_pins = new.instances[name][1]
        outputs = [pin for pin in cell_pins if eco_diff.is_output(new, master, pin)]
        names = {pin: signal(reference) for pin, reference in pins.items() if pin not in outputs}
        for pin in outputs:
            if pin not in function:
                sys.exit(f"metal_diff: no function for {master}/{pin}")
            assigns.append((signal(pins[pin]), verilog_expression(function[pin], names)))

    endpoints = []
    outputs = {}
    for name, pin in ends:
        net = new.instances[name][1][pin]
        reference = ("new", new_nets[net]) if net in new_nets else reused.get(net)
        if reference is None:
            sys.exit(f"metal_diff: no signal for {name}/{pin}")
        if reference[0] == "new":
            outputs.setdefault(reference[1], f"out{len(outputs)}")
            endpoints.append({"instance": name, "pin": pin, "output": outputs[reference[1]]})
        else:
            endpoints.append({"instance": name, "pin": pin, "signal": list(reference)})

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "patch_logic.v"), "w") as out:
        out.write("// generated by scripts/metal_diff.py from the release 1.2 synthesis; do not edit\n")
        ports = list(inputs.values()) + list(outputs.values())
        out.write(f"module eco_patch ({', '.join(ports)});\n")
        for port in inputs.values():
            out.write(f"    input {port};\n")
        for port in outputs.values():
            out.write(f"    output {port};\n")
        for index in sorted(new_nets.values()):
            out.write(f"    wire n{index};\n")
        for target, expression in assigns:
            out.write(f"    assign {target} = {expression};\n")
        for index, port in outputs.items():
            out.write(f"    assign {port} = n{index};\n")
        out.write("endmodule\n")

    frame = {
        "inputs": {port: list(reference) for reference, port in inputs.items()},
        "endpoints": endpoints,
        "registers": [{"name": name, "master": master, "clock": port} for name, master, port in registers],
        "unloaded": unloaded,
        "touched_nets": len(touched),
        "synthesis": {"changed": len(synth_changed), "gates": len(synth_cells)},
    }
    with open(os.path.join(folder, "patch_frame.json"), "w") as out:
        json.dump(frame, out, indent=2)
        out.write("\n")

    # every combinational cell but the spare gates, at the spares' regular
    # threshold, which the mapping reads
    with open(os.path.join(folder, "dont_use.txt"), "w") as out:
        for path in lib_files:
            if "_SEQ_" in os.path.basename(path):
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.search(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                    if match and re.sub(r"_ASAP7_75t_[A-Z]+$", "", match.group(1)) not in spare_gates:
                        out.write(re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", match.group(1)) + "\n")

    with open(os.path.join(folder, "patch.txt"), "w") as out:
        out.write("# generated by scripts/metal_diff.py from the two syntheses and the layout netlist\n")
        out.write(f"grade synthesis: {old_path}, {len(old.instances)} cells\n")
        out.write(f"release 1.2 synthesis: {new_path}, {len(new.instances)} cells\n")
        out.write(f"layout: {layout_path}, {len(layout.instances)} cells\n\n")
        out.write("logic difference of the two syntheses\n")
        out.write(f"  endpoints compared: {synth_compared}, changed: {len(synth_changed)}\n")
        for name, pin in synth_changed:
            out.write(f"    {name}/{pin}\n")
        out.write(f"  registers added: {len(registers)}\n")
        for name, master, port in registers:
            out.write(f"    {name} ({master}, {port})\n")
        out.write(f"  release 1.2 gates that they need: {len(synth_cells)}\n\n")
        out.write("patch of the layout\n")
        out.write(f"  endpoints compared: {compared}, changed: {len(changed)}\n")
        out.write(f"  gates of the release 1.2 netlist to build from spares: {len(cells)}\n")
        for name, master, _ in cells:
            out.write(f"    {master} for {name}\n")
        out.write(f"  signals taken from the layout: {len(inputs)}\n")
        out.write(f"  cells left without a load: {len(unloaded)}\n")
        for name in unloaded:
            out.write(f"    {layout.instances[name][0]} {name}\n")
        out.write(f"  existing nets whose pins change: {len(touched)}\n")
    print(f"metal_diff: syntheses {len(synth_changed)} changed endpoints and {len(registers)} added registers, "
          f"{len(synth_cells)} gates; layout {len(changed)} changed endpoints, {len(cells)} gates to map, "
          f"{len(inputs)} layout signals, {len(unloaded)} cells without a load, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
