import argparse
import re
import sys

SCOPE = "dea_tb.dut"
ROOT_CLOCK = "dea_tb.clk"
MEMORY_NAME = re.compile(r"^u_row_buffer\.(memory|sram)\[(\d+)\]\.u_row_memory\.u_memory$")
GATE_CELL = re.compile(r"^ICG\w+$")

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def instances(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        cells[name.lstrip("\\")] = (cell, set(PIN.findall(body)))
    return cells


def fail(message):
    print(f"FAIL sram clock: {message}")
    sys.exit(1)


def gate_of(memory):
    return memory.removesuffix("u_memory") + "u_clock_gate.gate"


# row memories of the netlist by index, all under one array name
def row_memories(cells, memory_cell, netlist):
    memories = {}
    arrays = set()
    for name, (cell, _) in cells.items():
        if cell != memory_cell:
            continue
        match = MEMORY_NAME.match(name)
        if not match:
            fail(f"memory {name} in {netlist} is not named u_row_buffer.memory[i] or sram[i].u_row_memory.u_memory")
        arrays.add(match.group(1))
        memories[int(match.group(2))] = name
    if not memories:
        fail(f"no {memory_cell} instance in {netlist}")
    if len(arrays) > 1:
        fail(f"memories in {netlist} are named both u_row_buffer.memory[i] and u_row_buffer.sram[i]")
    if sorted(memories) != list(range(len(memories))):
        fail(f"memory indices in {netlist} are {sorted(memories)}, not 0 to {len(memories) - 1}")
    return memories


def gated_memories(memory_cell, netlist):
    with open(netlist) as source:
        cells = instances(source.read())
    memories = row_memories(cells, memory_cell, netlist)

    ungated = []
    for index in sorted(memories):
        gate = cells.get(gate_of(memories[index]))
        if gate is None:
            ungated.append(index)
            continue
        cell, pins = gate
        if not GATE_CELL.match(cell) or not {"CLK", "ENA", "GCLK"} <= pins:
            fail(f"{gate_of(memories[index])} is a {cell}, not a clock gate with CLK, ENA and GCLK")
    if len(ungated) == len(memories):
        fail(f"no gated memory in {netlist}: none of the {len(memories)} memories has its clock gate")
    if ungated:
        fail(f"memories {' '.join(map(str, ungated))} of {len(memories)} in {netlist} have no clock gate")
    return [memories[index] for index in sorted(memories)]


def write_probes(memory_cell, netlist, probes):
    memories = gated_memories(memory_cell, netlist)
    pin = lambda name, port: f"      {SCOPE}.\\{name} .{port}"
    lines = [
        "module sram_clock_probes;",
        "",
        f"  sram_clock_monitor #(.MEMORIES({len(memories)})) monitor (",
        f"    .root_clk({ROOT_CLOCK}),",
        "    .memory_clk({",
        ",\n".join(pin(name, "clk") for name in reversed(memories)),
        "    }),",
        "    .memory_ce({",
        ",\n".join(pin(name, "ce_in") for name in reversed(memories)),
        "    })",
        "  );",
        "",
        "endmodule",
    ]
    with open(probes, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"sram clock: {len(memories)} gated memories in {netlist}")


def bypass(memory_cell, index, netlist, copy):
    with open(netlist) as source:
        text = source.read()
    memories = row_memories(instances(text), memory_cell, netlist)
    if index not in memories:
        fail(f"no memory {index} in {netlist}, which has {len(memories)}")
    name = gate_of(memories[index])

    gate = re.escape("\\" + name)
    statement = re.compile(r"^[ \t]*\w+\s+" + gate + r"\s*\(.*?\)\s*;", re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances of {name} in {netlist}, not one")
    start, end = matches[0].span()
    body, count = re.subn(r"\.ENA\s*\(\s*[^()]*?\s*\)", ".ENA(1'b1)", text[start:end])
    if count != 1:
        fail(f"{count} ENA connections replaced in {name}, not one")
    with open(copy, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"sram clock: ENA of {name} tied to 1'b1 in {copy}")


def main():
    parser = argparse.ArgumentParser(description="Probes of the gated row memory clocks, or a copy with one gate held open.")
    parser.add_argument("--memory-cell", required=True, help="cell of the row memories")
    parser.add_argument("--bypass", type=int, metavar="INDEX", help="tie ENA of this memory's gate to 1 in a copy")
    parser.add_argument("netlist")
    parser.add_argument("output", help="probes (.sv), or the copy (.v) with --bypass")
    arguments = parser.parse_args()
    if arguments.bypass is None:
        write_probes(arguments.memory_cell, arguments.netlist, arguments.output)
    else:
        bypass(arguments.memory_cell, arguments.bypass, arguments.netlist, arguments.output)


if __name__ == "__main__":
    main()
