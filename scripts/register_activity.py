import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
ROOT_CLOCKS = ("clk", "reg_clk")
DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")

HELD_SHARE = 0.8
FIT_MIN_FLOPS = 50
CLOCK_RATE_TOLERANCE = 0.001
GROUPS_LISTED = 25


class InputError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST
# Cells of one flat module: type, name and pins. Declarations are skipped and anything else is an error.
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement {statement[:80]!r}")
        found = PIN.findall(match.group(3))
        if len(found) != len(re.findall(r"\.\w+\s*\(", match.group(3))):
            raise InputError(f"{path}: unparsed pins of {plain(match.group(2))}")
        pins = {pin: plain(net) for pin, net in found if net}
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells, aliases


def clock_drivers(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        if CLOCK_GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, cell, "gate")
        elif THROUGH.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = (name, cell, "buffer")
    return drivers


# Walks from a clock pin back to a root port, and names the first clock gate on the way, if any.
def trace_clock(net, drivers, aliases, cells):
    gate = None
    for _ in range(1000):
        net = aliases.get(net, net)
        if net in ROOT_CLOCKS:
            return net, gate
        if net not in drivers:
            raise InputError(f"clock net {net} has no buffer, inverter or clock gate as its driver")
        name, cell, kind = drivers[net]
        pins = cells[name][1]
        if kind == "gate":
            gate = gate or name
            net = pins.get("CLK")
        else:
            net = pins.get("A")
        if net is None:
            raise InputError(f"{name} ({cell}) has no clock input pin")
    raise InputError(f"clock path through {net} does not end")


