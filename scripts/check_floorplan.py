import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb
from read_layout import read_block

# The die was sized at the RTL freeze for 46% after placement and repair, and stays frozen, so the same die
# may hold less logic since then, never more than half a point above the target.
TARGET_UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
PBUF_CHANNEL_UM = 12.0
CHAIN_LIMIT = 1000
CHAIN_DOMAINS = {**{chain: "clk" for chain in range(16)}, 16: "reg_clk"}
MIDDLE_SHARE = 0.25

SIDES = [
    (re.compile(r"^frag_"), "west"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r"^(reg_|scan_|clk$|rst_n$)"), "south"),
]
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
    for line in Path(path).read_text().splitlines():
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


def check_outline(report, block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    want_die = numbers(settings["DIE_AREA"], 4, "DIE_AREA")
    want_core = numbers(settings["CORE_AREA"], 4, "CORE_AREA")
    same = all(abs(a - b) < 0.01 for a, b in zip(die + core, want_die + want_core))
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item(
        "floorplan_outline",
        same and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.4f} (3:2 wanted), "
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


def macros_of(block, master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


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


def check_macros(report, block):
    problems = []
    obuf = macros_of(block, "fakeram7_64x256")
    for inst in obuf:
        side, _ = pin_side(block, inst)
        if side != "east":
            problems.append(f"{inst.getName()} pins face {side}")
    pbuf = macros_of(block, "fakeram_256x128")
    east = []
    west = []
    for inst in pbuf:
        side, box = pin_side(block, inst)
        (east if side == "east" else west if side == "west" else problems).append(
            (inst.getName(), box) if side in ("east", "west") else f"{inst.getName()} pins face {side}")
    pairs = []
    for name, box in east:
        partners = [(other, obox) for other, obox in west
                    if obox[0] - box[2] >= PBUF_CHANNEL_UM - 0.01
                    and min(box[3], obox[3]) - max(box[1], obox[1]) > 0
                    and not any(b[0] < obox[0] and b[2] > box[2] for _, b in east + west)]
        if partners:
            other, obox = min(partners, key=lambda p: p[1][0])
            pairs.append(f"{name} / {other} channel {obox[0] - box[2]:.2f} um")
        else:
            problems.append(f"{name} faces no partner across {PBUF_CHANNEL_UM:.0f} um")
    if len(obuf) != 2 or len(pbuf) != 4:
        problems.append(f"{len(obuf)} output-buffer and {len(pbuf)} partial-buffer macros")
    if len(pairs) != 2:
        problems.append(f"{len(pairs)} facing partial-buffer pairs, expected 2")
    report.item("floorplan_macros", not problems,
                "; ".join(problems) if problems else
                "output buffer pins face east; pairs: " + "; ".join(pairs))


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


def check_pins(report, block):
    die = box_um(block, block.getDieArea())
    problems = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in SIDES if pattern.match(name)), None)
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

    middle = (die[0] + die[2]) / 2
    reach = MIDDLE_SHARE * (die[2] - die[0]) / 2
    for name, (x, _, side) in positions.items():
        if side == "south" and (name in ("clk", "reg_clk") or name.startswith("reg_")) \
                and abs(x - middle) > reach:
            problems.append(f"{name} {abs(x - middle):.1f} um from the middle of the south edge")
    report.item("floorplan_pins", not problems,
                f"{len(positions)} pins, {len(buses)} buses" + ("; " + "; ".join(problems[:8]) if problems else
                "; each on its edge, buses in order, clocks and register port mid-south"))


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
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/castro_cce.limits.toml")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    report = Report(read_pending(Path(args.pending)))
    try:
        settings = read_settings(args.config)
        limits = tomllib.loads(Path(args.limits).read_text())
        block = read_block(args.def_file)
        repaired = read_block(args.repaired) if args.repaired else block
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except Exception as error:
        print(f"FAIL floorplan_inputs: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1

    for check in (lambda: check_outline(report, block, settings),
                  lambda: check_utilization(report, repaired),
                  lambda: check_keepouts(report, block, halo_x, halo_y),
                  lambda: check_pins(report, block),
                  lambda: check_macros(report, block),
                  lambda: check_scan(report, block),
                  lambda: check_layers(report, block, settings, limits)):
        try:
            check()
        except Exception as error:
            report.item("floorplan_error", False, f"a check stopped: {error!r}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
