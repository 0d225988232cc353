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


class PinWire:
    """The level's own wiring on a pin's net, as nodes (x, y, routing level),
    segments and vias, read back layer by layer as it stands when each
    layer is etched."""

    def __init__(self, bterm, net):
        self.net = net
        self.pin_boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                self.pin_boxes.append((box.getTechLayer().getRoutingLevel(),
                                       box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        self.pin_level = max(box[0] for box in self.pin_boxes)
        self.segments = []
        self.vias = []
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        by_id = {}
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
                    self.vias.append((current, nodes[0]))
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                node = (point[0], point[1], level)
                if current is not None and current[2] == level:
                    self.segments.append((current, node))
                elif current is None:
                    self.segments.append((node, node))
                current = node
                by_id[decoder.getJunctionId()] = [node]
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                level = decoder.getLayer().getRoutingLevel()
                node = (current[0], current[1], level)
                self.vias.append((current, node))
                by_id[decoder.getJunctionId()] = [node, current]
                current = node
        self.nodes = {node for pair in self.segments + self.vias for node in pair}
        self.shapes = {iterm: pin_shapes(iterm) for iterm in net.getITerms()}

    def components(self, top):
        """find() over the wiring on layers up to routing level top."""
        parent = {node: node for node in self.nodes}

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in self.vias + self.segments:
            if max(first[2], second[2]) <= top:
                parent[find(first)] = find(second)
        # The router writes each segment as a path of its own, and a
        # segment's end can meet another segment away from its ends.
        for first, second in self.segments:
            if first[2] > top or first == second:
                continue
            x0, x1 = sorted((first[0], second[0]))
            y0, y1 = sorted((first[1], second[1]))
            for node in self.nodes:
                if node[2] == first[2] and x0 <= node[0] <= x1 and y0 <= node[1] <= y1:
                    parent[find(node)] = find(first)
        return find

    def joined(self, top):
        """The pin's own components on layers up to top, and the cells' pins
        that they reach."""
        find = self.components(top)
        roots = {find(node) for node in self.nodes
                 if any(node[2] == level and x0 <= node[0] <= x1 and y0 <= node[1] <= y1
                        for level, x0, y0, x1, y1 in self.pin_boxes if level <= top)}
        iterms = [iterm for iterm, shapes in self.shapes.items()
                  if any(find(node) in roots and node[2] == level and x0 <= node[0] <= x1 and y0 <= node[1] <= y1
                         for node in self.nodes for level, x0, y0, x1, y1 in shapes)]
        return find, roots, iterms

    def side_area(self, level, thickness, dbu):
        """The side area in um2 of the wire on one layer that the pin's own
        components reach through that layer and those below it."""
        find, roots, iterms = self.joined(level)
        length = sum(abs(first[0] - second[0]) + abs(first[1] - second[1])
                     for first, second in self.segments if first[2] == level and find(first) in roots)
        return 2 * thickness * length / dbu, iterms


def diffusion_area(iterms):
    return sum(max([area for area, layer in iterm.getMTerm().getDiffArea()], default=0.0) for iterm in iterms)


# Pins with no gate or diffusion of their own that joins them on their
# layer get this stand-in gate area, as the queue macros' inputs do.
STAND_IN_GATE = 0.06

if os.environ["VIEW_CORNER"] == "slow":
    # layer thicknesses from the technology LEF, which odb's Python does not
    # return
    layer_thickness = {}
    technology_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    with open(technology_lef) as file:
        layer_name = None
        for line in file:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer_name = words[1]
            elif words[:1] == ["THICKNESS"] and layer_name:
                layer_thickness[layer_name] = float(words[1])
    tech_layers = [layer for layer in design.getBlock().getDataBase().getTech().getLayers()
                   if layer.getRoutingLevel() > 0]
    missing = [layer.getName() for layer in tech_layers if layer.getName() not in layer_thickness]
    if missing:
        raise SystemExit(f"views.py: no thickness in {technology_lef} for {' '.join(missing)}")
    dbu = design.getBlock().getDbUnitsPerMicron()
    pin_wire = []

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
        wire = PinWire(bterm, net) if iterms and net.getWire() else None
        joined = wire.joined(wire.pin_level)[2] if wire else iterms
        if len(joined) < len(iterms):
            unjoined.append(bterm.getName())
        for iterm in joined:
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel():
                gate += max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
        diffusion = diffusion_area(joined)
        figures[bterm.getName()] = (bterm.getIoType(), gate, diffusion)

        # Behind an output, the level's own wire joins the outside wire on
        # each layer, and the outside gates share its charge, which the
        # abstract cannot state. Each layer's joined side area and the
        # diffusion joined at that layer go to a table beside the
        # abstract; the top puts a receiver at the pins that need one.
        if bterm.getIoType() == "OUTPUT" and wire:
            for layer in tech_layers:
                area, reached = wire.side_area(layer.getRoutingLevel(), layer_thickness[layer.getName()], dbu)
                if area > 0:
                    pin_wire.append((bterm.getName(), layer.getName(), area, diffusion_area(reached)))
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

    table = os.path.join(os.environ["VIEW_DIR"], f"{level}_pin_wire.txt")
    with open(table, "w") as file:
        file.write("# written by flow/common/views.py: the side area (um2) of the block's own wire\n"
                   "# that each output pin's net joins to the pin on each layer, and the\n"
                   "# diffusion area (um2) joined to the pin on that layer or below\n")
        for name, layer_name, area, diffusion in pin_wire:
            file.write(f"{name} {layer_name} {area:.2f} {diffusion:.4f}\n")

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
