import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from register_activity import InputError, print_table, read_activity, read_instances  # noqa: E402

# MACROS
# Each macro with the monitor fields of its pins and of the register that takes its read data. The partial
# buffer's macros follow from its wrapper.
MACROS = [
    {"name": "u_map_rf.u_macro", "cell": "fakeregfile_64x64", "monitor": "u_map_rf.u_access_monitor",
     "read": "ren", "write": "wen", "capture": ("u_scheduler.u_capture_monitor", "map_capture")},
    {"name": "u_plan_rf.u_macro", "cell": "fakeregfile_64x64", "monitor": "u_plan_rf.u_access_monitor",
     "read": "ren", "write": "wen", "capture": ("u_planner.u_capture_monitor", "plan_capture"),
     "causes": [("P1 takes P2", "plan_from_p2"), ("P1 takes P3", "plan_from_p3"),
                ("repeated in a stall", "plan_stalled")]},
    {"name": "u_output.u_obuf.u_macro_even", "cell": "fakeram7_64x256", "monitor": "u_output.u_obuf.u_access_monitor",
     "select": "even.ce", "write": "even.we", "capture": ("u_output.u_capture_monitor", "even_capture")},
    {"name": "u_output.u_obuf.u_macro_odd", "cell": "fakeram7_64x256", "monitor": "u_output.u_obuf.u_access_monitor",
     "select": "odd.ce", "write": "odd.we", "capture": ("u_output.u_capture_monitor", "odd_capture")},
]

# PARTIAL BUFFER
# The design's macro list picks the wrapper: the binds file of its monitor and the monitor field of each macro,
# which starts with the macro's bank.
PARTIAL_BUFFERS = {
    "fakeram_256x128": {"binds": "tests/activity/binds_pbuf.sv",
                        "fields": ["bank0_low", "bank0_high", "bank1_low", "bank1_high"]},
    "fakeram7_256x256": {"binds": "tests/activity/binds_pbuf_wb.sv", "fields": ["bank0", "bank1"]},
}

# Pins of the view and the field that would enable a gate in front of each.
CLOCK_PINS = {
    "fakeregfile_64x64": [("rclk", "ren_in", "read"), ("wclk", "wen_in", "write")],
    "fakeram7_64x256": [("clk", "ce_in", "access")],
    "fakeram_256x128": [("clk", "ce_in", "access")],
    "fakeram7_256x256": [("clk", "ce_in", "access")],
}
ENABLE_PINS = {
    "fakeregfile_64x64": [("ren_in", "read"), ("wen_in", "write")],
    "fakeram7_64x256": [("ce_in", "access"), ("we_in", "write")],
    "fakeram_256x128": [("ce_in", "access"), ("we_in", "write")],
    "fakeram7_256x256": [("ce_in", "access"), ("we_in", "write")],
}

# Share of a macro's clock power on the pin that a read clocks.
CLOCK_PIN_MW_SHARE = {"fakeregfile_64x64": 0.5, "fakeram7_64x256": 1.0, "fakeram_256x128": 1.0,
                      "fakeram7_256x256": 1.0}

DUTY_TOLERANCE = 0.002
MACRO_FIGURE_TOLERANCE_MW = 0.01
TOGGLE_TOLERANCE = 0.01
CLOCK_SHARE_MIN = 0.98


def partial_buffer(design_path):
    design = json.loads(Path(design_path).read_text())
    known = [cell for cell in design.get("macros", []) if cell in PARTIAL_BUFFERS]
    if len(known) != 1:
        raise InputError(f"{design_path} names no single partial-buffer macro of {', '.join(PARTIAL_BUFFERS)}")
    unknown = set(design["macros"]) - set(CLOCK_PINS)
    if unknown:
        raise InputError(f"{design_path} names macros with no clock or enable pins here: {', '.join(sorted(unknown))}")
    return known[0], PARTIAL_BUFFERS[known[0]]


