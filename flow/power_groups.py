import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_fill_\d+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")
NUMBERED = re.compile(r"_\d+_\w*$")
NUMBERED_ROW = "numbered gates, top level"
INSERTED = "flow-inserted cells, top level"

# Units one level down from these instances, so that the engine's banks, lanes and ports stand apart.
DEEPER = {"u_engine"}

# Sums are compared with sign-off's figures at a tenth of a microwatt, well above the rounding of a float sum.
TOLERANCE_MW = 1e-4


class Failure(Exception):
    pass


def read_dump(path):
    design = {"instances": {}, "register_clocks": set(), "clock_pins": {}, "roots": [], "nets": {}, "core": None}
    ended = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended is not None:
                raise Failure(f"{path}:{number}: text after the END line")
            try:
                ended = read_dump_line(design, kind, fields)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if ended is None:
        raise Failure(f"{path} has no END line, so the dump was cut short")
    if ended != len(design["instances"]):
        raise Failure(f"{path} lists {len(design['instances'])} instances, and its END line says {ended}")
    return design


def read_dump_line(design, kind, fields):
    if kind == "INSTANCE" and len(fields) == 6:
        name, master, master_type, area, flags = fields[1:]
        design["instances"][name] = {"master": master, "type": master_type, "area": float(area), "flags": flags}
    elif kind == "REGISTER_CLOCK" and len(fields) == 2:
        design["register_clocks"].add(fields[1])
    elif kind == "CLOCK_PIN" and len(fields) == 3:
        design["clock_pins"][fields[1]] = set(fields[2].split(","))
    elif kind == "ROOT" and len(fields) == 3:
        design["roots"].append((fields[1], fields[2]))
    elif kind == "NET" and len(fields) >= 3:
        design["nets"][fields[2]] = fields[3:]
    elif kind == "CORE" and len(fields) == 3:
        design["core"] = (float(fields[1]), float(fields[2]))
    elif kind == "END" and len(fields) == 2:
        return int(fields[1])
    else:
        raise ValueError
    return None


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header: {header[:120]}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed row: {line.strip()[:120]}")
            if fields[0] in power:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            # The timer sums in single precision, so the parts may differ from the total in the seventh digit.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-12:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        raise Failure(f"{path} holds no instance")
    return power


def split_pin(pin):
    instance, _, name = pin.rpartition("/")
    return instance, name


# SIGN-OFF GROUPS
# The order follows sign-off: a register whose output carries a clock counts as clock, and a macro as macro.
def signoff_group(instance):
    if instance["type"] == "BLOCK":
        return "macro"
    if instance["type"].startswith("PAD"):
        return "pad"
    if "C" in instance["flags"]:
        return "clock"
    if "S" in instance["flags"]:
        return "sequential"
    return "combinational"


# CLOCK TREES
def outputs_of(design):
    outputs = defaultdict(list)
    for driver in design["nets"]:
        instance, _ = split_pin(driver)
        if instance:
            outputs[instance].append(driver)
    return outputs


def clock_outputs_of(design):
    carried = defaultdict(set)
    for pin, clocks in design["clock_pins"].items():
        instance, _ = split_pin(pin)
        carried[instance] |= clocks
    return carried


def walk(design, outputs, carried, start, clocks):
    tree, registers, gates, macros, others = set(), set(), set(), set(), set()
    leaves = defaultdict(list)
    queue, seen = [start], {start}
    while queue:
        driver = queue.pop()
        for sink in design["nets"].get(driver, []):
            instance, pin = split_pin(sink)
            cell = design["instances"][instance]
            if sink in design["register_clocks"]:
                (macros if cell["type"] == "BLOCK" else registers).add(instance)
                leaves[split_pin(driver)[0]].append(instance)
                continue
            if CLOCK_GATE.match(cell["master"]) and pin == "CLK":
                gates.add(instance)
                continue
            if not carried.get(instance, set()) & clocks:
                others.add(sink)
                continue
            tree.add(instance)
            for following in outputs.get(instance, []):
                if following not in seen and design["clock_pins"].get(following, set()) & clocks:
                    seen.add(following)
                    queue.append(following)
    return {"tree": tree, "registers": registers, "gates": gates, "macros": macros, "others": others, "leaves": leaves}


def milliwatts(power, names):
    return 1e3 * sum(power[name]["total"] for name in names)


