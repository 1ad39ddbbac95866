import json
import os
import re
import sys

FLOP = "u_window.ring_accept"
IDLE = "u_window.idle"
BEGUN = "u_window.window_begun"
PREFIX = "eco13_"
TOP_LAYER = 3


def register_flops(block, name):
    pattern = re.compile(re.escape(name) + r"(_dup\w*|_clone\w*)?\$")
    flops = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
    if not flops:
        sys.exit(f"metal fix: no register {name} in the layout")
    return flops


def stored_inverted(flop):
    # The register's name keeps its RTL reset value, and the cell's reset
    # pin gives the value that the flop holds after it.
    match = re.search(r"\$_DFFE?_P[NP]([01])", flop.getName())
    if not match:
        sys.exit(f"metal fix: no reset value in the name of {flop.getName()}")
    pins = {mterm.getName() for mterm in flop.getMaster().getMTerms()}
    cell_value = "1" if "SET_B" in pins and "RESET_B" not in pins else "0"
    return match.group(1) != cell_value


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        sys.exit(f"metal fix: {inst.getName()} has no pin {name}")
    return iterm


def centre(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# SPARES
# A spare is free while every input sits on its cluster's tie net and its
# output is open.
def spare_cells(block):
    spares = []
    pattern = re.compile(r"spare_(\w+?)_([a-z0-9]+_\d)_(\d+)$")
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if match:
            spares.append((match.group(1), inst))
    return spares


def is_free(cluster, inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal():
            if net is None or not net.getName().startswith(f"spare_{cluster}_low_"):
                return False
        elif iterm.isOutputSignal() and net is not None:
            return False
    return True


def take_spare(spares, used, master, near):
    free = [(distance(centre(inst), near), cluster, inst)
            for cluster, inst in spares
            if inst.getMaster().getName() == master and inst.getName() not in used and is_free(cluster, inst)]
    if not free:
        sys.exit(f"metal fix: no free {master} left")
    free.sort(key=lambda entry: (entry[0], entry[2].getName()))
    reach, cluster, inst = free[0]
    used[inst.getName()] = {"cluster": cluster, "cell": master, "reach_um": None}
    return inst, reach


def free_inputs(inst):
    ties = set()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            ties.add(iterm.getNet().getName())
            iterm.disconnect()
    return ties


# EDIT
def edit(out, lefs, base_def):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(base_def)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # REGISTERS AND NETS
    accept_flops = register_flops(block, FLOP)
    idle_flops = register_flops(block, IDLE)
    begun_flops = register_flops(block, BEGUN)
    if len(idle_flops) != 1 or len(begun_flops) != 1:
        sys.exit("metal fix: idle and window_begun must each be one flop")
    idle_flop, begun_flop = idle_flops[0], begun_flops[0]
    if not stored_inverted(idle_flop):
        sys.exit("metal fix: idle is stored true; the gates below expect its complement")
    if stored_inverted(begun_flop):
        sys.exit("metal fix: window_begun is stored inverted; the gates below expect it true")
    busy = pin(idle_flop, "Q").getNet()
    begun = pin(begun_flop, "Q").getNet()

    # SPARES
    # ring_accept loads accept & (idle | window_begun). idle is held as its
    # complement, so idle | window_begun = nand(~idle, ~window_begun): an
    # inverter beside window_begun, the nand beside idle, and an and gate
    # beside each copy of ring_accept.
    spares = spare_cells(block)
    used = {}
    touched = set()
    changed = {}

    inverter, reach_inverter = take_spare(spares, used, "sg13g2_inv_1", centre(pin(begun_flop, "Q")))
    nand, reach_nand = take_spare(spares, used, "sg13g2_nand2_1", centre(pin(idle_flop, "Q")))
    for inst in (inverter, nand):
        touched |= free_inputs(inst)

    begun_low = odb.dbNet_create(block, PREFIX + "window_begun_n")
    write_enable = odb.dbNet_create(block, PREFIX + "ring_write_enable")
    pin(inverter, "A").connect(begun)
    pin(inverter, "Y").connect(begun_low)
    pin(nand, "A").connect(busy)
    pin(nand, "B").connect(begun_low)
    pin(nand, "Y").connect(write_enable)
    changed[begun.getName()] = ("branch", pin(inverter, "A"))
    changed[busy.getName()] = ("branch", pin(nand, "A"))
    changed[begun_low.getName()] = ("new", None)
    changed[write_enable.getName()] = ("new", None)

    for index, flop in enumerate(accept_flops):
        gate, reach_gate = take_spare(spares, used, "sg13g2_and2_1", centre(pin(flop, "D")))
        touched |= free_inputs(gate)
        accept = pin(flop, "D").getNet()
        loaded = odb.dbNet_create(block, PREFIX + "ring_accept_d" + (f"_{index}" if index else ""))
        pin(flop, "D").disconnect()
        pin(gate, "A").connect(accept)
        pin(gate, "B").connect(write_enable)
        pin(gate, "X").connect(loaded)
        pin(flop, "D").connect(loaded)
        changed[accept.getName()] = ("reroute", None)
        changed[loaded.getName()] = ("new", None)
        used[gate.getName()]["reach_um"] = round(reach_gate / dbu, 1)
    used[inverter.getName()]["reach_um"] = round(reach_inverter / dbu, 1)
    used[nand.getName()]["reach_um"] = round(reach_nand / dbu, 1)
    for name in touched:
        changed[name] = ("reroute", None)

    # Rerouted nets keep to Metal1 to Metal3, so their old wiring must too.
    for name, (kind, _) in changed.items():
        if kind != "reroute":
            continue
        wire = block.findNet(name).getWire()
        if wire is not None:
            layers = wire_layers(odb, wire)
            if max(layers) > TOP_LAYER:
                sys.exit(f"metal fix: {name} has wiring above Metal{TOP_LAYER}")
            odb.dbWire_destroy(wire)

    # PATCHED NETLIST
    for name, (kind, _) in changed.items():
        net = block.findNet(name)
        print(f"metal fix: {kind:8} {name}: " + " ".join(
            f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()))
    for name, entry in sorted(used.items()):
        print(f"metal fix: spare {name} ({entry['cell']}, cluster {entry['cluster']}, {entry['reach_um']} um from its pin)")
    odb.write_def(block, os.path.join(out, "patched_unrouted.def"))
    with open(os.path.join(out, "spares_used.json"), "w") as handle:
        json.dump(used, handle, indent=1, sort_keys=True)
    with open(os.path.join(out, "changed_nets.json"), "w") as handle:
        json.dump({name: kind for name, (kind, _) in changed.items()}, handle, indent=1, sort_keys=True)

    # SCRATCH LAYOUT
    # A branch of a kept net is routed as a net of its own, from the kept
    # net's pin nearest to the new load. Its wiring joins the kept net's
    # on that pin.
    branches = {}
    for name, (kind, load) in changed.items():
        if kind != "branch":
            continue
        net = block.findNet(name)
        anchors = [iterm for iterm in net.getITerms() if iterm != load]
        anchor = min(anchors, key=lambda iterm: (distance(centre(iterm), centre(load)),
                                                 iterm.getInst().getName()))
        branch = odb.dbNet_create(block, PREFIX + "branch_" + str(len(branches)))
        anchor.disconnect()
        load.disconnect()
        anchor.connect(branch)
        load.connect(branch)
        branches[branch.getName()] = name
        print(f"metal fix: branch of {name} from {anchor.getInst().getName()}/{anchor.getMTerm().getName()}")
    with open(os.path.join(out, "branches.json"), "w") as handle:
        json.dump(branches, handle, indent=1, sort_keys=True)

    routed = {name for name, (kind, _) in changed.items() if kind != "branch"} | set(branches)
    held = 0
    for net in block.getNets():
        if net.getName() in routed or net.isSpecial():
            continue
        hold_as_special(odb, net)
        held += 1
    print(f"metal fix: {held} nets held as special wiring, {len(routed)} left to the router")
    odb.write_def(block, os.path.join(out, "scratch.def"))


def wire_layers(odb, wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH or opcode == odb.dbWireDecoder.JUNCTION \
                or opcode == odb.dbWireDecoder.SHORT or opcode == odb.dbWireDecoder.VWIRE:
            layers.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.add(via.getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getRoutingLevel())
    return layers


def hold_as_special(odb, net):
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    origin = via.getBBox()
                    odb.dbSBox_create(swire, via, item.xMin() - origin.xMin(), item.yMin() - origin.yMin(), "NONE")
                else:
                    odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                      item.xMax(), item.yMax(), "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()


# SPLICE
NET_START = re.compile(r"^\s*- (\S+)")


def net_blocks(lines):
    # name -> (first line, last line) of each block in the NETS section
    blocks = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return blocks
        if not inside:
            continue
        match = NET_START.match(line)
        if match and current is None:
            current = (match.group(1), number)
        if current is not None and line.rstrip().endswith(";"):
            blocks[unescape(current[0])] = (current[1], number)
            current = None
    sys.exit("metal fix: no end of the NETS section")


def unescape(name):
    return name.replace("\\", "")


def split_block(text):
    # the connections, and the wiring from its first '+ ROUTED' on
    index = text.find("+ ROUTED")
    if index < 0:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:index].rstrip(), text[index:].rstrip().rstrip(";").rstrip()


def splice(out, base_def, final_def):
    with open(os.path.join(out, "changed_nets.json")) as handle:
        changed = json.load(handle)
    with open(os.path.join(out, "branches.json")) as handle:
        branches = json.load(handle)
    with open(base_def) as handle:
        base = handle.read().split("\n")
    with open(os.path.join(out, "patched_unrouted.def")) as handle:
        patched = handle.read().split("\n")
    with open(os.path.join(out, "scratch_routed.def")) as handle:
        routed = handle.read().split("\n")
    base_blocks = net_blocks(base)
    patched_blocks = net_blocks(patched)
    routed_blocks = net_blocks(routed)

    def block_text(lines, blocks, name):
        if name not in blocks:
            sys.exit(f"metal fix: no net {name}")
        first, last = blocks[name]
        return "\n".join(lines[first:last + 1])

    def wiring(name):
        _, wires = split_block(block_text(routed, routed_blocks, name))
        if not wires:
            sys.exit(f"metal fix: the router left {name} without wiring")
        return wires

    extra = {}
    for branch, net in branches.items():
        extra.setdefault(net, []).append(wiring(branch).replace("+ ROUTED", "NEW", 1))

    replaced = {}
    added = []
    for name, kind in sorted(changed.items()):
        connections, _ = split_block(block_text(patched, patched_blocks, name))
        if kind == "branch":
            _, old = split_block(block_text(base, base_blocks, name))
            text = connections + "\n      " + old + "\n      " + "\n      ".join(extra[name]) + " ;"
        else:
            text = connections + "\n      " + wiring(name) + " ;"
        if kind == "new":
            added.append(text)
        else:
            replaced[name] = text

    result = []
    skip_until = -1
    starts = {first: (name, last) for name, (first, last) in base_blocks.items()}
    for number, line in enumerate(base):
        if number <= skip_until:
            continue
        if number in starts and starts[number][0] in replaced:
            name, last = starts[number]
            result.append(replaced.pop(name))
            skip_until = last
            continue
        if line.startswith("NETS "):
            count = int(line.split()[1])
            line = f"NETS {count + len(added)} ;"
        if line.startswith("END NETS"):
            result.extend(added)
        result.append(line)
    if replaced:
        sys.exit("metal fix: nets not found in the base DEF: " + " ".join(replaced))
    with open(final_def, "w") as handle:
        handle.write("\n".join(result))
    print(f"metal fix: {len(changed)} nets written, {len(added)} of them new")


# STEPS
# The edit runs in OpenROAD's Python; the splice needs plain Python only.
if __name__ == "__main__":
    step = os.environ["METAL_FIX_STEP"]
    out = os.environ["STAGE_DIR"]
    os.makedirs(out, exist_ok=True)
    if step == "edit":
        edit(out, os.environ["LEFS"].split(), os.environ["BASE_DEF"])
    elif step == "splice":
        splice(out, os.environ["BASE_DEF"], os.environ["FINAL_DEF"])
    else:
        sys.exit(f"metal fix: unknown step {step}")
