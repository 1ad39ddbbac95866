import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

# GDS layers that the fix may change: Metal1, Via1, Metal2, Via2, Metal3.
CHANGED_LAYERS = {8, 19, 10, 29, 30}
CHANGED_DEF_LAYERS = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
VIA_LAYERS = {"Via1_": "Via1", "Via2_": "Via2", "Via3_": "Via3", "Via4_": "Via4", "TopVia1": "TopVia1",
              "TopVia2": "TopVia2"}
NET_START = re.compile(r"^\s*- (\S+)")


def fail(message):
    print(f"metal fix check: FAIL: {message}")
    sys.exit(1)


# DEF
def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "DIEAREA", "ROW") \
                    and current is None and words[0] not in ("DIEAREA", "ROW"):
                current = words[0]
                lines = []
                continue
            if current and line.startswith("END " + current):
                found[current] = lines
                current = None
                continue
            if current:
                lines.append(line.rstrip("\n"))
            elif words and words[0] in ("DIEAREA", "ROW"):
                found.setdefault("FLOORPLAN", []).append(line.rstrip("\n"))
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "FLOORPLAN"):
        if name not in found:
            fail(f"no {name} in {path}")
    return found


def net_blocks(lines):
    blocks = {}
    current = None
    for line in lines:
        match = NET_START.match(line)
        if match and current is None:
            current = [match.group(1).replace("\\", ""), []]
        if current is not None:
            current[1].append(line)
            if line.rstrip().endswith(";"):
                blocks[current[0]] = current[1]
                current = None
    return blocks


def wiring(block):
    # one entry per routing statement: '+ ROUTED' or 'NEW' and what follows
    text = " ".join(line.strip() for line in block)
    index = text.find("+ ROUTED")
    if index < 0:
        return Counter()
    parts = re.split(r"\s(?=NEW\s)|^\+ ROUTED\s", text[index:].rstrip(" ;"))
    return Counter(part.replace("NEW ", "", 1).replace("+ ROUTED ", "", 1).strip() for part in parts if part.strip())


def statement_layers(statement):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        for prefix, layer in VIA_LAYERS.items():
            if word.startswith(prefix):
                layers.add(layer)
                layers.add(f"Metal{int(layer[3]) + 1}" if layer.startswith("Via") else "TopMetal1")
    return layers


def check_def(base_def, fix_def, changed):
    failures = []
    base = sections(base_def)
    fix = sections(fix_def)
    for name in ("COMPONENTS", "SPECIALNETS", "PINS", "FLOORPLAN"):
        if base[name] != fix[name]:
            failures.append(f"{name} differs from the 1.2 layout")
        else:
            print(f"metal fix check: {name.lower()} as in 1.2 ({len(base[name])} lines)")
    base_nets = net_blocks(base["NETS"])
    fix_nets = net_blocks(fix["NETS"])
    differing = {name for name in set(base_nets) | set(fix_nets) if base_nets.get(name) != fix_nets.get(name)}
    if differing != set(changed):
        failures.append("nets changed outside the fix: " + " ".join(sorted(differing - set(changed))[:10])
                        + (" / listed but unchanged: " + " ".join(sorted(set(changed) - differing))
                           if set(changed) - differing else ""))
    for name in sorted(changed):
        old = wiring(base_nets.get(name, []))
        new = wiring(fix_nets.get(name, []))
        removed = old - new
        added = new - old
        held = [statement for statement in list(removed) + list(added)
                if statement_layers(statement) - CHANGED_DEF_LAYERS]
        if held:
            failures.append(f"{name}: wiring on a held layer changed ({held[0]})")
        if not new and changed[name] != "reroute":
            failures.append(f"{name}: no wiring")
        print(f"metal fix check: {changed[name]:8} {name}: {sum(removed.values())} statements removed, "
              f"{sum(added.values())} added")
    print(f"metal fix check: {len(differing)} nets differ from the 1.2 layout, {len(changed)} listed")
    return failures


# ROUTER REPORT
# In the scratch layout the kept nets are special wiring, on which the
# router reports its own rules (minimum area of split shapes and the like).
# Only items on a net that the router drew count, save the join of a
# branch with its kept net on the anchor pin, which is one net in the
# final layout.
def check_router(edit, changed):
    failures = []
    branches = json.loads((edit / "branches.json").read_text())
    report = (edit / "reports" / "drc.rpt").read_text()
    routed = {name for name, kind in changed.items() if kind != "branch"} | set(branches)
    counted = 0
    for item in report.split("violation type: ")[1:]:
        nets = set(re.findall(r"net:(\S+)", item))
        if not nets & routed:
            continue
        joined = {branches.get(net, net) for net in nets}
        if len(joined) == 1 and nets & set(branches):
            continue
        counted += 1
        if counted <= 5:
            failures.append("router: " + " ".join(item.split()))
    print(f"metal fix check: {counted} router items on the changed nets")
    if counted:
        failures.append(f"router: {counted} items on the changed nets")
    return failures


# MASKS
def layer_digests(path):
    import pya

    layout = pya.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sha = hashlib.sha256()
        for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                sha.update(cell.name.encode())
                sha.update("\n".join(shapes).encode())
        digests[(info.layer, info.datatype)] = sha.hexdigest()
    # Placements, fill arrays included, belong to the layers of the cell
    # they place.
    cell_layers = {}
    for cell in layout.each_cell():
        cell_layers[cell.cell_index()] = [
            (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    placements = {}
    for instance in top.each_inst():
        key = f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.cplx_trans}"
        if instance.is_regular_array():
            key += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        for layer in cell_layers[instance.cell_index]:
            placements.setdefault(layer, []).append(key)
    for layer, keys in placements.items():
        sha = hashlib.sha256(digests.get(layer, "").encode())
        sha.update("\n".join(sorted(keys)).encode())
        digests[layer] = sha.hexdigest()
    return digests


def check_masks(base_gds, fix_gds):
    failures = []
    base = layer_digests(base_gds)
    fix = layer_digests(fix_gds)
    changed = sorted(layer for layer in set(base) | set(fix) if base.get(layer) != fix.get(layer))
    held = [layer for layer in changed if layer[0] not in CHANGED_LAYERS]
    kept = len(set(base) | set(fix)) - len(changed)
    print(f"metal fix check: GDS layers changed: {' '.join(f'{a}/{b}' for a, b in changed) or 'none'}; "
          f"{kept} layers as in 1.2")
    if held:
        failures.append("GDS layers outside Metal1 to Metal3 changed: " + " ".join(f"{a}/{b}" for a, b in held))
    if not changed:
        failures.append("the GDS equals the 1.2 GDS")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--edit", required=True, help="the fix's edit folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    edit = Path(args.edit)
    changed = json.loads((edit / "changed_nets.json").read_text())
    if not changed:
        fail("no changed nets listed")
    failures = check_def(args.base_def, args.def_file, changed)
    failures += check_router(edit, changed)
    failures += check_masks(args.base_gds, args.gds)
    for line in failures:
        print(f"metal fix check: {line}")
    if failures:
        fail(f"{len(failures)} problems")
    print("metal fix check: PASS")


if __name__ == "__main__":
    main()
