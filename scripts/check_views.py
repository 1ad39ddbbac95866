#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "fwt"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
GENERATOR = "make views (flow/views.tcl)"

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


# LIBERTY READER
def tokens(text):
    for found in TOKEN.finditer(text):
        string, mark, word = found.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def read_liberty(path):
    stream = list(tokens(path.read_text()))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        mark = stream[position + 1]
        if mark == ":":
            end = stream.index(";", position)
            stack[-1].attributes[word] = " ".join(stream[position + 2:end])
            position = end + 1
        elif mark == "(":
            end = stream.index(")", position)
            args = [item for item in stream[position + 2:end] if item != ","]
            position = end + 1
            following = stream[position] if position < len(stream) else ";"
            if following == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                if following == ";":
                    position += 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{word} {mark}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(items):
    return [[float(value) for value in item.split(",")] for item in items]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if point <= axis[index + 1]:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates, slew, load):
    template = templates.get(table.args[0] if table.args else "scalar", {})
    rows = numbers(table.complex["values"][0])
    names = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index, name in enumerate(names, start=1):
        if name is None:
            break
        own = table.complex.get(f"index_{index}")
        source = own[0] if own else template.get(f"index_{index}")
        axes.append((name, numbers(source)[0]))
    point = [load if "capacitance" in name else slew for name, _ in axes]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[0])
    line = [interpolate(axes[1][1], row, point[1]) for row in rows]
    return interpolate(axes[0][1], line, point[0])


def liberty_view(path, slew, load):
    root = read_liberty(path)
    libraries = root.find("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        entry = dict(template.attributes)
        for key, value in template.complex.items():
            entry[key] = value[0]
        templates[template.args[0]] = entry
    types = {group.args[0]: group.attributes for group in library.find("type")}
    cells = library.find("cell", DESIGN)
    if not cells:
        raise ValueError(f"{path}: no cell {DESIGN}")
    cell = cells[0]
    for group in cell.find("type"):
        types[group.args[0]] = group.attributes

    # ports, bit by bit
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    ports = {name: pin.attributes.get("direction") for name, pin in pins.items()}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
            ports[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
        kind = types.get(bus.attributes.get("bus_type"))
        if kind:
            low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            for bit in range(low, high + 1):
                ports.setdefault(f"{bus.args[0]}[{bit}]", bus.attributes.get("direction"))

    # clock-to-output, earliest and latest over the arcs of each edge
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in CLOCK_TO_OUTPUT:
                continue
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                key = (name, timing.attributes.get("related_pin"), kind, table.kind)
                value = table_value(table, templates, slew, load)
                early, late = arcs.get(key, (value, value))
                arcs[key] = (min(early, value), max(late, value))
    return ports, arcs


# OTHER VIEWS
def netlist_ports(path):
    ports = {}
    with path.open() as netlist:
        for line in netlist:
            if line.lstrip().startswith(("wire", "sg13g2_", "RM_IHPSG13_")):
                break
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "layers": set()}
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] in ("RECT", "POLYGON"):
            pins[name]["layers"].add(layer)
    return pins


def tail(path, size=4096):
    with path.open("rb") as stream:
        stream.seek(max(0, path.stat().st_size - size))
        return stream.read()


