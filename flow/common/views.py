"""Timing and abstract views of a routed level, one corner a session.

Runs flow/LEVEL/views.tcl (VIEW_LEVEL), which writes the corner's timing
view and, at the slow corner, the abstract. In the slow corner's session it
then adds the antenna figures of the abstract's pins, in Python, since
odb's Tcl commands give no antenna areas: for each pin, the gate area of
the loads on its net inside the level and the diffusion area of the driver
and of any diode, as the cells' LEF gives them.
"""
import os

import odb

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
level = os.environ["VIEW_LEVEL"]

# A Tcl error reaches Python only through catch.
if design.evalTclString(f"catch {{source flow/{level}/views.tcl}} message") != "0":
    raise SystemExit("views.tcl: " + design.evalTclString("set message"))


def inner_share(net):
    """The largest share of its side-area limit that the net's own wire
    takes at any gate on it, on any layer, from check_antennas on the net
    alone; a line of the report that this does not read stops the view."""
    report = os.path.join(os.environ["VIEW_DIR"], "inner_antenna.rpt")
    name = net.getName()
    if design.evalTclString(f"catch {{check_antennas -net {{{name}}} -verbose -report_file {report}}} message") != "0":
        raise SystemExit(f"views.py: check_antennas on {net.getName()}: " + design.evalTclString("set message"))
    share = 0.0
    partial = None
    with open(report) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["Partial", "area", "ratio:"]:
                partial = float(words[3])
            elif words[:2] == ["Required", "ratio:"] and "(Side area)" in line:
                required = float(words[2])
                if partial is None or required <= 0:
                    raise SystemExit(f"views.py: unread side-area line for {net.getName()}: {line.strip()}")
                share = max(share, partial / required)
                partial = None
    return share