def clock_groups(design, power, total_mw, clocked_mw):
    outputs = outputs_of(design)
    carried = clock_outputs_of(design)
    rows = []
    for name, clocks in sorted(design["clock_pins"].items()):
        instance, _ = split_pin(name)
        if instance and CLOCK_GATE.match(design["instances"][instance]["master"]):
            found = walk(design, outputs, carried, name, clocks)
            rows.append((instance, [instance], found))
    for clock, port in design["roots"]:
        found = walk(design, outputs, carried, port, {clock})
        rows.append((f"{clock} tree, ungated", [], found))

    # Every tree cell and register must belong to exactly one group, or the sums count it twice.
    owner = {}
    for label, gate, found in rows:
        for instance in gate + sorted(found["tree"]) + sorted(found["registers"]):
            if instance in owner:
                raise Failure(f"{instance} is in the groups of both {owner[instance]} and {label}")
            owner[instance] = label
    parent = {gate: label for label, _, found in rows for gate in found["gates"]}

    print("Power per clock-gate group (mW)")
    print()
    print("| group | fed from | gate | tree cells | tree | registers | registers' power | total | share |")
    print("|---|---|---|---|---|---|---|---|---|")
    rows.sort(key=lambda row: -(milliwatts(power, row[1]) + milliwatts(power, row[2]["tree"] | row[2]["registers"])))
    grouped = 0.0
    for label, gate, found in rows:
        gate_mw = milliwatts(power, gate)
        tree_mw = milliwatts(power, found["tree"])
        register_mw = milliwatts(power, found["registers"])
        group_mw = gate_mw + tree_mw + register_mw
        grouped += group_mw
        print(f"| {label} | {parent.get(label, 'not reached') if gate else 'port'} | {gate_mw:.3f} | {len(found['tree'])} | "
              f"{tree_mw:.3f} | {len(found['registers'])} | {register_mw:.3f} | {group_mw:.3f} | "
              f"{100 * group_mw / total_mw:.1f}% |")
    print(f"| every group | | | {sum(len(row[2]['tree']) for row in rows)} | | "
          f"{sum(len(row[2]['registers']) for row in rows)} | | {grouped:.3f} | {100 * grouped / total_mw:.1f}% |")
    print()

    registers = {name for name, cell in design["instances"].items() if "S" in cell["flags"] and cell["type"] != "BLOCK"}
    clock_cells = {name for name, cell in design["instances"].items() if signoff_group(cell) == "clock"}
    loose = sorted((registers | clock_cells) - owner.keys())
    if loose:
        raise Failure(f"{len(loose)} registers or clock cells are in no group, {loose[0]} first")
    macros = set().union(*(found["macros"] for _, _, found in rows))
    others = sorted(set().union(*(found["others"] for _, _, found in rows)))
    if abs(grouped - clocked_mw) > TOLERANCE_MW:
        raise Failure(f"the groups hold {grouped:.4f} mW, and the clock and sequential groups {clocked_mw:.4f} mW")
    print(f"Outside every group: {total_mw - grouped:.3f} mW, which is the combinational and macro groups.")
    print(f"Macros clocked from the trees: {len(macros)}, counted as macro and in no group.")
    print(f"Clock pins reached that neither pass the clock on nor are register clock pins: {len(others)}"
          + (f" ({', '.join(others)})" if others else "") + ".")
    print()

    # A top-level leaf cell's power is shared among the units of the registers that it clocks.
    shares = defaultdict(float)
    for _, _, found in rows:
        for leaf, clocked in found["leaves"].items():
            if leaf in found["tree"] and unit_of(leaf) == INSERTED:
                for instance in clocked:
                    shares[unit_of(instance)] += 1e3 * power[leaf]["total"] / len(clocked)
    return shares


# UNITS
# The RTL names its instances u_* and its generate blocks g_*. Cells that the flow adds at the top level may carry a
# net's path in their names (clkbuf_leaf_15_u_engine/g_lane[0].lane_clk), so a unit must start with one of those.
def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return NUMBERED_ROW if NUMBERED.match(name) else INSERTED
    if not re.match(r"[ug]_", parts[0]):
        return INSERTED
    depth = 2 if parts[0] in DEEPER else 1
    return "/".join(parts[:min(depth, len(parts) - 1)])


