import sys

import odb

database_file, lef_file = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# OpenROAD's checker takes the largest gate area that a pin model lists.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return sum(area for area, _ in mterm.getDiffArea())


# Metal and cut area of a net's wire by layer. Via enclosures overlap the wires they join, so the metal is
# overstated by a little, never understated.
def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                boxes = [(box.getTechLayer(), box.getDX() * box.getDY()) for box in via.getBoxes()]
            else:
                boxes = [(shape.getTechLayer(), shape.getDX() * shape.getDY())]
            for layer, area in boxes:
                areas[layer] = areas.get(layer, 0) + area / (dbu * dbu)
    return areas


# ANTENNA FIGURES BY PIN
# Every gate and diffusion on the pin's net inside the partition counts, port buffers and repair diodes included.
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        sys.exit(f"antenna_lef: pin {bterm.getName()} has no net")
    pin_layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer()
    gate = sum(gate_area(iterm.getMTerm()) for iterm in net.getITerms())
    diffusion = sum(diffusion_area(iterm.getMTerm()) for iterm in net.getITerms())
    if bterm.getIoType() == "INPUT" and gate == 0.0:
        sys.exit(f"antenna_lef: input {bterm.getName()} reaches no gate with an antenna model")
    if bterm.getIoType() == "OUTPUT" and diffusion == 0.0:
        sys.exit(f"antenna_lef: output {bterm.getName()} reaches no diffusion with an antenna model")
    areas = wire_areas(net)
    lines = []
    for layer in sorted(areas, key=lambda layer: layer.getNumber()):
        kind = "METAL" if layer.getType() == "ROUTING" else "CUT"
        lines.append(f"ANTENNAPARTIAL{kind}AREA {areas[layer]:.4f} LAYER {layer.getName()} ;")
    if diffusion > 0.0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer.getName()} ;")
    if gate > 0.0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"  ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer.getName()} ;")
    figures[bterm.getName()] = lines

# LEF
# The statements go after each pin's USE line, ahead of its PORT, as LEF 5.8 orders them.
text = open(lef_file).read().splitlines()
if any("ANTENNA" in line for line in text):
    sys.exit(f"antenna_lef: {lef_file} already holds antenna statements")
output = []
pin = None
written = set()
for line in text:
    output.append(line)
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["USE"] and pin in figures:
        indent = line[: len(line) - len(line.lstrip())]
        output.extend(indent + statement for statement in figures[pin])
        written.add(pin)
        pin = None
missing = sorted(set(figures) - written)
if missing:
    sys.exit(f"antenna_lef: no USE line for pins {' '.join(missing)} in {lef_file}")
with open(lef_file, "w") as lef:
    lef.write("\n".join(output) + "\n")
print(f"antenna_lef: antenna figures written for {len(written)} pins of {lef_file}")
