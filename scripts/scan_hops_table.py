import csv
import statistics
import sys
from collections import Counter
from pathlib import Path

LAYOUTS = [
    ("castro_cce, routed", "base"),
    ("castro_cce, ECO stage", "eco"),
    ("castro_cce_ns, routed", "ns"),
    ("castro_cce_ns, ECO stage", "ns_eco"),
]


def read_hops(folder, name):
    path = Path(folder) / f"hops_{name}.tsv"
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path} holds no hops")
    return rows


def is_inner(row):
    return row["launch_cell"] != "NA" and not row["to"].startswith("scan_out")


def kind(row):
    if row["hop"] == "0":
        return "scan_in port to first flop"
    if row["to"].startswith("scan_out"):
        return "last flop to scan_out port"
    if row["chain"] == "16":
        return "inner hops, chain 16 (reg_clk)"
    return "inner hops, chains 0 to 15 (clk)"


def launch_group(row):
    chain = "chain 16" if row["chain"] == "16" else "chains 0-15"
    cell = row["launch_cell"]
    if cell.startswith("SDFHx4") and cell.endswith("_SL"):
        size = "SDFHx4 SLVT"
    elif cell.startswith("SDFHx4"):
        size = "SDFHx4 LVT"
    else:
        size = "SDFHx1-x3"
    return f"{chain}, {size}"


def buffers(row):
    return int(row["hold_scan_class"])


def median(rows, key):
    values = [float(row[key]) for row in rows if row[key] != "NA"]
    return f"{statistics.median(values):.1f}" if values else "-"


def main(folder):
    hops = {name: read_hops(folder, name) for _, name in LAYOUTS}

    # WHERE THE BUFFERS SIT
    kinds = ["scan_in port to first flop", "inner hops, chains 0 to 15 (clk)", "inner hops, chain 16 (reg_clk)",
             "last flop to scan_out port"]
    print("scan-hop hold buffers by hop kind")
    print("\t".join(["hop kind"] + [label for label, _ in LAYOUTS]))
    for hop_kind in kinds:
        counts = [sum(buffers(row) for row in hops[name] if kind(row) == hop_kind) for _, name in LAYOUTS]
        print("\t".join([hop_kind] + [str(count) for count in counts]))
    print("\t".join(["total"] + [str(sum(buffers(row) for row in hops[name])) for _, name in LAYOUTS]))
    print()

    # LAUNCH FLOPS
    print("inner hops by launch flop, final layouts: hops, hops with buffers, buffers, median clock to QN (ps)")
    groups = sorted({launch_group(row) for name in ("eco", "ns_eco") for row in hops[name] if is_inner(row)})
    for group in groups:
        line = [group]
        for name in ("eco", "ns_eco"):
            rows = [row for row in hops[name] if is_inner(row) and launch_group(row) == group]
            line.append(f"{len(rows)} / {sum(buffers(row) > 0 for row in rows)} / "
                        f"{sum(buffers(row) for row in rows)} / {median(rows, 'clock_to_output')}")
        print("\t".join(line))
    print()

    # SKEW AND LENGTH
    for name in ("eco", "ns_eco"):
        inner = [row for row in hops[name] if is_inner(row)]
        taken = [row for row in inner if buffers(row) > 0]
        skews = [abs(float(row["skew"])) for row in taken]
        per_hop = Counter(buffers(row) for row in taken)
        print(f"{name}: {len(taken)} inner hops with buffers, median skew {median(taken, 'skew')} ps, "
              f"{sum(skew <= 2.0 for skew in skews)} within 2 ps, median length {median(taken, 'length')} um "
              f"(all inner hops {median(inner, 'length')} um), same leaf {sum(row['same_leaf'] == '1' for row in taken)}, "
              f"buffers per hop {dict(sorted(per_hop.items()))}")
        for chain_name, test in (("chain 16", lambda row: row["chain"] == "16"),
                                 ("chains 0-15", lambda row: row["chain"] != "16")):
            rows = [row for row in inner if test(row)]
            print(f"  {chain_name}: median hold requirement {median(rows, 'hold_required')} ps, "
                  f"median capture clock slew {median(rows, 'capture_clock_slew')} ps")
        sixteen = [row for row in inner if row["chain"] == "16"]
        xs = [float(row["to_x"]) for row in sixteen]
        ys = [float(row["to_y"]) for row in sixteen]
        print(f"  chain 16 flops x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
        ports = [row for row in hops[name] if row["hop"] == "0"]
        print(f"  scan_in port hops: median length {median(ports, 'length')} um, "
              f"{sum(buffers(row) for row in ports)} buffers on {sum(buffers(row) > 0 for row in ports)} hops")
    for name in ("eco", "ns_eco"):
        assembly = [row for row in hops[name] if is_inner(row) and "assembly_bits" in row["from"]]
        print(f"{name}: packer assembly launches {len(assembly)}, "
              f"SDFHx4 {sum(row['launch_cell'].startswith('SDFHx4') for row in assembly)}, "
              f"buffers {sum(buffers(row) for row in assembly)}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: scan_hops_table.py HOPS_FOLDER")
    main(sys.argv[1])