def units(design, power, total_mw, shares):
    table = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    for row in (NUMBERED_ROW, INSERTED):
        table[row] = defaultdict(float)
        cells[row] = 0
    for name, cell in design["instances"].items():
        if cell["type"] == "CORE_SPACER" or FILL.match(cell["master"]):
            continue
        unit = unit_of(name)
        table[unit][signoff_group(cell)] += 1e3 * power[name]["total"]
        cells[unit] += 1
    print("Power per unit (mW)")
    print()
    print("| unit | cells | clock | sequential | combinational | macro | total | share | top-level clock leaves |")
    print("|---|---|---|---|---|---|---|---|---|")
    ordered = sorted((unit for unit in table if unit not in (NUMBERED_ROW, INSERTED)), key=lambda unit: -sum(table[unit].values()))
    for unit in ordered + [NUMBERED_ROW, INSERTED]:
        parts = table[unit]
        unit_mw = sum(parts.values())
        print(f"| {unit} | {cells[unit]} | {parts['clock']:.3f} | {parts['sequential']:.3f} | "
              f"{parts['combinational']:.3f} | {parts['macro']:.3f} | {unit_mw:.3f} | {100 * unit_mw / total_mw:.1f}% | "
              f"{shares.get(unit, 0.0):.3f} |")
    print()
    numbered_mw = sum(table[NUMBERED_ROW].values())
    print(f"Numbered gates without a unit path: {cells[NUMBERED_ROW]} cells, {numbered_mw:.3f} mW "
          f"({100 * numbered_mw / total_mw:.1f}% of the total).")
    print(f"Flow-inserted cells at the top level: {cells[INSERTED]} cells, {sum(table[INSERTED].values()):.3f} mW, of which "
          f"{table[INSERTED]['clock']:.3f} mW in clock trees. Their leaf cells, {sum(shares.values()):.3f} mW, are shared "
          "out in the last column by the registers that they clock, and are not in the units' totals.")
    print()


def power_report(arguments):
    design = read_dump(arguments.dump)
    power = read_power(f"{arguments.power_dir}/power/instances.tsv")
    report_path = f"{arguments.power_dir}/report.json"
    try:
        figures = json.load(open(report_path))["checks"]["power"]["figures"]
        expected = {part: figures[f"{part}_power_mw"]["value"] for part in ("clock", "sequential", "combinational", "macro", "pad")}
        expected["total"] = figures["power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path} gives no power figures ({error!r})")

    missing = sorted(power.keys() - design["instances"].keys())
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in {arguments.dump}: {', '.join(missing[:5])}")
    unpowered = sorted(design["instances"].keys() - power.keys())
    if unpowered:
        raise Failure(f"{len(unpowered)} instances of {arguments.dump} have no power: {', '.join(unpowered[:5])}")
    mismatched = [name for name, row in power.items() if row["cell"] != design["instances"][name]["master"]]
    if mismatched:
        raise Failure(f"{len(mismatched)} instances have another master in the database, {mismatched[0]} first")

    # FOUR-WAY SPLIT
    sums = {part: defaultdict(float) for part in ("clock", "sequential", "combinational", "macro", "pad")}
    counts = defaultdict(int)
    for name, row in power.items():
        group = signoff_group(design["instances"][name])
        counts[group] += 1
        for kind in ("internal", "switching", "leakage", "total"):
            sums[group][kind] += 1e3 * row[kind]
    total_mw = sum(parts["total"] for parts in sums.values())
    print("Power by sign-off group (mW)")
    print()
    print("| group | cells | internal | switching | leakage | total | share | sign-off | difference |")
    print("|---|---|---|---|---|---|---|---|---|")
    failed = []
    for group, parts in list(sums.items()) + [("total", None)]:
        if group == "total":
            parts = {kind: sum(sums[each][kind] for each in sums) for kind in ("internal", "switching", "leakage", "total")}
        difference = parts["total"] - expected[group]
        if abs(difference) > TOLERANCE_MW:
            failed.append(f"{group} {parts['total']:.4f} mW against sign-off's {expected[group]:.4f} mW")
        count = sum(counts.values()) if group == "total" else counts[group]
        print(f"| {group} | {count} | {parts['internal']:.3f} | {parts['switching']:.3f} | {parts['leakage']:.4f} | "
              f"{parts['total']:.3f} | {100 * parts['total'] / total_mw:.1f}% | {expected[group]:.3f} | {difference:+.1e} |")
    print()
    fill = [name for name, cell in design["instances"].items() if cell["type"] == "CORE_SPACER"]
    print(f"The combinational group holds {len(fill)} fill cells at {milliwatts(power, fill):.3f} mW.")
    print()
    if failed:
        raise Failure("the groups do not add up to sign-off's figures: " + "; ".join(failed))

    shares = clock_groups(design, power, total_mw, sums["clock"]["total"] + sums["sequential"]["total"])
    units(design, power, total_mw, shares)
    print("POWER GROUPS PASS")


