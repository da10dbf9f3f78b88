# Power split of releases 1.2 and 1.3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("internal", "switching", "leakage")

# Table rows
CLASSES = (
    "spare flops",
    "spare clock gates",
    "other spare cells",
    "clock tree, ungated",
    "clock tree, under functional gates",
    "clock tree, under spare gates",
    "functional clock gates",
    "functional registers",
    "other logic",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "fill, antenna and tie cells",
    "SRAMs",
    "readout macro",
    "partitions",
)
# Nets without a driving cell
PORT_DRIVEN = "input ports"
# Corner of the power check
CORNER = "typ_1p20V_25C"
VOLTS = 1.20

# Classes by instance name
NAMED = (
    (re.compile(r"hold\d+"), "hold buffers"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|wire)\d+"), "repair buffers"),
    (re.compile(r"(input|output)\d+|port_\S+|strip_reset\d*"), "port buffers"),
    (re.compile(r"_\d+_|remap\d+"), "other logic"),
)
# Cell kinds
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tiehi|tielo)(_\d+)?")
FLOP = re.compile(r"sg13g2_s?dfrbpq_\d+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
# Lines of the loop that applies the rates
APPLY = re.compile(r"\s*(foreach object .*|set name .*|if \{\[info exists .*|\})")


def say(text):
    print(f"power split: {text}", file=sys.stderr, flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def lines_of(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


# Read per-instance power
def read_instances(path):
    lines = lines_of(path)
    if lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
        fail(f"{path}: the header is not sign-off's")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4 or abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            fail(f"{path}:{number}: unparsed line: {line}")
        rows[fields[0]] = (fields[1], dict(zip(KINDS, watts[:3])))
    say(f"{path}: {len(rows)} instances")
    return rows


# Read sign-off's cell groups
def read_groups(path):
    groups = {}
    for number, line in enumerate(lines_of(path), 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups[match[2]] = match[1]
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+|SCRIPT FINISHED", line):
            fail(f"{path}:{number}: unparsed line: {line}")
    say(f"{path}: {len(groups)} cells in the clock and sequential groups")
    return groups


# Read the extraction
def read_spef(path):
    if not path.is_file():
        fail(f"{path} is missing")
    names, nets = {}, {}
    section, net = "header", None
    header = re.compile(r"\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER"
                        r"|[TCRL]_UNIT)\b.*")
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            if line in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = line
            elif line.startswith("*D_NET "):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line: {line}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = {"pf": float(fields[2]), "driver": None, "loads": []}
                section = "*D_NET"
            elif line == "*END":
                section, net = "between", None
            elif section == "header" and header.fullmatch(line):
                pass
            elif section == "*NAME_MAP" and (match := re.fullmatch(r"(\*\d+) (\S+)", line)):
                names[match[1]] = match[2]
            elif section == "*PORTS" and re.fullmatch(r"\S+ [IOB]", line):
                pass
            elif section == "*CONN" and (match := re.fullmatch(r"\*P (\S+) ([IOB])", line)):
                if match[2] == "I":
                    nets[net]["driver"] = (None, names.get(match[1], match[1]).replace("\\", ""))
            elif section == "*CONN" and (match := re.fullmatch(r"\*I (\S+):(\w+(?:\[\d+\])?) ([IOB])( .*)?", line)):
                instance = names.get(match[1], match[1]).replace("\\", "")
                if match[3] == "O":
                    nets[net]["driver"] = (instance, match[2])
                else:
                    nets[net]["loads"].append((instance, match[2]))
            elif section in ("*CAP", "*RES") and re.fullmatch(r"\d+ \S+( \S+)? [-+.\deE]+", line):
                pass
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    say(f"{path}: {len(nets)} nets, {sum(net['pf'] for net in nets.values()):.2f} pF of wire")
    return nets


# Read the toggle rates
def read_activity(path):
    rates = {}
    applying = False
    for number, line in enumerate(lines_of(path), 1):
        if match := re.fullmatch(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}', line):
            rates[match[1].replace("\\", "")] = float(match[2])
        elif line.startswith("foreach {objects setter}"):
            applying = True
        elif not (applying and APPLY.fullmatch(line)):
            fail(f"{path}:{number}: unparsed line: {line}")
    say(f"{path}: {len(rates)} pins with a toggle rate")
    return rates


# Read the report
def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        return {"name": report["name"], "power_mw": report["figures"]["power_mw"],
                "wire_pf": report["figures"].get("wire_capacitance_typ_1p20V_25C_pf")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no name or power figure ({error})")


# Read the recorded figures
def read_record(path):
    figures = defaultdict(dict)
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split(",")
        if number == 1 and line == "name,figure,value":
            continue
        try:
            figures[fields[0]][fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line}")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
    return figures


# Trace a tree cell to its source
def tree_source(name, cells, groups, inputs, nets, found):
    if name in found:
        return found[name]
    if name not in inputs:
        fail(f"clock tree cell {name} has no input net in the extraction")
    driver = nets[inputs[name]]["driver"]
    if driver is None:
        fail(f"clock net {inputs[name]} has no driver")
    above = driver[0]
    if above is None:
        source = "clock tree, ungated"
    elif GATE.fullmatch(cells.get(above, "")):
        spare = above.startswith("spare_")
        source = "clock tree, under spare gates" if spare else "clock tree, under functional gates"
    elif groups.get(above) == "clock" and BUFFER.fullmatch(cells.get(above, "")):
        source = tree_source(above, cells, groups, inputs, nets, found)
    else:
        fail(f"clock tree cell {name} is driven by {above}")
    found[name] = source
    return source


# Classify one instance
def classify(name, cell, groups, source):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell == "event_readout":
        return "readout macro"
    if cell == "corner_strip":
        return "partitions"
    if name.startswith("spare_"):
        if FLOP.fullmatch(cell):
            return "spare flops"
        return "spare clock gates" if GATE.fullmatch(cell) else "other spare cells"
    if groups.get(name) == "clock":
        if GATE.fullmatch(cell):
            return "functional clock gates"
        if BUFFER.fullmatch(cell):
            return source(name)
        fail(f"{name} ({cell}) drives a clock but is neither a gate nor a buffer")
    if groups.get(name) == "sequential":
        if not FLOP.fullmatch(cell):
            fail(f"{name} ({cell}) is a register of no known kind")
        return "functional registers"
    if PHYSICAL.fullmatch(cell):
        return "fill, antenna and tie cells"
    for pattern, kind in NAMED:
        if pattern.fullmatch(name):
            return kind
    fail(f"{name} ({cell}) fits no class")


# Split one sign-off folder
def split(folder, record, partition_mw=None):
    say(f"splitting {folder}")
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    extraction = folder / "parasitics" / f"{CORNER}.spef"
    nets = read_spef(extraction)
    rates = read_activity(folder / "activity" / "activity.tcl")
    report = read_report(folder / "report.json")
    cells = {name: row[0] for name, row in rows.items()}
    inputs = {}
    for net_name, net in nets.items():
        for instance, pin in net["loads"]:
            if instance in cells and BUFFER.fullmatch(cells[instance]) and pin == "A":
                inputs[instance] = net_name
    found = {}
    def source(name):
        return tree_source(name, cells, groups, inputs, nets, found)
    classes = {name: classify(name, row[0], groups, source) for name, row in rows.items()}
    count, watts = defaultdict(int), defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    for name, (_, power) in rows.items():
        count[classes[name]] += 1
        for kind in KINDS:
            watts[classes[name]][kind] += power[kind]
    # Add the partitions' own runs, as sign-off does
    if count["partitions"]:
        if partition_mw is None:
            fail(f"{folder} holds partitions, and no partition run was given")
        for kind in KINDS:
            watts["partitions"][kind] = count["partitions"] * partition_mw[kind] / 1e3
    total = sum(sum(power.values()) for power in watts.values()) * 1e3
    if abs(total - report["power_mw"]) > 1e-6 * report["power_mw"]:
        fail(f"{folder}: the classes add up to {total:.6f} mW, and sign-off reports {report['power_mw']:.6f} mW")
    say(f"{folder}: {total:.4f} mW, as sign-off reports")
    recorded = record.get(report["name"], {})
    if "power_mw" not in recorded or "wire_length_um" not in recorded:
        fail(f"the record holds no power or wire length of {report['name']}")
    # Compare at the record's six digits
    if abs(total - recorded["power_mw"]) > 1e-5 * recorded["power_mw"]:
        fail(f"{folder}: {total:.6g} mW, and the record holds {recorded['power_mw']:.6g} mW for {report['name']}")
    say(f"{folder}: the record holds the same {recorded['power_mw']:.6g} mW for {report['name']}")
    report["wire_length_um"] = recorded["wire_length_um"]
    # Charge each net to its driver's class
    wire, on_wire = defaultdict(float), defaultdict(float)
    for net_name, net in nets.items():
        driver = net["driver"]
        if driver is None or driver[0] is None:
            wire[PORT_DRIVEN] += net["pf"]
            continue
        pin = f"{driver[0]}.{driver[1]}"
        if pin not in rates:
            fail(f"{folder}: the workload gives no toggle rate for {pin}, the driver of {net_name}")
        wire[classes[driver[0]]] += net["pf"]
        on_wire[classes[driver[0]]] += 0.5 * net["pf"] * 1e-9 * VOLTS ** 2 * rates[pin]
    if report["wire_pf"] is not None and abs(sum(wire.values()) - report["wire_pf"]) > 1e-3 * report["wire_pf"]:
        fail(f"{folder}: the nets carry {sum(wire.values()):.2f} pF, and sign-off reports {report['wire_pf']:.2f} pF")
    kinds = {kind: sum(power[kind] for power in watts.values()) * 1e3 for kind in KINDS}
    own = defaultdict(float)
    for name, (_, power) in rows.items():
        own[classes[name]] += power["switching"] * 1e3
    return {"count": count, "mw": {key: {kind: watts[key][kind] * 1e3 for kind in KINDS} for key in CLASSES},
            "wire": wire, "on_wire": on_wire, "own_switching": own, "report": report, "kinds": kinds}


# Format a simple table
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule]) + "\n"


# Power by class
def power_table(old, new):
    rows = []
    for key in CLASSES:
        if not old["count"][key] and not new["count"][key]:
            continue
        before, after = old["mw"][key], new["mw"][key]
        change = {kind: after[kind] - before[kind] for kind in KINDS}
        rows.append([key, f"{old['count'][key]:,}", f"{new['count'][key]:,}", f"{sum(before.values()):.3f}",
                     f"{sum(after.values()):.3f}", f"{sum(change.values()):+.3f}",
                     *(f"{change[kind]:+.3f}" for kind in KINDS)])
    totals = [sum(part[kind] for part in side["mw"].values()) for side in (old, new) for kind in KINDS]
    rows.append(["total", f"{sum(old['count'].values()):,}", f"{sum(new['count'].values()):,}",
                 f"{sum(totals[:3]):.3f}", f"{sum(totals[3:]):.3f}", f"{sum(totals[3:]) - sum(totals[:3]):+.3f}",
                 *(f"{totals[3 + index] - totals[index]:+.3f}" for index in range(3))])
    header = ["Class", "Cells 1.2", "Cells 1.3", "1.2 mW", "1.3 mW", "Change", "Internal", "Switching", "Leakage"]
    return table(header, rows)


# Wire by driver class
def wire_table(old, new):
    rows = []
    for key in (*CLASSES, PORT_DRIVEN):
        before, after = old["wire"][key], new["wire"][key]
        if max(before, after) < 0.05:
            continue
        switching = [side["own_switching"][key] for side in (old, new)]
        rows.append([key, f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}", f"{old['on_wire'][key]:.3f}",
                     f"{new['on_wire'][key]:.3f}", f"{new['on_wire'][key] - old['on_wire'][key]:+.3f}",
                     f"{switching[1] - switching[0]:+.3f}"])
    sums = [sum(side[part].values()) for side in (old, new) for part in ("wire", "on_wire", "own_switching")]
    rows.append(["total", f"{sums[0]:.1f}", f"{sums[3]:.1f}", f"{sums[3] - sums[0]:+.1f}", f"{sums[1]:.3f}",
                 f"{sums[4]:.3f}", f"{sums[4] - sums[1]:+.3f}", f"{sums[5] - sums[2]:+.3f}"])
    header = ["Driver class", "Wire 1.2", "Wire 1.3", "Change", "On wire 1.2", "On wire 1.3", "Change", "Switching"]
    return table(header, rows)


# Spare and tree classes over the design
def design_table(partitions, tops):
    rows, sums = [], [0.0, 0.0, 0.0]
    for key in CLASSES[:6]:
        change = [sum(new["mw"][key].values()) - sum(old["mw"][key].values()) for old, new in (partitions, tops)]
        figures = [change[0], change[1], tops[1]["count"]["partitions"] * change[0] + change[1]]
        sums = [total + figure for total, figure in zip(sums, figures)]
        rows.append([key, *(f"{figure:+.3f}" for figure in figures)])
    rows.append(["total", *(f"{figure:+.3f}" for figure in sums)])
    return table(["Class", "Partition, each", "Top's own cells", "Design"], rows)


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power of releases 1.2 and 1.3 by class of cell")
    parser.add_argument("--partition", nargs=2, type=Path, metavar=("OLD", "NEW"),
                        default=[Path("build/signoff/corner_strip_125"), Path("build/signoff/corner_strip_1_3")])
    parser.add_argument("--top", nargs=2, type=Path, metavar=("OLD", "NEW"),
                        default=[Path("build/signoff/corner_detector_125"), Path("build/signoff/corner_detector_1_3")])
    parser.add_argument("--record", type=Path, default=Path("runs/signoff.csv"), help="recorded sign-off figures")
    parser.add_argument("--out", type=Path, help="file for the tables (default: standard output)")
    arguments = parser.parse_args()

    record = read_record(arguments.record)
    partitions = [split(folder, record) for folder in arguments.partition]
    tops = [split(folder, record, partition["kinds"]) for folder, partition in zip(arguments.top, partitions)]
    text = []
    for level, (old, new) in (("Partition", partitions), ("Top", tops)):
        power = [side["report"]["power_mw"] for side in (old, new)]
        length = [side["report"]["wire_length_um"] for side in (old, new)]
        text.append(f"{level}, {power[0]:.3f} mW in release 1.2 and {power[1]:.3f} mW in release 1.3, "
                    f"on {length[0]:,.0f} and {length[1]:,.0f} um of wire\n")
        text.append(power_table(old, new))
        text.append("Wire in pF, and switching power in mW\n")
        text.append(wire_table(old, new))
    copies = tops[1]["count"]["partitions"]
    text.append(f"Spare cells and clock tree, change over release 1.2 in mW, with {copies} partitions\n")
    text.append(design_table(partitions, tops))
    output = "\n".join(text)
    if arguments.out:
        arguments.out.write_text(output)
        say(f"tables written to {arguments.out}")
    else:
        print(output)
    say("done")


if __name__ == "__main__":
    main()
