# Static drop of the top and its slices solved as one grid.
#
# The top's layout is read, each hard block is replaced by the cells and the
# supply wiring of the slice's own layout, moved to the block's place and
# orientation, and both rails are then solved with the power of each
# instance from its own level's solution of the same case. The solution
# needs no model of how a slice draws its current through its pins, which
# the solution of each level apart does not give.
#
# Run inside the layout tool's Python; the solution itself is in ir_flat.tcl.
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


for name in ("TOP_ODB", "SLICE_ODB", "TOP_POWER", "SLICE_POWER", "OUT_DIR"):
    if name not in os.environ:
        fail(f"no {name} given")
    if name != "OUT_DIR" and not os.path.isfile(os.environ[name]):
        fail(f"missing {name} {os.environ[name]}")

tech_handle = Tech()
design = Design(tech_handle)
design.evalTclString(f"read_db {{{os.environ['TOP_ODB']}}}")
block = design.getBlock()
tech = design.getTech().getDB().getTech()

slice_db = odb.dbDatabase.create()
odb.read_db(slice_db, os.environ["SLICE_ODB"])
slice_block = slice_db.getChip().getBlock()
if slice_block.getDbUnitsPerMicron() != block.getDbUnitsPerMicron():
    fail("the two layouts have different database units")

blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
expected = int(os.environ.get("BLOCKS", "8"))
if len(blocks) != expected:
    fail(f"{len(blocks)} hard blocks in the top, expected {expected}")
for inst in blocks:
    if inst.getMaster().getName() != slice_block.getName():
        fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not a {slice_block.getName()}")

supply = {}
for name in ("VDD", "VSS"):
    supply[name] = block.findNet(name)
    if supply[name] is None or slice_block.findNet(name) is None:
        fail(f"no net {name} in both layouts")

# The top must have been laid out against this slice layout: same outline
# and the same supply pins.
master = blocks[0].getMaster()
die = slice_block.getDieArea()
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    fail(f"the top's slice is {master.getWidth()} x {master.getHeight()}, the slice layout {die.dx()} x {die.dy()}")
for name in supply:
    mterm = master.findMTerm(name)
    bterm = slice_block.findBTerm(name)
    if mterm is None or bterm is None:
        fail(f"no pin {name} on the slice")
    abstract = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for pin in mterm.getMPins() for box in pin.getGeometry())
    layout = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for pin in bterm.getBPins() for box in pin.getBoxes())
    if abstract != layout:
        fail(f"the {name} pins of the top's slice differ from the slice layout's")

# Every via of the slice's supply wiring must look the same mirrored about
# either axis, because the copy keeps the via and moves only its origin.
vias = {}
for via in slice_block.getVias():
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in via.getBoxes()]
    mirrored_x = sorted((layer, x0, -y1, x1, -y0) for layer, x0, y0, x1, y1 in boxes)
    mirrored_y = sorted((layer, -x1, y0, -x0, y1) for layer, x0, y0, x1, y1 in boxes)
    if mirrored_x != sorted(boxes) or mirrored_y != sorted(boxes):
        fail(f"via {via.getName()} of the slice is not symmetric")
    copy = odb.dbVia.copy(block, via)
    if copy is None:
        fail(f"via {via.getName()} could not be copied into the top")
    vias[via.getName()] = copy

masters = {}
for lib in design.getTech().getDB().getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master

# orientation of a cell in the top, from its own and its block's
ORIENTS = ["R0", "R90", "R180", "R270", "MY", "MYR90", "MX", "MXR90"]


def placed_box(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for point in corners:
        transform.apply(point)
    xs = sorted(point.x() for point in corners)
    ys = sorted(point.y() for point in corners)
    return odb.Rect(xs[0], ys[0], xs[1], ys[1])


cells = 0
for inst in blocks:
    transform = inst.getTransform()
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    prefix = inst.getName() + "/"
    for cell in slice_block.getInsts():
        master = masters.get(cell.getMaster().getName())
        if master is None:
            fail(f"master {cell.getMaster().getName()} of {cell.getName()} is not in the top's libraries")
        copy = odb.dbInst.create(block, master, prefix + cell.getName())
        if copy is None:
            fail(f"{prefix + cell.getName()} could not be made")
        orient = cell.getOrient()
        if inst.getOrient() == "MX":
            orient = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}.get(orient)
            if orient is None:
                fail(f"{cell.getName()} has orientation {cell.getOrient()}")
        want = placed_box(transform, cell.getBBox())
        copy.setOrient(orient)
        copy.setLocation(want.xMin(), want.yMin())
        copy.setPlacementStatus("FIRM")
        got = copy.getBBox()
        if (got.xMin(), got.yMin(), got.xMax(), got.yMax()) != (want.xMin(), want.yMin(), want.xMax(), want.yMax()):
            fail(f"{copy.getName()} placed at {got.xMin()} {got.yMin()}, expected {want.xMin()} {want.yMin()}")
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() in supply:
                copy.findITerm(iterm.getMTerm().getName()).connect(supply[net.getName()])
        cells += 1

    for name, net in supply.items():
        for wire in slice_block.findNet(name).getSWires():
            target = odb.dbSWire.create(net, wire.getWireType())
            for box in wire.getWires():
                shape = box.getWireShapeType()
                if box.isVia():
                    if box.getBlockVia() is None:
                        fail(f"a tech via in the slice's {name} wiring")
                    point = odb.Point(*box.getViaXY())
                    transform.apply(point)
                    odb.dbSBox.create(target, vias[box.getBlockVia().getName()], point.x(), point.y(), shape)
                else:
                    rect = placed_box(transform, box)
                    odb.dbSBox.create(target, box.getTechLayer(), rect.xMin(), rect.yMin(),
                                      rect.xMax(), rect.yMax(), shape)
print(f"flattened {len(blocks)} blocks, {cells} cells placed", flush=True)
names = [inst.getName() for inst in blocks]
for inst in blocks:
    odb.dbInst.destroy(inst)
os.environ["FLAT_BLOCKS"] = " ".join(names)

# The solution and its checks are in Tcl, as for each level apart.
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_flat.tcl")
try:
    design.evalTclString(f"source {{{script}}}")
except Exception as error:
    fail(f"solution: {error}")
