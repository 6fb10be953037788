import re
import sys

USAGE = """usage: sram_clock_monitor.py NETLIST PROBES.sv
       sram_clock_monitor.py --bypass INDEX NETLIST COPY.v"""

MEMORY_CELL = "fakeram_256x128"
SCOPE = "dea_tb.dut"
ROOT_CLOCK = "dea_tb.clk"
MEMORY_NAME = re.compile(r"^u_row_buffer\.memory\[(\d+)\]\.u_row_memory\.u_memory$")
GATE_NAME = "u_row_buffer.memory[{}].u_row_memory.u_clock_gate.gate"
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


def gated_memories(netlist):
    with open(netlist) as source:
        cells = instances(source.read())

    memories = {}
    for name, (cell, _) in cells.items():
        if cell != MEMORY_CELL:
            continue
        match = MEMORY_NAME.match(name)
        if not match:
            fail(f"memory {name} in {netlist} is not named u_row_buffer.memory[i].u_row_memory.u_memory")
        memories[int(match.group(1))] = name
    if not memories:
        fail(f"no {MEMORY_CELL} instance in {netlist}")
    if sorted(memories) != list(range(len(memories))):
        fail(f"memory indices in {netlist} are {sorted(memories)}, not 0 to {len(memories) - 1}")

    ungated = []
    for index in sorted(memories):
        gate = cells.get(GATE_NAME.format(index))
        if gate is None:
            ungated.append(index)
            continue
        cell, pins = gate
        if not GATE_CELL.match(cell) or not {"CLK", "ENA", "GCLK"} <= pins:
            fail(f"{GATE_NAME.format(index)} is a {cell}, not a clock gate with CLK, ENA and GCLK")
    if len(ungated) == len(memories):
        fail(f"no gated memory in {netlist}: none of the {len(memories)} memories has its clock gate")
    if ungated:
        fail(f"memories {' '.join(map(str, ungated))} of {len(memories)} in {netlist} have no clock gate")
    return [memories[index] for index in sorted(memories)]


def write_probes(netlist, probes):
    memories = gated_memories(netlist)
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


def bypass(index, netlist, copy):
    with open(netlist) as source:
        text = source.read()
    gate = re.escape("\\" + GATE_NAME.format(index))
    statement = re.compile(r"^[ \t]*\w+\s+" + gate + r"\s*\(.*?\)\s*;", re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances of {GATE_NAME.format(index)} in {netlist}, not one")
    start, end = matches[0].span()
    body, count = re.subn(r"\.ENA\s*\(\s*[^()]*?\s*\)", ".ENA(1'b1)", text[start:end])
    if count != 1:
        fail(f"{count} ENA connections replaced in {GATE_NAME.format(index)}, not one")
    with open(copy, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"sram clock: ENA of {GATE_NAME.format(index)} tied to 1'b1 in {copy}")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "--bypass" and arguments[1].isdigit():
        bypass(int(arguments[1]), arguments[2], arguments[3])
    elif len(arguments) == 2:
        write_probes(*arguments)
    else:
        raise SystemExit(USAGE)


if __name__ == "__main__":
    main()
