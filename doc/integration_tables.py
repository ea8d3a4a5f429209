#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ("core", "obs", "enc", "cfg", "scan")
CORNERS = ("SS", "TT", "FF")
SIDES = ("south", "west", "north", "notch west face", "notch south face", "east")


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path}: file is missing")
    return path.read_text()


def parse(pattern, line, path):
    match = re.fullmatch(pattern, line.strip())
    if not match:
        raise InputError(f"{path}: cannot parse line: {line.strip()!r}")
    return match


def count(value):
    return f"{value:,}"


def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def simple_table(header, rows):
    sizes = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(cell.ljust(size) for cell, size in zip(header, sizes)).rstrip(), rule]
    lines.extend(" ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows)
    return lines + [rule, ""]


def literal(name):
    return f"``{name}``"


# abstract

def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.S | re.M):
        if "USE SIGNAL" not in body:
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not (direction and layer and rect):
            raise InputError(f"{path}: pin {name} lacks a direction, layer or rectangle")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        # a stub across a horizontal edge is taller than wide; one that reaches no outline edge ends on the notch
        if y2 - y1 > x2 - x1:
            offset = (x1 + x2) / 2
            side = "south" if y1 < 0.001 else "north" if y2 > height - 0.001 else "notch south face"
        else:
            offset = (y1 + y2) / 2
            side = "west" if x1 < 0.001 else "east" if x2 > width - 0.001 else "notch west face"
        pins.append((SIDES.index(side), offset, name, layer.group(1), direction.group(1).lower()))
    if not pins:
        raise InputError(f"{path}: no signal pin")
    pins.sort()

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obstruction:
        raise InputError(f"{path}: no OBS section")
    shapes = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, 0)
        elif words[0] in ("RECT", "POLYGON") and layer:
            shapes[layer] += 1
        else:
            raise InputError(f"{path}: cannot parse obstruction line: {line.strip()!r}")
    return pins, shapes


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    start = end = bits[0]
    for bit in bits[1:]:
        if bit == end - 1:
            end = bit
            continue
        ranges.append((start, end))
        start = end = bit
    ranges.append((start, end))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def side_ports(pins, side):
    placement = {}
    for pin_side, offset, name, layer, direction in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        placement.setdefault(base, {}).setdefault(SIDES[pin_side], []).append((offset, bit))

    here = [base for base in placement if side in placement[base]]
    here.sort(key=lambda base: min(offset for offset, bit in placement[base][side]))
    whole = {base for base in here if len(placement[base]) == 1}

    # a prefix shared by three or more ports that all sit here is given as a wildcard
    cells = []
    done = set()
    for base in here:
        if base in done:
            continue
        prefix = base.split("_")[0]
        family = [other for other in placement if other.split("_")[0] == prefix]
        if len(family) >= 3 and all(other in whole for other in family):
            cells.append(literal(prefix + "_*"))
            done.update(family)
            continue
        bits = [bit for offset, bit in placement[base][side]]
        if base in whole or None in bits:
            cells.append(literal(base))
        else:
            cells.append(literal(f"{base}[{bit_ranges(bits)}]"))
        done.add(base)
    return ", ".join(cells)


def pin_list(run, pins):
    rows = [(name, direction, SIDES[side], f"{offset:.3f}", layer) for side, offset, name, layer, direction in pins]
    lines = [f"Signal pins of {run}, by side.",
             "An offset is the centre of the pin along its side, from the south-west corner of the outline "
             "(x on a south or north side, y on a west or east side).", ""]
    return lines + simple_table(("pin", "direction", "side", "offset (um)", "layer"), rows)


def side_table(run, pins):
    rows = []
    for index, side in enumerate(SIDES):
        here = [pin for pin in pins if pin[0] == index]
        if not here:
            continue
        layers = ", ".join(sorted({pin[3] for pin in here}))
        rows.append((side, layers, count(len(here)), side_ports(pins, side)))
    lines = list_table(f"Pins by side ({run})", ("side", "layer", "pins", "ports"), rows)
    if not any(pin[0] == SIDES.index("east") for pin in pins):
        lines += ["No pin lies on the east edge.", ""]
    return lines