# CELL COUNTS
def categories(design):
    table = defaultdict(lambda: [0, 0.0])
    for name, cell in design["instances"].items():
        master = cell["master"]
        if cell["type"] == "BLOCK":
            key = "macros"
        elif FILL.match(master) or cell["type"] == "CORE_SPACER":
            key = "fill (excluded)"
        elif DECAP.match(master):
            key = "decoupling capacitors (excluded)"
        elif cell["type"] in ("CORE_WELLTAP", "ENDCAP") or "tap" in master:
            key = "taps and end caps (excluded)"
        elif "S" in cell["flags"]:
            key = f"flip-flops, {master}"
        elif CLOCK_GATE.match(master):
            key = "clock gates"
        elif BUFFER.match(master):
            key = "clock buffers" if "C" in cell["flags"] else "other buffers"
        elif INVERTER.match(master):
            key = "clock inverters" if "C" in cell["flags"] else "other inverters"
        elif DELAY.match(master):
            key = "hold delay cells"
        elif TIE.match(master):
            key = "tie cells"
        elif cell["type"] == "CORE_ANTENNACELL":
            key = "antenna diodes"
        else:
            key = "logic gates"
        table[key][0] += 1
        table[key][1] += cell["area"]
    return table


EXCLUDED = ("fill (excluded)", "decoupling capacitors (excluded)", "taps and end caps (excluded)")


def print_counts(label, design):
    table = categories(design)
    excluded = list(EXCLUDED)
    standard = {key: value for key, value in table.items() if key not in excluded and key != "macros"}
    print(f"Cells of {label}")
    print()
    print("| cells | count | area (um2) |")
    print("|---|---|---|")
    order = sorted((key for key in standard if key.startswith("flip-flops")))
    order += [key for key in ("clock gates", "clock buffers", "other buffers", "clock inverters",
                              "other inverters", "hold delay cells", "tie cells", "antenna diodes", "logic gates") if key in standard]
    for key in order:
        print(f"| {key} | {standard[key][0]} | {standard[key][1]:.0f} |")
    cell_count = sum(value[0] for value in standard.values())
    cell_area = sum(value[1] for value in standard.values())
    flops = [value for key, value in standard.items() if key.startswith("flip-flops")]
    buffers = [value for key, value in standard.items() if key in ("clock buffers", "other buffers")]
    print(f"| standard cells | {cell_count} | {cell_area:.0f} |")
    print(f"| of which flip-flops | {sum(value[0] for value in flops)} | {sum(value[1] for value in flops):.0f} |")
    print(f"| of which buffers (sg13g2_buf_*) | {sum(value[0] for value in buffers)} | {sum(value[1] for value in buffers):.0f} |")
    for key in ["macros"] + excluded:
        print(f"| {key} | {table[key][0]} | {table[key][1]:.0f} |")
    print()
    return cell_area, table.get("macros", [0, 0.0])[1]


def cell_report(arguments):
    routed = read_dump(arguments.routed)
    print_counts("the routed partition", routed)
    floorplan = read_dump(arguments.floorplan)
    cell_area, macro_area = print_counts("the floorplan, after scan replacement", floorplan)
    if floorplan["core"] is None:
        raise Failure(f"{arguments.floorplan} gives no core area")
    width, height = floorplan["core"]
    core_area = width * height
    print(f"Core {width:.2f} x {height:.2f} um ({core_area:.0f} um2): standard cells {cell_area:.0f} um2 "
          f"({100 * cell_area / core_area:.1f}%), with the macros' {macro_area:.0f} um2 "
          f"{100 * (cell_area + macro_area) / core_area:.1f}%.")

    # The floorplan stage prints the areas that it sizes the core from, and the two must agree.
    log = open(arguments.floorplan_log).read()
    stated = re.search(r"^cell area (\d+) um2, macro area (\d+) um2, core side ([\d.]+) um$", log, re.M)
    if not stated:
        raise Failure(f"{arguments.floorplan_log} has no line with the cell and macro areas")
    print(f"Floorplan log: {stated[0]}")
    if abs(float(stated[1]) - cell_area) > 1 or abs(float(stated[2]) - macro_area) > 1 or abs(float(stated[3]) - width) > 0.01:
        raise Failure("the floorplan database and its log give different areas")
    print()
    print("CELL COUNTS PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power")
    power.add_argument("dump")
    power.add_argument("power_dir")
    cells = commands.add_parser("cells")
    cells.add_argument("routed")
    cells.add_argument("floorplan")
    cells.add_argument("floorplan_log")
    arguments = parser.parse_args()
    try:
        power_report(arguments) if arguments.command == "power" else cell_report(arguments)
    except (Failure, OSError) as error:
        sys.exit(f"FAIL  {error}")


if __name__ == "__main__":
    main()
