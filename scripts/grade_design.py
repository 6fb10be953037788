"""Writes the design description of the 1.25 GHz grade.

The grade is release 1.1's function, so its description is the patched
copy's (locked description and release 1.1 patch, paths into the copy) with
only the two clocks changed, as period and target. The sign-off command runs
the bench, gate-level simulation and the power workload at the first clock of
the description, so these come from the periods of the grade's functional
mode, which its constraints read too.
A derivative with another row memory names it as the description's macro.
Usage: python3 scripts/grade_design.py PATCHED_DESCRIPTION MODES OUTPUT [MACRO]
"""
import json
import sys
import tomllib

# the mode variable that gives each clock's period, in ps
PERIODS = {"clk": "CLK_PERIOD_PS", "s_axi_aclk": "AXI_PERIOD_PS"}


def main():
    patched, modes_file, output = sys.argv[1:4]
    macro = sys.argv[4] if len(sys.argv) > 4 else None
    with open(patched) as handle:
        design = json.load(handle)
    with open(modes_file, "rb") as handle:
        modes = tomllib.load(handle)["mode"]
    functional = [mode for mode in modes if mode["name"] == "func"]
    if len(functional) != 1:
        sys.exit(f"grade_design: {modes_file} has {len(functional)} func modes, not one")
    variables = functional[0].get("vars", {})
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if sorted(clocks) != sorted(PERIODS):
        sys.exit(f"grade_design: the description's clocks are {sorted(clocks)}, not {sorted(PERIODS)}")
    for port, variable in PERIODS.items():
        if variable not in variables:
            sys.exit(f"grade_design: {modes_file} sets no {variable}")
        period = round(float(variables[variable]) / 1000.0, 6)
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    if macro:
        if len(design["macros"]) != 1:
            sys.exit(f"grade_design: the description has {len(design['macros'])} macros, not one row memory")
        design["macros"] = [macro]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
