import argparse
import json
import pathlib
import re
import sys

# Icarus splits an SDF path at every dot, escaped or not, so the simulation copies of the netlists
# and SDF give each escaped instance a plain name. Filler cells are left out of the netlist copies:
# they have no pins, and there are more of them than of all other cells. So are the antenna diodes,
# which have no function in the models: Icarus 13 annotates a wire at a bit of a module's bus port
# only on the last load of that bit, so a diode behind a port's buffer takes the buffer's wire.
# An output port bit that the netlist drives through an assign from an internal net is joined to
# that net, because Icarus inserts a wire's delay only where the driver's pin reaches the port
# directly and reports "Could not find intermodpath" for the wire through the assign.
# usage: prepare.py netlist SOURCE TARGET MAP [--module NAME]
#        prepare.py sdf SOURCE TARGET MAP [--drop-celltype NAME] [--design NAME] [--port-wires JSON]
#                       [--netlist SOURCE] [--head-pins JSON [--copy INSTANCE]]

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)( +\()", re.M)
FILLER = re.compile(r"^ sg13g2_fill_\d+ \S+ \(\);\n", re.M)
DIODE = re.compile(r"^ sg13g2_antennanp (\S+) +\(\.A\([^()]*\)\);\n", re.M)
ASSIGN = re.compile(r"^ assign (\w+(?:\[\d+\])?) = (\w+);\n", re.M)


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def join_assigns(source, text):
    outputs = {match.group(2) for match in re.finditer(r"^ output (\[\d+:\d+\] )?(\w+);", text, re.M)}
    joined = []
    for match in ASSIGN.finditer(text):
        port, net = match.groups()
        if re.sub(r"\[\d+\]$", "", port) not in outputs:
            sys.exit(f"{source}: assign to {port}, which is no output port")
        text, declared = re.subn(r"^ wire " + net + r";\n", "", text, flags=re.M)
        if declared != 1:
            sys.exit(f"{source}: assign from {net}, which is no scalar wire of the module")
        text = text.replace(match.group(0), "")
        text, uses = re.subn(r"(?<=[({,\s])" + net + r"(?=[)},\s])", port, text)
        if not uses:
            sys.exit(f"{source}: assign from {net}, which no pin uses")
        joined.append(port)
    if re.search(r"^ assign ", text, re.M):
        sys.exit(f"{source}: an assign in a form the copy does not take")
    return text, joined


def netlist(options):
    text = pathlib.Path(options.source).read_text()
    text, fillers = FILLER.subn("", text)
    text, diodes = DIODE.subn("", text)
    if re.search(r"^ sg13g2_antennanp ", text, re.M):
        sys.exit(f"{options.source}: an antenna diode in a form the copy does not take")
    text, joined = join_assigns(options.source, text)
    names = {}
    taken = {match.group(2) for match in INSTANCE.finditer(text) if not match.group(2).startswith("\\")}

    def rename(match):
        name = match.group(2)
        if not name.startswith("\\"):
            return match.group(0)
        new = plain(name[1:])
        while new in taken:
            new += "_"
        taken.add(new)
        names[name[1:]] = new
        return f" {match.group(1)} {new}{match.group(3)}"

    text, instances = INSTANCE.subn(rename, text)
    if options.module:
        header = re.compile(r"^module (\w+) \(", re.M)
        modules = header.findall(text)
        if len(modules) != 1:
            sys.exit(f"{options.source}: {len(modules)} modules, one expected")
        text = header.sub(f"module {options.module} (", text)
    pathlib.Path(options.target).write_text(text)
    pathlib.Path(options.map).write_text(json.dumps(names))
    print(f"{options.target}: {instances} instances, {len(names)} renamed, {fillers} fillers and {diodes} antenna "
          f"diodes left out, {len(joined)} assigns joined to their ports {' '.join(joined)}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_port(path):
    return not re.search(r"(?<!\\)/", path)


def delay_list(text):
    values = []
    for item in re.findall(r"\(([^()]*)\)", text):
        values.append([float(value) for value in item.split(":")] if item else None)
    if not values or re.sub(r"\([^()]*\)|\s", "", text):
        return None
    return values


def delay_text(values):
    return " ".join("(" + ":".join(f"{value:.4f}" for value in triple) + ")" if triple else "()" for triple in values)


def add(values, extra):
    if len(values) != len(extra):
        values, extra = [values[0]] * 2 if len(values) == 1 else values, [extra[0]] * 2 if len(extra) == 1 else extra
    return [[first + second for first, second in zip(one, other)] if one and other else one or other
            for one, other in zip(values, extra)]


# early delays take the smaller value, typical and late the larger
def merge(old, new):
    merged = []
    for first, second in zip(old, new):
        if first is None or second is None:
            merged.append(first or second)
        else:
            merged.append([min(first[0], second[0]), max(first[1], second[1]), max(first[2], second[2])])
    return merged


def sdf(options):
    names = json.loads(pathlib.Path(options.map).read_text())
    source = pathlib.Path(options.source).read_text()
    missing = set()
    dropped_instances = set()
    if options.drop_celltype:
        dropped_instances = {unescape(name) for name in
                             re.findall(r'\(CELLTYPE "' + re.escape(options.drop_celltype) + r'"\)\n  \(INSTANCE (\S+)\)',
                                        source)}

    # the SRAM macros are modules in the simulation, with bus pins like a head's
    macros = {unescape(name) for name in re.findall(r'\(CELLTYPE "RM_\w+"\)\n  \(INSTANCE (\S+)\)', source)}

    def instance(name):
        raw = unescape(name)
        if "/" in raw or "." in raw or "[" in raw:
            if raw not in names:
                missing.add(raw)
                return name
            return names[raw]
        return names.get(raw, raw)

    def split(path):
        match = re.match(r"^((?:\\.|[^/\\])+)/([^/]+)$", path)
        if not match:
            sys.exit(f"{options.source}: unparsed pin path {path}")
        return match.group(1), match.group(2)

    def port(path):
        if is_port(path):
            return path
        name, pin = split(path)
        return f"{instance(name)}/{pin}"

    counts = {name: 0 for name in ("cells", "dropped", "empty", "checks", "conditions", "buses", "small", "kept",
                                   "moved", "diodes", "head pins", "folded", "shared", "shared delay")}
    wires = {}
    head_pins = {}
    folded = {}
    if options.head_pins and options.copy:
        folded = json.loads(pathlib.Path(options.head_pins).read_text()).get(options.copy, {})
    diodes = set()
    if options.netlist:
        diodes = {name.lstrip("\\") for name in DIODE.findall(pathlib.Path(options.netlist).read_text())}

    def bus_bit(path):
        return re.search(r"\[\d+\]$", path) is not None

    def bus_name(path):
        return re.sub(r"\[\d+\]$", "", unescape(path))

    def unparsed(line):
        sys.exit(f"{options.source}: unparsed line in a CELL: {line.strip()}")

    def cell(block):
        counts["cells"] += 1
        celltype = re.match(r'^  \(CELLTYPE "([^"]+)"\)$', block[1])
        scope = re.match(r"^  \(INSTANCE ?(.*)\)$", block[2])
        if not celltype or not scope:
            unparsed(block[1] + " " + block[2])
        if options.drop_celltype and celltype.group(1) == options.drop_celltype:
            counts["dropped"] += 1
            return []
        header = [block[0], block[1], block[2]]
        if options.design and not scope.group(1):
            header[1] = f'  (CELLTYPE "{options.design}")'
        elif scope.group(1):
            header[2] = f"  (INSTANCE {instance(scope.group(1))})"

        paths = {}
        conditional = {}
        buses = set()
        interconnects = []
        depth = 0
        lines = iter(block[3:-1])
        for line in lines:
            if line.strip() == "(TIMINGCHECK":
                depth = 1
                counts["checks"] += 1
                continue
            if depth:
                depth += line.count("(") - line.count(")")
                continue
            if line.strip() in ("(DELAY", "(ABSOLUTE", ")"):
                continue

            # Icarus leaves a COND path unannotated, and OpenSTA writes every arc with a condition
            # also without one, so the conditions are merged only where that plain arc is missing
            found = re.match(r"^\s*\(COND .*$", line)
            if found:
                line = next(lines, "")
                found = re.match(r"^\s*\(IOPATH (\S+) (\S+) (.*)\)\)$", line)
                target = conditional
                counts["conditions"] += 1
            else:
                found = re.match(r"^\s*\(IOPATH (\S+) (\S+) (.*)\)$", line)
                target = paths
            if found:
                values = delay_list(found.group(3))
                if values is None:
                    unparsed(line)
                # nor does Icarus read a bit of a bus in an IOPATH, so a bus takes its slowest bit
                key = tuple(re.sub(r"\[\d+\]$", "", name) for name in found.group(1, 2))
                if key != found.group(1, 2):
                    buses.add(key)
                    counts["buses"] += target is paths
                target[key] = merge(target[key], values) if key in target else values
                continue

            found = re.match(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
            if found:
                values = delay_list(found.group(3))
                if values is None:
                    unparsed(line)
                interconnects.append((found.group(1), found.group(2), values))
                continue
            unparsed(line)
        for key, values in conditional.items():
            if key not in paths:
                paths[key] = values
        # and with different rise and fall delays it warns at every mixed change of such a bus, so
        # a bus path takes the slower transition for both
        for key in buses:
            values = [triple for triple in paths[key] if triple]
            paths[key] = [[min(triple[0] for triple in values), max(triple[1] for triple in values),
                           max(triple[2] for triple in values)]]

        # Icarus 13 takes one wire at a bit of a module's bus port, on that bit's last load, and the
        # wires from one driver to several bus pin bits of modules all land on the first bit,
        # without a message. So the wires into a head's bus pins go into each head copy's own SDF,
        # added to the head's wire from that port bit. The scope's own ports that still meet a head
        # or more than one wire a bit go to the wrapper, as one delay a port, the slowest bit.
        direct = []
        for source_pin, target_pin, values in interconnects:
            if any(not is_port(end) and unescape(split(end)[0]) in diodes for end in (source_pin, target_pin)):
                counts["diodes"] += 1
                continue
            if not is_port(source_pin) and not is_port(target_pin) and bus_bit(target_pin):
                name, pin = split(target_pin)
                if unescape(name) in dropped_instances:
                    head_pins.setdefault(instance(name), {})[unescape(pin)] = values
                    counts["head pins"] += 1
                    continue
            if is_port(source_pin) and unescape(source_pin) in folded:
                values = add(values, folded[unescape(source_pin)])
                counts["folded"] += 1
            direct.append((source_pin, target_pin, values))

        # wires from one driver to several bus pin bits of the macros would all land on the first
        # bit, so they are left out (byte enables, the banks that share their write data)
        to_macros = {}
        for source_pin, target_pin, values in direct:
            if not is_port(target_pin) and bus_bit(target_pin) and unescape(split(target_pin)[0]) in macros:
                to_macros[source_pin] = to_macros.get(source_pin, 0) + 1
        rest = []
        for source_pin, target_pin, values in direct:
            if to_macros.get(source_pin, 0) > 1 and not is_port(target_pin) and bus_bit(target_pin) \
                    and unescape(split(target_pin)[0]) in macros:
                counts["shared"] += 1
                counts["shared delay"] = max(counts["shared delay"],
                                             max(value for triple in values if triple for value in triple))
            else:
                rest.append((source_pin, target_pin, values))
        direct = rest

        moved = set()
        at_bit = {}
        for source_pin, target_pin, values in direct:
            for end, other in ((source_pin, target_pin), (target_pin, source_pin)):
                if is_port(end):
                    at_bit[unescape(end)] = at_bit.get(unescape(end), 0) + 1
                    if not is_port(other) and unescape(split(other)[0]) in dropped_instances:
                        moved.add(bus_name(end))
        for name, count in at_bit.items():
            if count > 1 and bus_bit(name):
                moved.add(bus_name(name))
        if moved and not options.port_wires:
            sys.exit(f"{options.source}: {len(moved)} ports need the wrapper's delay, for example {sorted(moved)[:3]}")

        kept = []
        for source_pin, target_pin, values in direct:
            ends = [bus_name(end) for end in (source_pin, target_pin) if is_port(end)]
            if ends and ends[0] in moved:
                name = unescape(source_pin if is_port(source_pin) else target_pin)
                delay = max(value for triple in values if triple for value in triple)
                wires[name] = max(wires.get(name, 0.0), delay)
                counts["moved"] += 1
            # a wire under half a picosecond rounds to nothing at the models' 1 ps resolution, and
            # each one adds a search of its scope to the annotation
            elif all(abs(value) < 0.0005 for triple in values if triple for value in triple):
                counts["small"] += 1
            else:
                kept.append(f"    (INTERCONNECT {port(source_pin)} {port(target_pin)} {delay_text(values)})")
                counts["kept"] += 1

        body = [f"    (IOPATH {start} {end} {delay_text(values)})" for (start, end), values in paths.items()] + kept
        if not body:
            counts["empty"] += 1
            return []
        return header + ["  (DELAY", "   (ABSOLUTE"] + body + ["   )", "  )", " )"]

    output = []
    block = []
    for line in source.splitlines():
        if line == " (CELL":
            block = [line]
            continue
        if block:
            block.append(line)
            if line == " )":
                output.extend(cell(block))
                block = []
            continue
        if options.design:
            line = re.sub(r'^ \(DESIGN "[^"]+"\)$', f' (DESIGN "{options.design}")', line)
        # a header value with no typical one
        line = re.sub(r"^( \((?:VOLTAGE|PROCESS|TEMPERATURE) \"?)([-\d.]+)::([-\d.]+)", r"\1\2:\2:\3", line)
        output.append(line)
    if block:
        sys.exit(f"{options.source}: the file ends inside a CELL")
    if missing:
        sys.exit(f"{options.source}: {len(missing)} instances are not in the netlist copy, for example "
                 f"{sorted(missing)[:3]}")
    pathlib.Path(options.target).write_text("\n".join(output) + "\n")
    if options.port_wires:
        pathlib.Path(options.port_wires).write_text(json.dumps(wires, indent=0, sort_keys=True))
    if options.head_pins and not options.copy:
        pathlib.Path(options.head_pins).write_text(json.dumps(head_pins, indent=0, sort_keys=True))
    ports = {re.sub(r"\[\d+\]$", "", name) for name in wires}
    print(f"{options.target}: {counts['cells']} cells, {counts['dropped']} of type {options.drop_celltype} and "
          f"{counts['empty']} without delays left out, {counts['checks']} timing check blocks and "
          f"{counts['conditions']} conditional paths left out, {counts['buses']} bus bits merged; wires: "
          f"{counts['kept']} kept, {counts['small']} under 0.5 ps, {counts['diodes']} to antenna diodes and "
          f"{counts['shared']} to macros sharing a driver (at most {counts['shared delay']:.4f} ns) left out, "
          f"{counts['head pins']} into head bus pins handed to the head copies, {counts['folded']} with the top's "
          f"wire added ({len(folded)} bits given), {counts['moved']} at "
          f"{len(ports)} ports moved to the wrapper "
          f"(at most {max(wires.values(), default=0.0):.4f} ns)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["netlist", "sdf"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("map")
    parser.add_argument("--module")
    parser.add_argument("--drop-celltype")
    parser.add_argument("--design", help="module name of the netlist copy")
    parser.add_argument("--port-wires", help="JSON file for the slowest wire at each port moved to the wrapper")
    parser.add_argument("--netlist", help="source netlist, for the antenna diodes")
    parser.add_argument("--head-pins", help="JSON file of the wires into the heads' bus pins, written at the top")
    parser.add_argument("--copy", help="head instance whose wires from --head-pins are added")
    options = parser.parse_args()
    if options.kind == "netlist":
        netlist(options)
    else:
        sdf(options)


if __name__ == "__main__":
    main()