def macros_of(design_path):
    cell, pbuf = partial_buffer(design_path)
    macros = list(MACROS)
    for field in pbuf["fields"]:
        macros.append({"name": f"u_pbuf_ram.u_{field}", "cell": cell, "monitor": "u_pbuf_ram.u_access_monitor",
                       "select": f"{field}.ce", "write": f"{field}.we",
                       "capture": ("u_scheduler.u_capture_monitor", "pbuf_capture"), "bank": field.split("_")[0]})
    return macros


def read_trace(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise InputError(f"{path.name} has no field line")
    fields = lines[0][2:].split()
    times = []
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 2 or len(words[1]) != len(fields) or set(words[1]) - {"0", "1"}:
            raise InputError(f"{path.name} line {number} is not a sample: {line!r}")
        times.append(float(words[0]))
        rows.append(words[1])
    columns = {}
    for index, field in enumerate(fields):
        columns[field] = [row[index] == "1" for row in rows]
    return times, columns


def find_trace(folder, monitor):
    found = sorted(folder.glob(f"*.{monitor}.trace"))
    if len(found) != 1:
        raise InputError(f"no single trace of {monitor} in {folder}: a monitor is not bound, or bound twice")
    return found[0]


def read_log(path):
    text = path.read_text(errors="replace")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        raise InputError(f"the run in {path} did not reach BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
    for name in ("steady_from_ns", "steady_to_ns", "cycles"):
        if name not in figures:
            raise InputError(f"the run in {path} printed no FIGURE {name}")
    return {name: int(value) for name, value in figures.items()}


# Energy of one transition of each clock pin of a view, rise and fall.
def read_clock_energy(libs, cell):
    for lib in libs:
        text = lib.read_text()
        if not re.search(rf"\bcell\s*\(\s*{cell}\s*\)", text):
            continue
        energies = {}
        for pin, _, _ in CLOCK_PINS[cell]:
            block = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{(.*?)\n    \}}", text, re.S)
            if not block:
                raise InputError(f"{lib} has no pin {pin} in {cell}")
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
            if not rise or not fall:
                raise InputError(f"{lib} has no clock energy on {cell}/{pin}")
            values = [float(value) for value in rise.group(1).split(",") + fall.group(1).split(",")]
            if max(values) != min(values):
                raise InputError(f"{lib} gives {cell}/{pin} an energy that depends on slew; the estimate takes one value")
            energies[pin] = values[0]
        return energies
    raise InputError(f"no Liberty of {cell} among {', '.join(str(lib) for lib in libs)}")


# COUNTS
def count(macro, columns, captures, causes, first, last):
    select = columns[macro["select"]] if "select" in macro else None
    write = columns[macro["write"]]
    if select is None:
        read = columns[macro["read"]]
    else:
        read = [s and not w for s, w in zip(select, write)]
    capture = captures[macro["capture"]]
    result = {"cycles": 0, "reads": 0, "writes": 0, "both": 0, "idle": 0, "unused": 0,
              "read_idle": 0, "write_idle": 0, "causes": {}}
    for cycle in range(first, last + 1):
        result["cycles"] += 1
        result["reads"] += read[cycle]
        result["writes"] += write[cycle]
        result["both"] += read[cycle] and write[cycle]
        result["idle"] += not read[cycle] and not write[cycle]
        result["read_idle"] += not read[cycle]
        result["write_idle"] += not write[cycle]
        if read[cycle] and (cycle + 1 == len(capture) or not capture[cycle + 1]):
            result["unused"] += 1
            # An unused read goes to the first cause that holds in the next cycle.
            if "causes" in macro:
                cause = "other"
                for name, field in macro["causes"]:
                    if cycle + 1 < len(capture) and causes[field][cycle + 1]:
                        cause = name
                        break
                result["causes"][cause] = result["causes"].get(cause, 0) + 1
    return result


def window_edges(times, from_ns, to_ns):
    inside = [index for index, time in enumerate(times) if from_ns <= time <= to_ns]
    if not inside:
        raise InputError(f"no clock edge between {from_ns} and {to_ns} ns")
    return inside[0], inside[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--instances", required=True, type=Path)
    parser.add_argument("--lib", required=True, type=Path, nargs="+")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--design", default="design.json", type=Path)
    args = parser.parse_args()

    macros = macros_of(args.design)
    cells = list(dict.fromkeys(macro["cell"] for macro in macros))

    figures = read_log(args.log)

    # Traces, all sampled on the same edges
    traces = {}
    times = None
    for monitor in sorted({macro["monitor"] for macro in macros} | {macro["capture"][0] for macro in macros}):
        trace_times, columns = read_trace(find_trace(args.trace, monitor))
        if times is None:
            times = trace_times
        elif trace_times != times:
            raise InputError(f"the trace of {monitor} was not sampled on the same clock edges as the others")
        traces[monitor] = columns
    if len(times) != figures["cycles"]:
        raise InputError(f"the traces hold {len(times)} clock edges and the bench counted {figures['cycles']}")
    for macro in macros:
        for field in (macro.get("read"), macro.get("select"), macro["write"]):
            if field and field not in traces[macro["monitor"]]:
                raise InputError(f"the trace of {macro['monitor']} has no field {field}")
        for field in [macro["capture"][1]] + [field for _, field in macro.get("causes", [])]:
            if field not in traces[macro["capture"][0]]:
                raise InputError(f"the trace of {macro['capture'][0]} has no field {field}")
    captures = {macro["capture"]: traces[macro["capture"][0]][macro["capture"][1]] for macro in macros}
    causes = {field: traces[macro["capture"][0]][field] for macro in macros for _, field in macro.get("causes", [])}
    period_ns = (times[-1] - times[0]) / (len(times) - 1)

    # One bank of the partial buffer is read at a time, so its capture belongs to that bank.
    pbuf = traces["u_pbuf_ram.u_access_monitor"]
    pbuf_macros = [macro for macro in macros if "bank" in macro]
    for cycle in range(len(times)):
        banks_read = {macro["bank"] for macro in pbuf_macros
                      if pbuf[macro["select"]][cycle] and not pbuf[macro["write"]][cycle]}
        if len(banks_read) > 1:
            raise InputError(f"both partial-buffer banks read at {times[cycle]} ns")

    whole = (0, len(times) - 1)
    steady = window_edges(times, figures["steady_from_ns"], figures["steady_to_ns"])
    counts = {}
    for macro in macros:
        columns = traces[macro["monitor"]]
        counts[macro["name"]] = {
            "whole": count(macro, columns, captures, causes, *whole),
            "steady": count(macro, columns, captures, causes, *steady),
        }
        if counts[macro["name"]]["whole"]["reads"] == 0 or counts[macro["name"]]["whole"]["writes"] == 0:
            raise InputError(f"{macro['name']}: no read or no write counted in the whole run")

    # Sign-off's activity and power of the same workload
    wanted = set()
    for macro in macros:
        for pin, _ in ENABLE_PINS[macro["cell"]]:
            wanted.add(f"{macro['name']}.{pin}")
        for pin, _, _ in CLOCK_PINS[macro["cell"]]:
            wanted.add(f"{macro['name']}.{pin}")
    activity = read_activity(args.activity)
    instances = read_instances(args.instances)
    missing = (wanted - activity.keys()) | ({macro["name"] for macro in macros} - instances.keys())
    if missing:
        raise InputError(f"sign-off's activity or power has nothing for {', '.join(sorted(missing))}")
    energies = {cell: read_clock_energy(args.lib, cell) for cell in cells}
    limits = tomllib.loads(args.limits.read_text())
    spec_mw = limits.get("power", {}).get("macro_mw", {})
    for cell in cells:
        if cell not in spec_mw:
            raise InputError(f"{args.limits} states no power for {cell}")
    icg_watts = [values[4] for name, values in instances.items() if values[0].startswith("ICG")]
    if not icg_watts:
        raise InputError(f"{args.instances} has no clock gate to take the cost of one from")
    icg_mw = 1e3 * sum(icg_watts) / len(icg_watts)

    run = f" ({args.run or args.activity})"
    failures = []

    # A. ACCESS COUNTS
    for window, label in (("whole", f"whole run, {len(times)} cycles"),
                          ("steady", f"steady window {figures['steady_from_ns']} to {figures['steady_to_ns']} ns, "
                                     f"{steady[1] - steady[0] + 1} cycles")):
        rows = []
        for macro in macros:
            c = counts[macro["name"]][window]
            cycles = c["cycles"]
            rows.append([macro["name"], c["reads"], c["writes"], c["both"], c["idle"], c["unused"],
                         f"{c['reads'] / cycles:.4f}", f"{c['writes'] / cycles:.4f}", f"{c['idle'] / cycles:.4f}",
                         f"{c['unused'] / cycles:.4f}"])
        print_table(f"MACRO ACCESSES, {label}",
                    ["macro", "reads", "writes", "both", "idle", "unused reads", "reads/cyc", "writes/cyc",
                     "idle/cyc", "unused/cyc"], rows)

    # Unused reads by cause
    for macro in macros:
        if "causes" not in macro:
            continue
        names = [name for name, _ in macro["causes"]] + ["other"]
        rows = []
        for window in ("whole", "steady"):
            c = counts[macro["name"]][window]
            rows.append([window, c["reads"], c["unused"]] + [c["causes"].get(name, 0) for name in names])
        print_table(f"UNUSED READS OF {macro['name']} BY CAUSE", ["window", "reads", "unused"] + names, rows)

    # B. CROSS-CHECK OF THE ENABLES
    duration_ns = len(times) * period_ns
    rows = []
    for macro in macros:
        columns = traces[macro["monitor"]]
        for pin, kind in ENABLE_PINS[macro["cell"]]:
            if kind == "access":
                level = columns[macro["select"]]
            elif kind == "read":
                level = columns[macro["read"]]
            else:
                level = columns[macro["write"]]
            duty = sum(level) / len(level)
            toggles = sum(1 for index in range(1, len(level)) if level[index] != level[index - 1])
            toggles += level[0]
            rate = toggles / duration_ns * 1e9
            signoff_rate, signoff_duty = activity[f"{macro['name']}.{pin}"]
            agrees = abs(duty - signoff_duty) <= DUTY_TOLERANCE and \
                abs(rate - signoff_rate) <= TOGGLE_TOLERANCE * max(signoff_rate, 1.0)
            if not agrees:
                failures.append(f"{macro['name']}.{pin}: duty {duty:.4f} and {rate:.4g}/s here, "
                                f"{signoff_duty:.4f} and {signoff_rate:.4g}/s in sign-off's activity")
            rows.append([f"{macro['name']}.{pin}", f"{duty:.4f}", f"{signoff_duty:.4f}", f"{rate:.4g}",
                         f"{signoff_rate:.4g}", "yes" if agrees else "NO"])
    print_table(f"ENABLE DUTY, this run against sign-off's activity{run}",
                ["pin", "duty", "signoff", "toggles/s", "signoff /s", "agree"], rows)

    # C. POWER AND CLOCK GATES
    rows = []
    pin_rows = []
    saved_total = 0.0
    for macro in macros:
        cell = macro["cell"]
        name = macro["name"]
        internal_mw = 1e3 * instances[name][1]
        total_mw = 1e3 * instances[name][4]
        whole_counts = counts[name]["whole"]
        steady_counts = counts[name]["steady"]
        clock_mw = 0.0
        saved_mw = 0.0
        saved_steady_mw = 0.0
        for pin, _, kind in CLOCK_PINS[cell]:
            transitions = activity[f"{name}.{pin}"][0]
            pin_mw = energies[cell][pin] * 1e-12 * transitions * 1e3
            idle_key = {"read": "read_idle", "write": "write_idle", "access": "idle"}[kind]
            idle_share = whole_counts[idle_key] / whole_counts["cycles"]
            steady_share = steady_counts[idle_key] / steady_counts["cycles"]
            clock_mw += pin_mw
            saved_mw += pin_mw * idle_share
            saved_steady_mw += pin_mw * steady_share
            pin_rows.append([f"{name}.{pin}", kind, f"{energies[cell][pin]:.3f}", f"{pin_mw:.3f}",
                             f"{idle_share:.4f}", f"{pin_mw * idle_share:.3f}", f"{steady_share:.4f}",
                             f"{pin_mw * steady_share:.3f}", f"{pin_mw * idle_share - icg_mw:.3f}"])
        if not CLOCK_SHARE_MIN * internal_mw <= clock_mw <= internal_mw * 1.0001:
            failures.append(f"{name}: clock pins {clock_mw:.3f} mW against {internal_mw:.3f} mW internal, "
                            "so the view energy is not read as sign-off read it")
        saved_total += saved_mw
        shared_mw = clock_mw * whole_counts["idle"] / whole_counts["cycles"]
        unused_mw = CLOCK_PIN_MW_SHARE[cell] * clock_mw * whole_counts["unused"] / whole_counts["cycles"]
        if "read" in macro:
            access_rate = (whole_counts["reads"] + whole_counts["writes"]) / (2 * whole_counts["cycles"])
        else:
            access_rate = (whole_counts["reads"] + whole_counts["writes"]) / whole_counts["cycles"]
        rows.append([name, f"{spec_mw[cell]:.1f}", f"{access_rate:.4f}", f"{spec_mw[cell] * access_rate:.3f}",
                     f"{total_mw:.3f}", f"{clock_mw:.3f}", f"{saved_mw:.3f}", f"{shared_mw:.3f}",
                     f"{total_mw - saved_mw:.3f}", f"{unused_mw:.3f}"])
    print_table(f"CLOCK PINS AND GATES, whole run{run}; a gate costs {icg_mw:.4f} mW, the mean of the block's "
                "ICGx1 cells",
                ["pin", "gate enable", "pJ/transition", "clock mW", "idle share", "saved mW", "steady idle",
                 "steady saved mW", "saved less gate"], pin_rows)
    print_table(f"MACRO POWER, whole run{run}: specification's estimate at full rate, scaled by access rate, "
                "against the views",
                ["macro", "spec full mW", "access rate", "spec x rate mW", "view mW", "view clock mW",
                 "gates save mW", "one gate mW", "view gated mW", "unused reads mW"], rows)
    print(f"Clock gates on every macro clock pin save {saved_total:.2f} mW of the views' power in the whole run, "
          f"less {icg_mw * sum(len(CLOCK_PINS[m['cell']]) for m in macros):.3f} mW for the gates.")

    # Sign-off's macro figure is the views' power plus the limits' stated power of each macro.
    view_mw = 1e3 * sum(instances[macro["name"]][4] for macro in macros)
    stated_mw = sum(spec_mw[macro["cell"]] for macro in macros)
    report = json.loads(args.report.read_text())
    figure_mw = report.get("figures", {}).get("macro_power_mw")
    if figure_mw is None:
        raise InputError(f"{args.report} has no macro_power_mw figure")
    print(f"Sign-off's macro figure{run} is {figure_mw:.2f} mW: {view_mw:.2f} mW of the views in instances.tsv and "
          f"{stated_mw:.2f} mW stated in {args.limits.name}, which no clock gate changes.")
    if abs(view_mw + stated_mw - figure_mw) > MACRO_FIGURE_TOLERANCE_MW:
        failures.append(f"the views' {view_mw:.2f} mW and the stated {stated_mw:.2f} mW do not add up to "
                        f"sign-off's macro figure of {figure_mw:.2f} mW")
    print()

    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write("macro\twindow\tcycles\treads\twrites\tboth\tidle\tunused\n")
            for macro in macros:
                for window in ("whole", "steady"):
                    c = counts[macro["name"]][window]
                    summary.write("\t".join(str(value) for value in [macro["name"], window, c["cycles"], c["reads"],
                                  c["writes"], c["both"], c["idle"], c["unused"]]) + "\n")

    if failures:
        for failure in failures:
            print(f"MACRO ACCESS FAIL {failure}")
        return 1
    print("MACRO ACCESS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"MACRO ACCESS FAIL {error}")
        sys.exit(1)