def check_files(views, corners, modes):
    failures = []
    expected = ["fwt.gds", "fwt.lef", "fwt.v", "fwt_pg.v"]
    expected += [f"fwt_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    expected += [f"fwt_{mode}.sdc" for mode in modes]
    for name in expected:
        path = views / name
        if not path.is_file():
            failures.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
    if failures:
        return failures

    # GDS: HEADER record first, ENDLIB last
    with (views / "fwt.gds").open("rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            failures.append("fwt.gds: no GDSII header")
    if not tail(views / "fwt.gds").rstrip(b"\x00").endswith(b"\x00\x04\x04"):
        failures.append("fwt.gds: no end of library")

    # FIRST LINES
    # The committed LEF and Liberty name the flow that made them, never the
    # writer's own line.
    heads = {"fwt.lef": f"# {GENERATOR}"}
    heads.update({f"fwt_{corner}.lib": f"/* {GENERATOR} */" for corner in corners})
    for name, head in heads.items():
        text = (views / name).read_text()
        if text.split("\n", 1)[0] != head:
            failures.append(f"{name}: first line is not '{head}'")
        if "generated-by" in text:
            failures.append(f"{name}: still holds a 'generated-by' line")

    lef = (views / "fwt.lef").read_text()
    for text in (f"MACRO {DESIGN}", "CLASS BLOCK", "OBS", f"END {DESIGN}", "END LIBRARY"):
        if text not in lef:
            failures.append(f"fwt.lef: no '{text}'")
    for name in ("fwt.v", "fwt_pg.v"):
        text = tail(views / name).decode(errors="replace")
        with (views / name).open() as netlist:
            if not netlist.readline().startswith(f"module {DESIGN} ("):
                failures.append(f"{name}: no module {DESIGN}")
        if not text.rstrip().endswith("endmodule"):
            failures.append(f"{name}: cut short")
    for corner in corners:
        name = f"fwt_{corner}.spef"
        with (views / name).open() as spef:
            head = spef.read(4096)
            nets = sum(1 for line in spef if line.startswith("*D_NET"))
        if not head.startswith("*SPEF") or f'*DESIGN "{DESIGN}"' not in head:
            failures.append(f"{name}: no SPEF header for {DESIGN}")
        if nets == 0:
            failures.append(f"{name}: no nets")
        print(f"{name}: {nets} nets")
    for mode in modes:
        name = f"fwt_{mode}.sdc"
        text = (views / name).read_text()
        clocks = re.findall(r"create_clock -name (\S+)", text)
        if not clocks:
            failures.append(f"{name}: no clocks")
        for clock in clocks:
            if f"set_propagated_clock [get_clocks {{{clock}}}]" not in text:
                failures.append(f"{name}: clock {clock} is not propagated")
        print(f"{name}: clocks {' '.join(clocks)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"],
                        help="slowest first and fastest last")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--slew", type=float, default=0.1, help="ns, clock transition of the sample")
    parser.add_argument("--load", type=float, default=0.02, help="pF, output load of the sample")
    parser.add_argument("--sample", default="win_valid", help="output whose arc is printed")
    args = parser.parse_args()

    views = Path(args.views)
    failures = check_files(views, args.corners, args.modes)
    if failures:
        sys.exit("views: " + "\n       ".join(failures))

    # PORTS
    ports = netlist_ports(views / "fwt.v")
    if not ports:
        sys.exit("views: no ports in fwt.v")
    pins = lef_pins(views / "fwt.lef")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        failures.append(f"fwt.lef: no pin {name}")
    for name in sorted(signals - set(ports)):
        failures.append(f"fwt.lef: pin {name} is no port of the netlist")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            failures.append(f"fwt.lef: no {use.lower()} pin {name}")
        elif pin["layers"] != {SUPPLY_LAYER}:
            failures.append(f"fwt.lef: {name} on {', '.join(sorted(pin['layers'])) or 'no layer'}, "
                            f"not {SUPPLY_LAYER} alone")
    print(f"fwt.lef: {len(signals)} signal pins, {len(ports)} ports in fwt.v")

    # TIMING MODELS
    models = {}
    for corner in args.corners:
        name = f"fwt_{corner}.lib"
        try:
            lib_ports, arcs = liberty_view(views / name, args.slew, args.load)
        except (ValueError, IndexError, KeyError) as error:
            failures.append(f"{name}: {error}")
            continue
        missing = sorted(set(ports) - set(lib_ports))
        for port in missing[:10]:
            failures.append(f"{name}: no pin {port}")
        if len(missing) > 10:
            failures.append(f"{name}: {len(missing) - 10} more ports missing")
        for port in sorted(set(ports) & set(lib_ports)):
            if lib_ports[port] != ports[port]:
                failures.append(f"{name}: {port} is {lib_ports[port]}, {ports[port]} in fwt.v")
        if not arcs:
            failures.append(f"{name}: no clock-to-output arcs")
        models[corner] = arcs
        print(f"{name}: {len(lib_ports)} pins, {len(arcs)} clock-to-output tables")

    # CORNER ORDER
    # Every clock-to-output must shorten from each corner to the next faster
    # one, early and late alike.
    for slow, fast in zip(args.corners, args.corners[1:]):
        if slow not in models or fast not in models:
            continue
        for key, (slow_early, slow_late) in sorted(models[slow].items()):
            if key not in models[fast]:
                failures.append(f"fwt_{fast}.lib: no {key[3]} from {key[1]} to {key[0]}")
                continue
            fast_early, fast_late = models[fast][key]
            if fast_early >= slow_early or fast_late >= slow_late:
                failures.append(f"fwt_{fast}.lib: {key[3]} from {key[1]} to {key[0]} is "
                                f"{fast_early:.3f}/{fast_late:.3f} ns, "
                                f"not under {slow_early:.3f}/{slow_late:.3f} at {slow}")

    # SAMPLE ARC
    print(f"clock-to-output of {args.sample} at {args.slew} ns clock transition and "
          f"{args.load * 1000:.0f} fF, early/late in ns")
    for corner, arcs in models.items():
        cells = [f"{key[3]} {early:.3f}/{late:.3f}" for key, (early, late) in sorted(arcs.items())
                 if key[0] == args.sample]
        print(f"  {corner:<5} {', '.join(cells) or 'none'}")

    if failures:
        shown = failures[:40]
        if len(failures) > 40:
            shown.append(f"{len(failures) - 40} more")
        sys.exit("views: " + "\n       ".join(shown))
    print("views: all present, ports and corner order as expected")


if __name__ == "__main__":
    main()
