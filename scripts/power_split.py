import json
import math
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_CLASSES = ["hold_buffer", "global_route_delay_cell", "eco_delay_cell"]
STAGES = ["cts", "grt", "later"]

# groups of the report, each with the classes that it shows on rows of their own
GROUPS = [
    ("macros", ["macro"]),
    ("clock network", ["tree_buffer", "register_tree_root", "sram_clock_buffer", "gate_copy",
                       "synthesized_clock_gate", "dummy_load"]),
    ("hold and delay cells", HOLD_CLASSES),
    ("port buffers", ["port_buffer", "scan_port_buffer"]),
    ("slew and setup buffers", ["placement_buffer", "wire_buffer", "load_slew_buffer", "rebuffer",
                                "split_buffer", "slew_split_buffer", "gate_clone"]),
    ("synthesized logic", ["synthesized_logic", "tie_copy"]),
    ("fill and taps", ["fill", "tap"]),
]


def fail(message):
    print(f"power split: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} has columns {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(POWER_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unread number in {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power that is not finite in {line.strip()}")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} given twice")
            power[fields[0]] = values[3]
    return power


def read_classes(path):
    known = {name for _, names in GROUPS for name in names}
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields, not 3")
            instance, name, detail = fields
            if name not in known:
                fail(f"{path}:{number}: class {name} belongs to no group")
            if name in HOLD_CLASSES:
                stage = detail.split()[0] if detail.split() else ""
                if stage not in STAGES:
                    fail(f"{path}:{number}: {instance} has no stage in '{detail}'")
                name = (name, stage)
            if instance in classes:
                fail(f"{path}:{number}: {instance} given twice")
            classes[instance] = name
    return classes


# The sign-off's power figure counts each macro at its stated power, not at its Liberty power,
# which the power file holds, so the macros' row takes the figure from the sign-off's report.
def read_figures(path):
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            fail(f"{path} holds no sign-off figures")
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: power_split.py POWER_TSV CLASSES_TSV REPORT [SIGNOFF_REPORT_JSON]")
    power_path, classes_path, report_path = sys.argv[1:4]
    try:
        power = read_power(power_path)
        classes = read_classes(classes_path)
        figures = read_figures(sys.argv[4]) if len(sys.argv) == 5 else None
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")

    # The sign-off's power file holds every instance of the database, fill and taps included at
    # 0 W, so an instance missing on either side is an error.
    unclassified = sorted(set(power) - set(classes))
    if unclassified:
        fail(f"{len(unclassified)} instances of {power_path} have no class in {classes_path}, "
             f"first {', '.join(unclassified[:20])}")
    absent = sorted(set(classes) - set(power))
    if absent:
        fail(f"{len(absent)} instances of {classes_path} are missing from {power_path}, "
             f"first {', '.join(absent[:20])}")

    # sums in watts, by class and, for hold and delay cells, by class and stage
    sums = {}
    for instance, total in power.items():
        sums.setdefault(classes[instance], []).append(total)
    watts = {key: math.fsum(values) for key, values in sums.items()}
    file_total = math.fsum(power.values())

    rows = []
    group_total = []
    for group, names in GROUPS:
        if group == "hold and delay cells":
            keys = [(name, stage) for name in names for stage in STAGES]
            subrows = [(f"added {label}", [(name, stage) for name in names])
                       for stage, label in zip(STAGES, ["at cts", "at grt", "after grt"])]
        else:
            keys = names
            subrows = [(name, [name]) for name in names] if len(names) > 1 else []
        group_watts = math.fsum(watts.get(key, 0.0) for key in keys)
        group_total.append(group_watts)
        rows.append((group, group_watts))
        for label, members in subrows:
            rows.append((f"  {label}", math.fsum(watts.get(key, 0.0) for key in members)))
    total = math.fsum(group_total)
    if abs(total - file_total) > 1e-9 * abs(file_total):
        fail(f"groups sum to {total!r} W but {power_path} to {file_total!r} W")
    if figures is not None:
        macros = 1e-3 * figures["macro_power_mw"]
        rows = [(label, macros if label == "macros" else value) for label, value in rows]
        total = total - group_total[0] + macros
        if abs(total - 1e-3 * figures["power_mw"]) > 1e-6 * total:
            fail(f"cells and stated macro power sum to {1e3 * total:.3f} mW, "
                 f"the sign-off's figure is {figures['power_mw']:.3f} mW")

    source = "macros at their stated power" if figures is not None else "macros at their Liberty power"
    lines = [f"sign-off power of {power_path} by the cell classes of {classes_path}, {source}", "",
             f"{'group':<32} {'mW':>10} {'share':>7}"]
    for label, value in rows:
        lines.append(f"{label:<32} {1e3 * value:10.3f} {100 * value / total:6.2f}%")
    lines.append(f"{'total':<32} {1e3 * total:10.3f} {100.0:6.2f}%")
    lines.append(f"{'total of the power file':<32} {1e3 * file_total:10.3f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(report_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
