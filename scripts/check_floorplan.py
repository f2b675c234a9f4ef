import argparse
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import odb
from read_layout import read_block

# The die was sized at the RTL freeze for 46% after placement and repair, and stays frozen, so the same die
# may hold less logic since then, never more than half a point above the target.
TARGET_UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_TOLERANCE = 0.005
CHAIN_LIMIT = 1000
CHAIN_DOMAINS = {**{chain: "clk" for chain in range(16)}, 16: "reg_clk"}
MIDDLE_SHARE = 0.25

FRAGMENT_PINS = re.compile(r"^frag_")
OUTPUT_PINS = re.compile(r"^out_")
CONTROL_PINS = re.compile(r"^(reg_|scan_|clk$|rst_n$)")
PARTIAL_BUFFER = "fakeram_256x128"
WIDE_PARTIAL_BUFFER = "fakeram7_256x256"
REGISTER_FILE = "fakeregfile_64x64"
OUTPUT_BUFFER = "fakeram7_64x256"


@dataclass
class MacroRule:
    kind: str
    count: int
    pairs: int = 0
    channel: float = 0.0
    faces: str = None
    southern_third: bool = False
    aligned: bool = False


@dataclass
class Plan:
    config: str
    limits: str
    aspect: float  # width over height
    aspect_name: str
    sides: list
    control_edge: str
    macros: dict
    orientations: set = field(default_factory=set)


PLANS = {
    "east-west": Plan(
        config="flow/config.mk",
        limits="signoff/castro_cce.limits.toml",
        aspect=1.5,
        aspect_name="3:2",
        sides=[(FRAGMENT_PINS, "west"), (OUTPUT_PINS, "east"), (CONTROL_PINS, "south")],
        control_edge="south",
        macros={
            OUTPUT_BUFFER: MacroRule("output buffer", 2, faces="east"),
            PARTIAL_BUFFER: MacroRule("partial buffer", 4, pairs=2, channel=12.0),
        },
    ),
    "one-macro-banks": Plan(
        config="flow/wb/config.mk",
        limits="signoff/castro_cce_wb.limits.toml",
        aspect=1.5,
        aspect_name="3:2",
        sides=[(FRAGMENT_PINS, "west"), (OUTPUT_PINS, "east"), (CONTROL_PINS, "south")],
        control_edge="south",
        macros={
            OUTPUT_BUFFER: MacroRule("output buffer", 2, faces="east"),
            WIDE_PARTIAL_BUFFER: MacroRule("partial buffer", 2, pairs=1, channel=16.0, aligned=True),
        },
    ),
    "north-south": Plan(
        config="flow/ns/config.mk",
        limits="signoff/castro_cce_ns.limits.toml",
        aspect=1 / 1.5,
        aspect_name="2:3",
        sides=[(FRAGMENT_PINS, "north"), (OUTPUT_PINS, "south"), (CONTROL_PINS, "west")],
        control_edge="west",
        macros={
            PARTIAL_BUFFER: MacroRule("partial buffer", 4, pairs=2, channel=12.0),
            REGISTER_FILE: MacroRule("register file", 2, pairs=1, channel=12.0),
            OUTPUT_BUFFER: MacroRule("output buffer", 2, pairs=1, channel=20.0, southern_third=True),
        },
        orientations={"R0", "MY"},
    ),
}

EXCLUDED_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}
EXCLUDED_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SYNC_FIRST_STAGE = re.compile(r"\.stage1\b")
THROUGH = ("BUF", "INV", "HB")


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False
        self.seen = set()

    def item(self, key, passed, text):
        self.seen.add(key)
        if passed and key in self.pending:
            status = "FAIL"
            text += "; it passes, so its row in tb/pending must go"
            self.failed = True
        elif passed:
            status = "PASS"
        elif key in self.pending:
            status = "PENDING"
        else:
            status = "FAIL"
            self.failed = True
        print(f"{status} {key}: {text}")

    def close(self):
        for key in sorted(self.pending - self.seen):
            if key.startswith("floorplan_"):
                print(f"FAIL {key}: stands in tb/pending but is no check of this script")
                self.failed = True
        open_items = self.pending & self.seen
        verdict = "FAIL" if self.failed else "OPEN" if open_items else "PASS"
        print(f"FLOORPLAN CHECK {verdict}")
        return 1 if self.failed else 0


def read_settings(path):
    settings = {}
    path = Path(path)
    for line in path.read_text().splitlines():
        include = re.match(r"^\s*include\s+(.*?)\s*$", line)
        if include:
            target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{path.parent}/")
            if "$" in target:
                raise ValueError(f"{path} includes {target}, which the check cannot resolve")
            settings.update(read_settings(target))
            continue
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def numbers(text, count, name):
    values = [float(word) for word in text.split()]
    if len(values) != count:
        raise ValueError(f"{name} has {len(values)} numbers, expected {count}")
    return values


