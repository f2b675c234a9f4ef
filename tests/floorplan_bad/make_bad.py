import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import MACRO_LEFS, REGISTER, clock_root  # noqa: E402

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def load(def_file):
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF_DIR / "asap7_tech_1x_201209.lef"))
    for name in ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a"] + MACRO_LEFS:
        odb.read_lef(db, str(LEF_DIR / f"{name}.lef"))
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def move_pin(block, name, x, y):
    bterm = block.findBTerm(name)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x, y, x + width, y + height)
    pin.setPlacementStatus("LOCKED")


def pin_origin(block, name):
    box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
    return box.xMin(), box.yMin()


def macro(block, suffix):
    return next(inst for inst in block.getInsts() if inst.getName().endswith(suffix))


def turn(inst, orient):
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    box = inst.getBBox()
    origin_x, origin_y = inst.getLocation()
    inst.setLocation(origin_x + x - box.xMin(), origin_y + y - box.yMin())


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]


def stitch(block, chains):
    ground = block.findNet("VSS")
    for port, flops in chains:
        net = block.findBTerm(port).getNet()
        for flop in flops:
            scan_in = flop.findITerm("SI")
            if scan_in.getNet() == ground:
                scan_in.disconnect()
            scan_in.connect(net)
            net = flop.findITerm("QN").getNet()


def chains_by_clock(block, clk_chains):
    flops = scan_flops(block)
    by_clock = {}
    for flop in flops:
        by_clock.setdefault(clock_root(flop.findITerm("CLK")), []).append(flop)
    if set(by_clock) != {"clk", "reg_clk"}:
        raise RuntimeError(f"clock roots {sorted(str(k) for k in by_clock)}")
    core = sorted(by_clock["clk"], key=lambda f: (f.getLocation()[1], f.getLocation()[0]))
    size = -(-len(core) // clk_chains)
    chains = [(f"scan_in[{k}]", core[k * size:(k + 1) * size]) for k in range(clk_chains)]
    chains.append(("scan_in[16]", by_clock["reg_clk"]))
    return chains


def write(block, out_dir, name):
    path = out_dir / f"{name}.def"
    odb.write_def(block, str(path))
    return path


def main():
    good_def, out_dir = sys.argv[1], Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = []

    def case(name, key, edit, config=None, baseline="good"):
        db, block = load(good_def)
        edit(block)
        cases.append((name, key, baseline, write(block, out_dir, name), config or "flow/config.mk"))
        odb.dbDatabase.destroy(db)

    def widen_die(block):
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + um(block, 10), die.yMax()))
    case("outline_die", "floorplan_outline", widen_die)

    def drop_cells(block):
        cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                 and not REGISTER.match(inst.getMaster().getName())]
        for inst in cells[::3]:
            odb.dbInst_destroy(inst)
    case("utilization_low", "floorplan_utilization", drop_cells)

    def into_halo(block):
        ram = macro(block, "u_macro_even")
        cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
        cell.setLocation(ram.getBBox().xMax() + um(block, 0.5), ram.getBBox().yMin() + um(block, 10))
    case("keepout", "floorplan_keepouts", into_halo)

    def pin_to_east(block):
        box = block.findBTerm("frag_data[7]").getBPins()[0].getBoxes()[0]
        width = box.xMax() - box.xMin()
        move_pin(block, "frag_data[7]", block.getDieArea().xMax() - width, box.yMin())
    case("pin_side", "floorplan_pins", pin_to_east)

    def swap_bits(block):
        first = pin_origin(block, "out_data[10]")
        second = pin_origin(block, "out_data[11]")
        move_pin(block, "out_data[10]", *second)
        move_pin(block, "out_data[11]", *first)
    case("pin_order", "floorplan_pins", swap_bits)

    def clock_to_corner(block):
        _, y = pin_origin(block, "clk")
        move_pin(block, "clk", um(block, 10.0), y)
    case("pin_middle", "floorplan_pins", clock_to_corner)

    case("macro_obuf_west", "floorplan_macros", lambda block: turn(macro(block, "u_macro_even"), "R0"))
    case("macro_pair_apart", "floorplan_macros", lambda block: turn(macro(block, "u_bank0_low"), "MY"))

    def plain_flop(block):
        master = block.getDb().findMaster("DFFHQNx1_ASAP7_75t_L")
        inst = odb.dbInst_create(block, master, "plain_register")
        inst.setLocation(um(block, 120), um(block, 20))
        inst.setPlacementStatus("PLACED")
    case("scan_plain", "floorplan_scan_flops", plain_flop)

    case("chains_stitched", "floorplan_chains", lambda block: stitch(block, chains_by_clock(block, 16)),
         baseline="-")
    case("chains_long", "floorplan_chains", lambda block: stitch(block, chains_by_clock(block, 8)),
         baseline="chains_stitched")

    def mixed(block):
        chains = chains_by_clock(block, 16)
        chains[0][1].append(chains[-1][1].pop())
        stitch(block, chains)
    case("chains_mixed", "floorplan_chains", mixed, baseline="chains_stitched")

    case("chains_open", "floorplan_chains", lambda block: None, baseline="chains_stitched")

    config = out_dir / "layers_config.mk"
    config.write_text(Path("flow/config.mk").read_text().replace(
        "MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8"))
    case("layers_setting", "floorplan_layers", lambda block: None, str(config))

    def supply_pin_low(block):
        bterm = block.findNet("VDD").getBTerms()[0]
        pin = odb.dbBPin_create(bterm)
        layer = block.getDb().getTech().findLayer("M8")
        odb.dbBox_create(pin, layer, um(block, 20), um(block, 20), um(block, 22), um(block, 21))
        pin.setPlacementStatus("LOCKED")
    case("layers_supply", "floorplan_layers", supply_pin_low)

    with open(out_dir / "cases.txt", "w") as listing:
        for name, key, baseline, path, config_file in cases:
            listing.write(f"{name} {key} {baseline} {path} {config_file}\n")


if __name__ == "__main__":
    main()