def obstruction_table(run, shapes):
    metals = [f"M{level}" for level in range(1, 10)]
    rows = [(layer, count(shapes[layer]) if shapes.get(layer) else "none") for layer in metals]
    others = sorted(layer for layer in shapes if layer not in metals)
    if others:
        rows.append((", ".join(others), count(sum(shapes[layer] for layer in others))))
    rows.append(("all layers", count(sum(shapes.values()))))
    return list_table(f"Obstruction shapes of the abstract ({run})", ("layer", "shapes"), rows)


# sign-off report

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    for key in ("verdict", "checks"):
        if key not in report:
            raise InputError(f"{path}: no {key!r} section")
    return report


def check_items(report, check, path):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict) or not all(isinstance(item, dict) and "name" in item and "text" in item
                                              for item in entry.get("items", [None])):
        raise InputError(f"{path}: no check {check!r} with named items")
    return entry


def ir_table(run, report, path):
    check = check_items(report, "ir", path)
    points = {}
    for note in check.get("notes", []):
        for rail, number in re.findall(r"\b(VDD|VSS) at the (\d+) points", note):
            points[rail] = int(number)
    rows = []
    for rail in ("VDD", "VSS"):
        items = [item for item in check["items"] if item["name"] == f"drop/{rail}"]
        if not items:
            raise InputError(f"{path}: ir check has no item drop/{rail}")
        if rail not in points:
            raise InputError(f"{path}: ir check gives no feed points for {rail}")
        match = parse(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", items[0]["text"], path)
        percent, limit, millivolts, instance, x, y = match.groups()
        rows.append((literal(rail), count(points[rail]), f"{float(percent):.2f}%, {float(millivolts):.1f} mV",
                     f"{float(limit):g}%", literal(instance), f"({x}, {y})"))
    header = ("rail", "feed points", "drop", "limit", "worst instance", "at (um)")
    return list_table(f"Static IR drop ({run}, sign-off)", header, rows)


def port_register_table(run, report, path):
    check = check_items(report, "clocks", path)
    found = {}
    for item in check["items"]:
        name = re.fullmatch(r"port_skew/(\w+)/(\w+)/(\w+)", item["name"])
        if not name:
            continue
        mode, corner, clock = name.groups()
        match = parse(r"([\d.e+-]+) ns \(at most ([\d.e+-]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over",
                      item["text"], path)
        found[clock, corner] = (float(match.group(1)) * 1000, float(match.group(2)) * 1000, int(match.group(7)))
    rows = []
    for clock in CLOCKS:
        entries = []
        for corner in CORNERS:
            if (clock, corner) not in found:
                raise InputError(f"{path}: clocks check has no port_skew item for {clock} at {corner}")
            entries.append(found[clock, corner])
        if len({entry[1] for entry in entries}) != 1 or len({entry[2] for entry in entries}) != 1:
            raise InputError(f"{path}: port registers or allowance of {clock} differ between corners")
        rows.append((literal(clock), count(entries[0][2]), *(f"{entry[0]:.1f} ps" for entry in entries), f"{entries[0][1]:g} ps"))
    header = ("clock", "port registers", "SS", "TT", "FF", "allowed")
    return list_table(f"Port registers furthest from the mean arrival ({run}, sign-off)", header, rows)


# clock views

def arrival_table(run, path):
    entries = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or line.split()[:1] == ["clock"] or not line.strip():
            continue
        match = parse(r"(\w+)\s+(\w+)\s+(SS|TT|FF)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([-+]?[\d.]+|-)\s+(\S+)", line, path)
        clock, mode, corner, sinks = match.group(1), match.group(2), match.group(3), int(match.group(4))
        earliest, mean, latest = (float(value) for value in match.group(5, 6, 7))
        offset = None if match.group(8) == "-" else float(match.group(8))
        entries[clock, corner] = (sinks, earliest, mean, latest, offset)
    rows = []
    for clock in CLOCKS:
        row = []
        for corner in CORNERS:
            if (clock, corner) not in entries:
                raise InputError(f"{path}: no arrival of {clock} at {corner}")
            row.append(entries[clock, corner])
        if len({entry[0] for entry in row}) != 1:
            raise InputError(f"{path}: clock pins of {clock} differ between corners")
        offsets = [entry[4] for entry in row]
        reference = "none" if None in offsets else " / ".join(signed(offset) for offset in offsets)
        rows.append((literal(clock), "SS / TT / FF", count(row[0][0]),
                     *(" / ".join(f"{entry[index]:.1f}" for entry in row) for index in (1, 2, 3)), reference))
    header = ("clock", "corner", "clock pins", "earliest", "mean over registers", "latest", "reference register from the mean")
    return list_table(f"Clock arrival in ps ({run})", header, rows)


def read_schedule(path):
    means = {}
    groups = []
    header = False
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        if line.startswith("#"):
            mean = re.match(r"# mean arrival of (\w+): SS ([\d.]+) ps, FF ([\d.]+) ps$", line)
            if mean:
                means[mean.group(1)] = (float(mean.group(2)), float(mean.group(3)))
            continue
        if line.split()[0] == "group":
            header = True
            continue
        number = r"([-+]?[\d.]+)"
        match = parse(r"(\w+)\s+(\w+)\s+(\d+)" + r"\s+" .join([""] + [number] * 8) + r"\s+(\S+)", line, path)
        values = [float(value) for value in match.groups()[3:11]]
        groups.append((match.group(1), match.group(2), int(match.group(3)), *values))
    if not header or not groups:
        raise InputError(f"{path}: no table of schedule groups")
    if not means:
        raise InputError(f"{path}: no mean arrival lines")
    for group in groups:
        if group[1] not in means:
            raise InputError(f"{path}: no mean arrival of {group[1]}")
    return means, groups


def schedule_table(run, means, groups):
    rows = []
    for name, clock, members, planned, built, ss_early, ss_late, ss_error, ff_early, ff_late, ff_error in groups:
        def span(early, late):
            return signed(early) if members == 1 else f"{signed(early)} / {signed(late)}"
        rows.append((literal(name), literal(clock), count(members), f"{planned:+g}", f"{built:+g}",
                     span(ss_early, ss_late), signed(ss_error), span(ff_early, ff_late), signed(ff_error)))
    header = ("group", "clock", "members", "planned", "built at SS", "SS earliest / latest", "SS worst error",
              "FF earliest / latest", "FF worst error")
    lines = list_table(f"Achieved skew schedule in ps ({run})", header, rows)
    mean_rows = [(literal(clock), f"{ss:.1f}", f"{ff:.1f}") for clock, (ss, ff) in means.items()]
    lines += list_table(f"Mean arrival behind the offsets in ps ({run})", ("clock", "SS", "FF"), mean_rows)
    return lines


def clock_check_table(run, views, groups):
    rows = []
    differences = []
    sources = set()
    for corner in ("SS", "FF"):
        path = views / f"skew_schedule_{corner}.txt"
        skew = insertion = verdict = None
        errors = {}
        for line in read_text(path).splitlines():
            words = line.split()
            if line.startswith("parasitics:"):
                sources.add(words[1])
            elif words[2:3] == ["skew"]:
                skew = parse(rf"(PASS|FAIL) (\w+) skew {corner} ([\d.]+) ps \(limit ([\d.]+), .*\)", line, path).groups()
            elif words[2:3] == ["insertion"]:
                insertion = parse(rf"(PASS|FAIL) (\w+) insertion {corner} ([\d.]+) ps \(limit ([\d.]+)\)", line, path).groups()
            elif words[1:2] == ["offset"]:
                match = parse(rf"(PASS|FAIL) offset (\w+) {corner} ([-+]?[\d.]+) ps \(worst member, plan ([-+]?[\d.]+), error ([-+]?[\d.]+), tolerance ([\d.]+)\)",
                              line, path)
                errors[match.group(2)] = (match.group(1), float(match.group(5)))
            elif line.startswith("clock_check"):
                verdict = parse(rf"clock_check {corner}: (PASS|FAIL, \d+ missed)", line, path).group(1)
            elif line.startswith("FAIL cannot run"):
                raise InputError(f"{path}: the clock check did not run: {line.strip()}")
        if not (skew and insertion and verdict and errors):
            raise InputError(f"{path}: no skew, insertion, offset or verdict line")
        for group in groups:
            if group[0] not in errors:
                raise InputError(f"{path}: no offset line for group {group[0]}")
            table_error = group[7] if corner == "SS" else group[10]
            if abs(errors[group[0]][1] - table_error) > 0.05:
                differences.append(f"{literal(group[0])} at {corner} ({signed(errors[group[0]][1])} against {signed(table_error)})")
        passed = sum(1 for status, error in errors.values() if status == "PASS")
        judged = skew[1]
        rows.append((corner, f"{float(skew[2]):.1f} ({float(skew[3]):g})", f"{float(insertion[2]):.1f} ({float(insertion[3]):g})",
                     f"{passed} of {len(errors)}", verdict))
    header = ("corner", f"``{judged}`` skew, unscheduled sinks (limit)", f"``{judged}`` insertion (limit)", "offsets within tolerance", "verdict")
    lines = list_table(f"Clock check in ps ({run})", header, rows)
    source = " and ".join(literal(name) for name in sorted(sources)) or "an unnamed SPEF"
    if differences:
        lines += [f"The clock check read {source}, and its worst member error differs from the achieved schedule for "
                  + ", ".join(differences) + ".", ""]
    else:
        lines += [f"The clock check read {source}, and its worst member error equals that of the achieved schedule "
                  "for every group at both corners.", ""]
    return lines


def model_table(run, checks):
    # the early model against the block, from the views check, and how much later the late arrival is at the block
    path = checks / "views_check.log"
    pattern = (r"(PASS|FAIL) liberty (SS|TT|FF): (\w+) early clock to output, \d+ arcs?, least room at (\S+) \S+: "
               r"model ([-\d.]+) ps, block ([-\d.]+)")
    early = {}
    verdict = None
    for line in read_text(path).splitlines():
        if " early clock to output" in line:
            match = parse(pattern, line, path)
            early.setdefault(match.group(3), {})[match.group(2)] = match.groups()
        elif line.startswith("views_check"):
            verdict = parse(r"views_check: (PASS|FAIL.*)", line, path).group(1)
    if not early or verdict is None:
        raise InputError(f"{path}: no early clock-to-output lines or no verdict line")

    spread = {}
    for corner in CORNERS:
        arcs = checks / f"block_arcs_{corner}.txt"
        for line in read_text(arcs).splitlines():
            if line.startswith("output "):
                match = parse(r"output (\S+) \S+ [\d.]+ ([\d.]+) ([\d.]+)", line, arcs)
                interface = match.group(1).split("_")[0]
                value = float(match.group(2)) - float(match.group(3))
                if value > spread.setdefault(interface, {}).get(corner, (-1.0, ""))[0]:
                    spread[interface][corner] = (value, match.group(1))

    rows = []
    for interface, corners in early.items():
        for corner in CORNERS:
            if corner not in corners or corner not in spread.get(interface, {}):
                raise InputError(f"{path}: no early clock-to-output figure for the {interface} outputs at {corner}")
            status, _, _, pin, model, block = corners[corner]
            value, widest = spread[interface][corner]
            rows.append((literal(interface + "_*"), corner, f"{float(model):.1f} / {float(block):.1f} at {literal(pin)} ({status})",
                         f"{value:.1f} at {literal(widest)}"))
    title = f"Early clock to output, in ps ({run})"
    header = ("outputs", "corner", "early model / block, least room", "late minus early at the block, widest")
    lines = list_table(title, header, rows)
    return lines + [f"The check of the views in {run} ended with ``views_check: {verdict}``.", ""]


# scan chains

def scan_table(run, path):
    chains = []
    members = 0
    for line in read_text(path).splitlines():
        if line.startswith("chain "):
            match = parse(r"chain (\d+) domain (\w+) length (\d+) inversion ([01])", line, path)
            chains.append([int(match.group(1)), match.group(2), int(match.group(3)), match.group(4) == "1", 0])
            continue
        parse(r"\d+ [01] \S+", line, path)
        if not chains:
            raise InputError(f"{path}: flip-flop before the first chain line")
        chains[-1][4] += 1
    if not chains:
        raise InputError(f"{path}: no chain")
    for number, domain, length, inverted, found in chains:
        if found != length:
            raise InputError(f"{path}: chain {number} lists {found} flip-flops, not its length {length}")
        members += found

    groups = []
    for chain in chains:
        if groups and groups[-1][-1][1:4] == chain[1:4] and groups[-1][-1][0] == chain[0] - 1:
            groups[-1].append(chain)
        else:
            groups.append([chain])
    rows = []
    for group in groups:
        first, last = group[0][0], group[-1][0]
        numbers = str(first) if len(group) == 1 else f"{first}, {last}" if len(group) == 2 else f"{first} to {last}"
        length = count(group[0][2]) + (" each" if len(group) > 1 else "")
        rows.append((numbers, literal(group[0][1]), length, "yes" if group[0][3] else "no"))
    lines = list_table(f"Scan chains ({run})", ("chains", "domain", "length", "inverted at ``scan_out``"), rows)
    return lines + [f"The {len(chains)} chains hold {count(members)} flip-flops.", ""]


def run_note(run, commit, report):
    lines = [f"Every table whose title names {run} is generated by ``doc/integration_tables.py`` from the routed layout, "
             f"the hand-off views and the sign-off report of {run}."]
    if commit:
        lines.append(f"The layout of {run} was built by the flow of commit {commit}.")
    lines.append(f"The sign-off verdict of {run} is {report['verdict']}.")
    if report.get("not_run"):
        lines.append(f"The sign-off did not run: {', '.join(report['not_run'])}.")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="write the run tables of the integration notes")
    parser.add_argument("build", type=Path, help="build root holding flow/ and signoff/holtite_dpd/")
    parser.add_argument("run", help="run name used in titles, e.g. 'run 6'")
    parser.add_argument("--commit", help="commit of the flow, named in the run note")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent, help="folder for the .inc files")
    arguments = parser.parse_args()

    flow = arguments.build / "flow"
    views = flow / "views"
    report_path = arguments.build / "signoff" / "holtite_dpd" / "report.json"
    run = arguments.run

    try:
        report = read_report(report_path)
        pins, shapes = read_abstract(views / "holtite_dpd.lef")
        means, groups = read_schedule(views / "skew_schedule.txt")
        tables = {
            "run": run_note(run, arguments.commit, report),
            "sides": side_table(run, pins),
            "pins": pin_list(run, pins),
            "obstructions": obstruction_table(run, shapes),
            "ir": ir_table(run, report, report_path),
            "arrival": arrival_table(run, views / "clock_insertion.txt"),
            "port_registers": port_register_table(run, report, report_path),
            "skew": schedule_table(run, means, groups),
            "clock_check": clock_check_table(run, views, groups),
            "model": model_table(run, views / "checks"),
            "scan": scan_table(run, flow / "scan_chains.txt"),
        }
    except InputError as error:
        sys.exit(f"integration_tables: {error}; no table written")
    except ValueError as error:
        sys.exit(f"integration_tables: a figure does not read as a number ({error}); no table written")

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, lines in tables.items():
        while lines and not lines[-1]:
            lines.pop()
        text = [f".. generated by doc/integration_tables.py from {run}; do not edit", ""] + lines
        (arguments.out / f"integration_{name}.inc").write_text("\n".join(text) + "\n")
    print(f"integration_tables: {len(tables)} tables of {run} written to {arguments.out}")


if __name__ == "__main__":
    main()