def bus_index(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def check_outline(report, block, settings, plan):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    want_die = numbers(settings["DIE_AREA"], 4, "DIE_AREA")
    want_core = numbers(settings["CORE_AREA"], 4, "CORE_AREA")
    same = all(abs(a - b) < 0.01 for a, b in zip(die + core, want_die + want_core))
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item(
        "floorplan_outline",
        same and abs(ratio - plan.aspect) <= ASPECT_TOLERANCE * plan.aspect,
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.4f} ({plan.aspect_name} wanted), "
        f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
        + ("as the settings give" if same else f"settings give die {want_die} core {want_core}"),
    )


def check_utilization(report, block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() in EXCLUDED_TYPES or master.getType().startswith("ENDCAP") \
                or EXCLUDED_NAMES.match(master.getName()):
            continue
        else:
            cell_area += area
            cells += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    limit = TARGET_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    text = (f"{utilization:.2f}% ({cells} cells {cell_area:.0f} um2 + macros {macro_area:.0f} um2 "
            f"over core {core_area:.0f} um2), at most {limit}% in the die sized for "
            f"{TARGET_UTILIZATION_PCT:.0f}%")
    report.item("floorplan_utilization", utilization <= limit, text)


def pin_side(block, inst):
    box = box_um(block, inst.getBBox())
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append(microns(block, (pin.xMin() + pin.xMax()) / 2))
        ys.append(microns(block, (pin.yMin() + pin.yMax()) / 2))
    if not xs:
        return None, box
    edges = {
        "west": max(abs(x - box[0]) for x in xs),
        "east": max(abs(x - box[2]) for x in xs),
        "south": max(abs(y - box[1]) for y in ys),
        "north": max(abs(y - box[3]) for y in ys),
    }
    side = min(edges, key=edges.get)
    return (side if edges[side] < 0.1 else None), box


def facing_pairs(block, macros):
    """Pairs each macro whose pins face east with the nearest macro east of it whose pins face west,
    where the two overlap in y and no macro stands in the channel between them."""
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    sides = {inst.getName(): pin_side(block, inst)[0] for inst in macros}
    pairs = []
    for name, box in boxes.items():
        if sides[name] != "east":
            continue
        partners = []
        for other, obox in boxes.items():
            low = max(box[1], obox[1])
            high = min(box[3], obox[3])
            if sides[other] != "west" or obox[0] < box[2] - 0.01 or high <= low:
                continue
            if not any(third not in (name, other) and tbox[0] < obox[0] and tbox[2] > box[2]
                       and tbox[1] < high and tbox[3] > low for third, tbox in boxes.items()):
                partners.append((obox[0] - box[2], other))
        if partners:
            channel, other = min(partners)
            pairs.append((name, other, channel))
    return pairs, sides, boxes


def check_macros(report, block, plan):
    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    masters = {inst.getName(): inst.getMaster().getName() for inst in macros}
    pairs, sides, boxes = facing_pairs(block, macros)
    core = box_um(block, block.getCoreArea())
    third = core[1] + (core[3] - core[1]) / 3

    orientations = " or ".join(sorted(plan.orientations))
    for inst in macros:
        if plan.orientations and inst.getOrient() not in plan.orientations:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, wanted {orientations}")

    for master, rule in plan.macros.items():
        for name in (name for name, kind in masters.items() if kind == master):
            wanted = [rule.faces] if rule.faces else ["east", "west"]
            if sides[name] not in wanted:
                problems.append(f"{name} pins face {sides[name]}")

    for name, other, _ in pairs:
        if masters[name] != masters[other] and {masters[name], masters[other]} & set(plan.macros):
            problems.append(f"{name} faces {other}, a macro of another kind")

    listed = []
    paired = {}
    for master, rule in plan.macros.items():
        if not rule.pairs:
            continue
        found = 0
        for name, other, channel in pairs:
            if masters[name] != master or masters[other] != master:
                continue
            found += 1
            paired[name] = paired.get(name, 0) + 1
            paired[other] = paired.get(other, 0) + 1
            text = f"{name} / {other} channel {channel:.2f} um"
            if channel < rule.channel - 0.01:
                problems.append(f"{text}, under {rule.channel:.0f} um")
            if rule.aligned:
                if abs(boxes[name][1] - boxes[other][1]) > 0.001:
                    problems.append(f"{text}, bottoms at {boxes[name][1]:.3f} and {boxes[other][1]:.3f} um, so the facing "
                                    f"pins of one bit are on different tracks")
                else:
                    text += f", both at y = {boxes[name][1]:.3f} um"
            if rule.southern_third:
                top = max(boxes[name][3], boxes[other][3])
                if top > third + 0.01:
                    problems.append(f"{name} / {other} reach {top:.2f} um, above the southern third of the core "
                                    f"({third:.2f} um)")
                else:
                    text += " in the southern third"
            listed.append(text)
        for name in (name for name, kind in masters.items() if kind == master):
            if name not in paired:
                problems.append(f"{name} faces no partner")
            elif paired[name] > 1:
                problems.append(f"{name} is in {paired[name]} pairs")
        if found != rule.pairs:
            problems.append(f"{found} facing {rule.kind.replace(' ', '-')} pairs, expected {rule.pairs}")

    for master, rule in plan.macros.items():
        count = sum(1 for kind in masters.values() if kind == master)
        if count != rule.count:
            problems.append(f"{count} {rule.kind.replace(' ', '-')} macros ({master}), expected {rule.count}")

    facing = [f"{rule.kind} pins face {rule.faces}" for rule in plan.macros.values() if rule.faces]
    if plan.orientations:
        facing.append(f"every macro {orientations}")
    report.item("floorplan_macros", not problems,
                "; ".join(problems) if problems else
                "; ".join(facing) + ("; " if facing else "") + "pairs: " + "; ".join(listed))


def check_keepouts(report, block, halo_x, halo_y):
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            halos.append((inst.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for name, hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 - 1e-3 and x1 > hx0 + 1e-3 and y0 < hy1 - 1e-3 and y1 > hy0 + 1e-3:
                inside.append(f"{inst.getName()} in the halo of {name}")
                break
    report.item("floorplan_keepouts", not inside,
                f"{len(inside)} cells inside a {halo_x} x {halo_y} um macro halo"
                + (": " + ", ".join(inside[:5]) if inside else ""))


def check_pins(report, block, plan):
    die = box_um(block, block.getDieArea())
    problems = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in plan.sides if pattern.match(name)), None)
        pins = bterm.getBPins()
        if wanted is None or len(pins) != 1:
            problems.append(f"{name}: {len(pins)} pins, side rule {wanted}")
            continue
        x0, y0, x1, y1 = box_um(block, pins[0].getBBox())
        side = ("west" if x0 <= die[0] + 1e-3 else "east" if x1 >= die[2] - 1e-3
                else "south" if y0 <= die[1] + 1e-3 else "north" if y1 >= die[3] - 1e-3 else "inside")
        if side != wanted:
            problems.append(f"{name} on the {side} edge, wanted {wanted}")
        positions[name] = ((x0 + x1) / 2, (y0 + y1) / 2, side)

    buses = {}
    for name, (x, y, side) in positions.items():
        bus, index = bus_index(name)
        if index is not None:
            buses.setdefault(bus, []).append((index, x if side in ("south", "north") else y))
    for bus, bits in buses.items():
        along = [place for _, place in sorted(bits)]
        steps = [b - a for a, b in zip(along, along[1:])]
        if steps and not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            problems.append(f"{bus} bits out of order")

    edge = plan.control_edge
    axis = 0 if edge in ("south", "north") else 1
    middle = (die[axis] + die[axis + 2]) / 2
    reach = MIDDLE_SHARE * (die[axis + 2] - die[axis]) / 2
    for name, (x, y, side) in positions.items():
        place = (x, y)[axis]
        if side == edge and (name in ("clk", "reg_clk") or name.startswith("reg_")) \
                and abs(place - middle) > reach:
            problems.append(f"{name} {abs(place - middle):.1f} um from the middle of the {edge} edge")
    report.item("floorplan_pins", not problems,
                f"{len(positions)} pins, {len(buses)} buses" + ("; " + "; ".join(problems[:8]) if problems else
                f"; each on its edge, buses in order, clocks and register port mid-{edge}"))


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm.getInst()
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        inst = driver_inst(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        source = inst.findITerm(pin)
        net = source.getNet() if source else None
    return None


def downstream(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    scan_pins = []
    ports = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_pins.append(iterm)
            elif inst.getMaster().getName().startswith(THROUGH):
                nets.extend(out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT")
    return scan_pins, ports


def trace_chains(block):
    """Follows each scan_in port to the end of its chain."""
    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda b: bus_index(b.getName())[1] or 0):
        if bus_index(bterm.getName())[0] != "scan_in":
            continue
        flops = []
        problems = []
        visited = set()
        scan_pins, ports = downstream(bterm.getNet())
        while True:
            if len(scan_pins) > 1:
                problems.append(f"forks into {len(scan_pins)} scan inputs after "
                                f"{flops[-1].getName() if flops else bterm.getName()}")
            if not scan_pins:
                break
            flop = scan_pins[0].getInst()
            if flop.getName() in visited:
                problems.append(f"loops at {flop.getName()}")
                break
            visited.add(flop.getName())
            flops.append(flop)
            scan_pins, ports = downstream(flop.findITerm("QN").getNet())
        chains.append({"port": bterm.getName(), "flops": flops, "ends": ports, "problems": problems})
    return chains


def check_scan(report, block):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not REGISTER.match(master.getName()):
            continue
        (flops if master.getName().startswith("SDF") else plain).append(inst)
    report.item("floorplan_scan_flops", not plain and flops,
                f"{len(flops)} scan flops, {len(plain)} other registers"
                + (": " + ", ".join(f"{i.getName()} ({i.getMaster().getName()})" for i in plain[:5])
                   if plain else ""))

    tied = [f for f in flops if f.findITerm("SI").getNet() is None
            or f.findITerm("SI").getNet().getSigType() in ("POWER", "GROUND")
            or driver_inst(f.findITerm("SI").getNet()) is not None
            and driver_inst(f.findITerm("SI").getNet()).getMaster().getType().startswith("CORE_TIE")]
    if tied:
        report.item("floorplan_chains", False,
                    f"not stitched: {len(tied)} of {len(flops)} scan inputs are tied or open")
        return

    chains = trace_chains(block)
    problems = []
    covered = {}
    for chain in chains:
        port = chain["port"]
        index = bus_index(port)[1]
        wanted = CHAIN_DOMAINS.get(index)
        length = len(chain["flops"])
        problems.extend(f"{port} {text}" for text in chain["problems"])
        for flop in chain["flops"]:
            covered[flop.getName()] = covered.get(flop.getName(), 0) + 1
        if length == 0:
            problems.append(f"{port} starts no chain")
            continue
        if length > CHAIN_LIMIT:
            problems.append(f"{port} holds {length} flops")
        domains = {clock_root(flop.findITerm("CLK")) for flop in chain["flops"]}
        if domains != {wanted}:
            problems.append(f"{port} is clocked by {sorted(str(d) for d in domains)}, wanted {wanted}")
        scan_ends = [name for name in chain["ends"] if name.startswith("scan_out")]
        if scan_ends != [f"scan_out[{index}]"]:
            problems.append(f"{port} ends on {scan_ends or 'no scan output'}, wanted scan_out[{index}]")
        last = chain["flops"][-1].getName()
        if SYNC_FIRST_STAGE.search(last):
            problems.append(f"{port} ends on the synchronizer's first stage {last}")
    if sorted(bus_index(c["port"])[1] for c in chains) != sorted(CHAIN_DOMAINS):
        problems.append(f"{len(chains)} scan inputs, wanted {len(CHAIN_DOMAINS)}")
    missing = len(flops) - len(covered)
    if missing:
        problems.append(f"{missing} of {len(flops)} scan flops are in no chain")
    twice = [name for name, count in covered.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} flops are in more than one chain")
    lengths = [len(c["flops"]) for c in chains]
    report.item("floorplan_chains", not problems,
                f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                + ("; " + "; ".join(problems[:8]) if problems else
                   ", each in one clock domain and ending on its own scan_out"))


def check_layers(report, block, settings, limits):
    problems = []
    top = limits.get("routing", {}).get("top_layer")
    supply = limits.get("routing", {}).get("top_supply_layer")
    if settings.get("MIN_ROUTING_LAYER") != "M2":
        problems.append(f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, wanted M2")
    if settings.get("MAX_ROUTING_LAYER") != top:
        problems.append(f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wanted {top}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        if layers != {supply}:
            problems.append(f"{name} pins on {sorted(layers) or 'no layer'}, wanted {supply}")
    report.item("floorplan_layers", not problems,
                "; ".join(problems) if problems else
                f"signals M2 to {top} in the settings, supply pins on {supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="legalized placement")
    parser.add_argument("--repaired", help="placement after design repair, for utilization")
    parser.add_argument("--plan", choices=sorted(PLANS), default="east-west")
    parser.add_argument("--config", help="flow settings, by default those of the plan")
    parser.add_argument("--limits", help="sign-off limits, by default those of the plan")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()
    plan = PLANS[args.plan]

    report = Report(read_pending(Path(args.pending)))
    try:
        settings = read_settings(args.config or plan.config)
        limits = tomllib.loads(Path(args.limits or plan.limits).read_text())
        block = read_block(args.def_file)
        repaired = read_block(args.repaired) if args.repaired else block
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except Exception as error:
        print(f"FAIL floorplan_inputs: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1

    for check in (lambda: check_outline(report, block, settings, plan),
                  lambda: check_utilization(report, repaired),
                  lambda: check_keepouts(report, block, halo_x, halo_y),
                  lambda: check_pins(report, block, plan),
                  lambda: check_macros(report, block, plan),
                  lambda: check_scan(report, block),
                  lambda: check_layers(report, block, settings, limits)):
        try:
            check()
        except Exception as error:
            report.item("floorplan_error", False, f"a check stopped: {error!r}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