def pin_shapes(iterm):
    """The cell pin's box in the block's coordinates on each of its layers."""
    box = iterm.getBBox()
    levels = set()
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                levels.add(layer.getRoutingLevel())
    return [(level, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for level in levels]


def joined_iterms(bterm, net):
    """The cells' pins that the net's own wire joins to the block pin on the
    pin's layer or below, as they stand when that layer is etched; None for
    a net with no wire."""
    wire = net.getWire()
    if wire is None:
        return None
    pin_boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_boxes.append((box.getTechLayer().getRoutingLevel(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    top = max(box[0] for box in pin_boxes)

    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        if max(first[2], second[2]) <= top:
            parent[find(first)] = find(second)
        else:
            find(first)
            find(second)

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    by_id = {}
    segments = []
    current = None
    level = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.VWIRE):
            level = decoder.getLayer().getRoutingLevel()
            current = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            level = decoder.getLayer().getRoutingLevel()
            nodes = by_id[decoder.getJunctionValue()]
            current = next((node for node in nodes if node[2] == level), None)
            if current is None:
                current = (nodes[0][0], nodes[0][1], level)
                join(current, nodes[0])
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            node = (point[0], point[1], level)
            find(node)
            if current is not None and current[2] == level:
                join(current, node)
                segments.append((current, node))
            current = node
            by_id[decoder.getJunctionId()] = [node]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            level = decoder.getLayer().getRoutingLevel()
            node = (current[0], current[1], level)
            join(current, node)
            by_id[decoder.getJunctionId()] = [node, current]
            current = node

    # The router writes each segment as a path of its own, and a segment's
    # end can meet another segment away from its ends.
    for first, second in segments:
        x0, x1 = sorted((first[0], second[0]))
        y0, y1 = sorted((first[1], second[1]))
        for node in list(parent):
            if node[2] == first[2] and x0 <= node[0] <= x1 and y0 <= node[1] <= y1:
                join(node, first)

    roots = set()
    for node in parent:
        x, y, node_level = node
        for box_level, x0, y0, x1, y1 in pin_boxes:
            if node_level == box_level and x0 <= x <= x1 and y0 <= y <= y1:
                roots.add(find(node))
    joined = []
    for iterm in net.getITerms():
        shapes = pin_shapes(iterm)
        for node in parent:
            x, y, node_level = node
            if node_level <= top and find(node) in roots and any(
                    node_level == box_level and x0 <= x <= x1 and y0 <= y <= y1
                    for box_level, x0, y0, x1, y1 in shapes):
                joined.append(iterm)
                break
    return joined


# Pins with no gate or diffusion of their own that joins them on their
# layer get this stand-in gate area, as the queue macros' inputs do.
STAND_IN_GATE = 0.06

if os.environ["VIEW_CORNER"] == "slow":
    figures = {}
    inner = []
    unjoined = []
    for bterm in design.getBlock().getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diffusion = 0.0
        net = bterm.getNet()
        # A cell's gate or diffusion counts at the pin only where the
        # level's own wire joins it to the pin on the pin's layer or below:
        # a driver reached over a higher metal protects none of the top's
        # wire on the pin's layer, and a gate reached so takes no share of
        # its charge there.
        iterms = list(net.getITerms()) if net else []
        joined = joined_iterms(bterm, net) if iterms else []
        if joined is None:
            joined = iterms
        if len(joined) < len(iterms):
            unjoined.append(bterm.getName())
        for iterm in joined:
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel():
                gate += max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
            diffusion += max([area for area, layer in mterm.getDiffArea()], default=0.0)
        figures[bterm.getName()] = (bterm.getIoType(), gate, diffusion)
        # The level's own wire behind an input adds to the top's wire on
        # the same layer at the same gate, and OpenROAD's antenna check
        # reads no partial metal area of a block's pin. The gate area is
        # therefore declared less the share of the side-area limit that the
        # inner wire already takes on its worst layer, as the antenna check
        # of the level alone reports it for the pin's net: the top's wire
        # on any layer may then reach what remains.
        if bterm.getIoType() == "INPUT" and gate > 0 and net:
            share = inner_share(net)
            declared = max(gate * (1 - share), 0.001)
            inner.append((share, gate, declared, bterm.getName()))
            figures[bterm.getName()] = (bterm.getIoType(), declared, diffusion)
        elif bterm.getIoType() == "INPUT":
            figures[bterm.getName()] = (bterm.getIoType(), STAND_IN_GATE, diffusion)

    if inner:
        os.remove(os.path.join(os.environ["VIEW_DIR"], "inner_antenna.rpt"))

    lef = os.path.join(os.environ["VIEW_DIR"], f"{level}.lef")
    lines = []
    pin = None
    with open(lef) as file:
        for line in file:
            lines.append(line)
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["USE"] and pin in figures:
                direction, gate, diffusion = figures[pin]
                if gate > 0:
                    lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
                if diffusion > 0:
                    lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
                pin = None
    with open(lef, "w") as file:
        file.writelines(lines)

    inputs = [name for name, (direction, gate, diffusion) in figures.items() if direction == "INPUT"]
    outputs = [name for name, (direction, gate, diffusion) in figures.items() if direction == "OUTPUT"]
    stand_in = sorted(name for name in inputs if not any(entry[3] == name for entry in inner))
    no_diffusion = sorted(name for name in outputs if figures[name][2] == 0)
    print(f"antenna figures: {len(inputs) - len(stand_in)} of {len(inputs)} inputs with the gate area of their cells, "
          f"{len(outputs) - len(no_diffusion)} of {len(outputs)} outputs with a diffusion area; "
          f"{len(unjoined)} pins with cells that the level's wire joins only above the pin's layer")
    if stand_in:
        print(f"inputs with the stand-in gate area: {' '.join(stand_in[:10])}" + (" ..." if len(stand_in) > 10 else ""))
    if no_diffusion:
        print(f"outputs with no diffusion area: {' '.join(no_diffusion[:10])}" + (" ..." if len(no_diffusion) > 10 else ""))
    if inner:
        share, gate, declared, name = max(inner)
        half = sum(1 for entry in inner if entry[0] > 0.5)
        print(f"inner wire: {len(inner)} inputs declared less their own wire's share of the side-area limit; "
              f"largest share {share:.2f} at {name} ({declared:.4f} of {gate:.4f} um2), {half} over half")