# ACTIVITY AND POWER
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            match = pattern.match(line.rstrip("\n"))
            if not match and line.startswith("foreach ") and activity:
                break
            if not match:
                raise InputError(f"{path} line {number} is not an activity line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_instances(path):
    power = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} has an unknown header")
        for number, line in enumerate(lines, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise InputError(f"{path} line {number} does not have six columns")
            try:
                power[words[0]] = (words[1], *[float(value) for value in words[2:]])
            except ValueError:
                raise InputError(f"{path} line {number} has a value that is not a number")
    return power


def lookup(activity, name):
    if name not in activity:
        raise InputError(f"the activity has no entry for {name}")
    return activity[name]


# RTL NAMES
# The unit is the top-level instance, and a register group is its name without bus or lane indices.
def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("g_lane["):
        return "u_lane"
    return re.sub(r"\[\d+\]", "", first)


# One gate serves one entry of an array: the name without its bit index.
def entry_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def group_of(name):
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    return re.sub(r"^g_lane\.", "", base)


# CLOCK-PIN ENERGY
# A least-squares fit of each flop's internal power on its pin transitions, per cell type, gives the energy
# that one clock transition costs. A cell type with few flops takes the fit over every flop.
def fit_clock_energy(flops):
    def fit(rows):
        matrix = np.array([[row["clk_rate"], row["q_rate"], row["d_rate"], row["si_rate"]] for row in rows])
        internal = np.array([row["internal_w"] for row in rows])
        coefficients = np.linalg.lstsq(matrix, internal, rcond=None)[0]
        rms = float(np.sqrt(np.mean((matrix @ coefficients - internal) ** 2)))
        return coefficients, rms

    by_cell = defaultdict(list)
    for flop in flops:
        by_cell[flop["cell"]].append(flop)
    pooled, pooled_rms = fit(flops)
    if pooled[0] <= 0:
        raise InputError("the fit over every flop gives no positive clock energy")
    energies = {}
    for cell, rows in sorted(by_cell.items()):
        coefficients, rms = fit(rows) if len(rows) >= FIT_MIN_FLOPS else (None, None)
        if coefficients is not None and min(coefficients) >= 0:
            energies[cell] = (coefficients[0], len(rows), "own", rms)
        else:
            energies[cell] = (pooled[0], len(rows), "pooled", pooled_rms)
    return energies


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--instances", required=True, type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--held", type=float, default=HELD_SHARE)
    parser.add_argument("--tsv", type=Path)
    args = parser.parse_args()

    activity = read_activity(args.activity)
    power = read_instances(args.instances)
    cells, aliases = read_netlist(args.netlist)
    drivers = clock_drivers(cells)

    cycles_per_s = {}
    for root in ROOT_CLOCKS:
        cycles_per_s[root] = lookup(activity, root)[0] / 2.0
        if cycles_per_s[root] <= 0:
            raise InputError(f"the activity gives {root} no transitions")

    gate_watts = [power[name][4] for name, (cell, _) in cells.items() if CLOCK_GATE.match(cell) and name in power]
    if not gate_watts:
        raise InputError("no clock gate of the netlist has a power in the instances table")
    gate_mw = 1e3 * sum(gate_watts) / len(gate_watts)

    # FLOPS
    flops = []
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell):
            continue
        output = "QN" if "QN" in pins else "Q"
        for pin in ("CLK", output, "D"):
            if pin not in pins:
                raise InputError(f"flop {name} ({cell}) has no {pin} connected")
        root, gate = trace_clock(pins["CLK"], drivers, aliases, cells)
        if name not in power:
            raise InputError(f"the instances table has no power for {name}")
        clk_rate = lookup(activity, f"{name}.CLK")[0]
        if gate is None and abs(clk_rate / 2.0 - cycles_per_s[root]) > CLOCK_RATE_TOLERANCE * cycles_per_s[root]:
            raise InputError(f"{name} traces to {root} without a gate, but its clock pin toggles at {clk_rate:.4g}/s")
        flops.append({
            "name": name,
            "cell": cell,
            "root": root,
            "gate": gate,
            "unit": unit_of(name),
            "group": group_of(name),
            "enable": "$_DFFE" in name or "$_SDFFE" in name,
            "clk_rate": clk_rate,
            "q_rate": lookup(activity, f"{name}.{output}")[0],
            "d_rate": lookup(activity, f"{name}.D")[0],
            "si_rate": lookup(activity, f"{name}.SI")[0] if "SI" in pins else 0.0,
            "internal_w": power[name][1],
        })
    if not flops:
        raise InputError(f"{args.netlist}: no flops")

    energies = fit_clock_energy(flops)
    for flop in flops:
        flop["toggle"] = flop["q_rate"] / cycles_per_s[flop["root"]]
        flop["clock_mw"] = 1e3 * energies[flop["cell"]][0] * flop["clk_rate"]
    run = f" ({args.run or args.activity})"

    rows = []
    for cell, (energy, count, source, rms) in energies.items():
        rows.append([cell, count, f"{energy * 1e15:.3f}", source, f"{rms * 1e6:.4f}"])
    print_table(f"CLOCK-PIN ENERGY PER TRANSITION, fitted on the instances table{run}",
                ["cell", "flops", "fJ", "fit", "rms uW"], rows)

    # UNITS
    units = defaultdict(list)
    for flop in flops:
        units[flop["unit"]].append(flop)
    rows = []
    for unit, members in sorted(units.items(), key=lambda item: -len(item[1])):
        ungated = [flop for flop in members if flop["gate"] is None]
        held = [flop for flop in ungated if 1.0 - flop["toggle"] > args.held]
        mean_toggle = sum(flop["toggle"] for flop in ungated) / len(ungated) if ungated else 0.0
        rows.append([unit, len(members), len(ungated), len(members) - len(ungated), f"{mean_toggle:.4f}",
                     len(held), f"{sum(flop['clock_mw'] for flop in ungated):.3f}",
                     f"{sum(flop['clock_mw'] * (1.0 - flop['toggle']) for flop in held):.3f}",
                     f"{1e3 * sum(flop['internal_w'] for flop in members):.3f}"])
    print_table(f"FLOPS BY UNIT{run}; toggles are Q transitions per cycle of the flop's root clock",
                ["unit", "flops", "ungated", "gated", "ungated toggles", f"held > {args.held:.0%}",
                 "ungated clock mW", "held clock mW", "flops internal mW"], rows)

    # GROUPS
    # A gate stops an entry's clock in the cycles where none of its bits changes. The activity gives each
    # bit's changes but not how they coincide, so that share lies between two bounds: no more than the
    # busiest bit allows, and no less than if the bits changed in separate cycles.
    groups = defaultdict(list)
    for flop in flops:
        if flop["gate"] is None:
            groups[(flop["unit"], flop["group"], flop["root"])].append(flop)
    listed = []
    for (unit, group, root), members in groups.items():
        entries = defaultdict(list)
        for flop in members:
            entries[entry_of(flop["name"])].append(flop)
        clock_mw = sum(flop["clock_mw"] for flop in members)
        held_most = 0.0
        held_least = 0.0
        for bits in entries.values():
            entry_mw = sum(flop["clock_mw"] for flop in bits)
            held_most += entry_mw * (1.0 - max(flop["toggle"] for flop in bits))
            held_least += entry_mw * max(0.0, 1.0 - sum(flop["toggle"] for flop in bits))
        if clock_mw <= 0 or held_most <= args.held * clock_mw:
            continue
        gates_mw = len(entries) * gate_mw
        if held_most <= gates_mw:
            continue
        listed.append({
            "group": group, "unit": unit, "root": root, "bits": len(members), "gates": len(entries),
            "mean": sum(flop["toggle"] for flop in members) / len(members),
            "highest": max(flop["toggle"] for flop in members),
            "held_most": held_most / clock_mw, "held_least": held_least / clock_mw, "clock_mw": clock_mw,
            "saved_most": held_most - gates_mw, "saved_least": held_least - gates_mw,
            "enable": all(flop["enable"] for flop in members),
        })
    listed.sort(key=lambda entry: -entry["saved_most"])
    rows = []
    for entry in listed[:GROUPS_LISTED]:
        rows.append([entry["group"], entry["unit"], entry["root"], entry["bits"], entry["gates"],
                     "yes" if entry["enable"] else "no", f"{entry['mean']:.4f}", f"{entry['highest']:.4f}",
                     f"{entry['held_least']:.3f}", f"{entry['held_most']:.3f}", f"{entry['clock_mw']:.3f}",
                     f"{entry['saved_least']:.3f}", f"{entry['saved_most']:.3f}"])
    print_table(f"UNGATED REGISTER GROUPS WHOSE BITS HOLD IN MORE THAN {args.held:.0%} OF CYCLES{run}, "
                f"largest saving first; a gate costs {gate_mw:.4f} mW",
                ["group", "unit", "clock", "bits", "gates", "enable", "mean toggles", "most toggles",
                 "held least", "held most", "clock mW", "saves least", "saves most"], rows)
    total_bits = sum(entry["bits"] for entry in listed)
    ungated = sum(1 for flop in flops if flop["gate"] is None)
    print(f"{len(flops)} flops, {ungated} on an ungated clock. {len(listed)} ungated groups of {total_bits} bits "
          f"hold in more than {args.held:.0%} of cycles bit by bit, and gating them would save "
          f"{sum(entry['saved_least'] for entry in listed):.2f} to {sum(entry['saved_most'] for entry in listed):.2f} "
          "mW of clock-pin power.")

    if args.tsv:
        columns = ["group", "unit", "root", "bits", "gates", "enable", "mean", "highest", "held_least", "held_most",
                   "clock_mw", "saved_least", "saved_most"]
        with open(args.tsv, "w") as table:
            table.write("\t".join(columns) + "\n")
            for entry in listed:
                table.write("\t".join(f"{entry[key]:.5f}" if isinstance(entry[key], float) else str(entry[key])
                                      for key in columns) + "\n")
    print("REGISTER ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"REGISTER ACTIVITY FAIL {error}")
        sys.exit(1)
