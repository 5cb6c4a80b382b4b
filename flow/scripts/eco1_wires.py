"""Wires of release 1.1's ECO route, in openroad -python.

hold:   every routed signal net outside the ECO's list becomes a special net with its shapes as special
        wires, so that the router of a scratch session takes them as fixed, and the scratch DEF is written.
splice: the listed nets' entries of the ECO's DEF are replaced by the scratch route's, since the wire
        decoder's patches (RECT) can't be read from Python.
"""

import os
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"{path} holds no block")
    return db, block


def listed_nets(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                bottom = via.getBottomLayer().getName()
                cut = "V1" if bottom == "M1" else "V" + bottom[1:]
                yield (via, box.getViaXY(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                       (cut, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                layer = box.getTechLayer()
                yield (layer, None, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                       (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def hold(source, names, def_out, list_out):
    """Nets listed or unrouted stay open, and so does every net with a shape on M1, V1 or M2 over a new
    cell, which the start routed over a filler; every other signal net is held."""
    db, block = read(source)
    keep = set(names)
    tile = 5000
    new_cells = {}
    for inst in block.getInsts():
        if inst.getName().startswith("eco1_") or "strongest$" in inst.getName():
            box = inst.getBBox()
            cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for column in range(cell[0] // tile, cell[2] // tile + 1):
                for row in range(cell[1] // tile, cell[3] // tile + 1):
                    new_cells.setdefault((column, row), []).append(cell)
    low_layers = {"M1", "V1", "M2"}

    def over_new_cell(shape):
        name, x1, y1, x2, y2 = shape
        if name not in low_layers:
            return False
        for column in range(x1 // tile, x2 // tile + 1):
            for row in range(y1 // tile, y2 // tile + 1):
                for cx1, cy1, cx2, cy2 in new_cells.get((column, row), ()):
                    if x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1:
                        return True
        return False

    held = shapes = crossing = 0
    open_nets = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = list(wire_shapes(wire)) if wire is not None else []
        over = net.getName() not in keep and any(over_new_cell(shape[6]) for shape in boxes)
        crossing += over
        if net.getName() in keep or wire is None or over:
            if net.getITermCount() + net.getBTermCount() > 1:
                open_nets.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for owner, at, x1, y1, x2, y2, _ in boxes:
            if at is not None:
                odb.dbSBox_create(swire, owner, at[0], at[1], "NONE")
            else:
                odb.dbSBox_create(swire, owner, x1, y1, x2, y2, "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    # The DEF reader refuses the soft and partial placement blockage that the writer puts out, and the
    # scratch route places nothing.
    for blockage in list(block.getBlockages()):
        odb.dbBlockage_destroy(blockage)
    odb.write_def(block, def_out)
    with open(list_out, "w") as handle:
        handle.write("\n".join(sorted(open_nets)) + "\n")
    unlisted = len(set(open_nets) - keep)
    print(f"held {held} nets as special wires ({shapes} shapes); {len(open_nets)} nets left to route, "
          f"{unlisted} of them not in the ECO's list, {crossing} of these over new cells")


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    body = text[text.index("\n", nets_start + 1):nets_end]
    entries = {}
    for entry in body.split("\n    - ")[1:]:
        entries[entry.split(None, 1)[0].replace("\\", "")] = entry
    return text, nets_start, nets_end, entries


def via_section(text):
    if "\nVIAS " not in text:
        return {}
    start = text.index("\nVIAS ")
    body = text[text.index("\n", start + 1):text.index("\nEND VIAS", start)]
    return {entry.split(None, 1)[0]: entry for entry in body.split("\n    - ")[1:]}


def splice(main_def, routed_def, names, def_out):
    """The ECO's DEF with the listed nets' entries, wiring and patches, taken from the scratch route's DEF."""
    names = [name.replace("\\", "") for name in names]
    text, nets_start, nets_end, entries = def_sections(main_def)
    routed_text, _, _, routed = def_sections(routed_def)
    for name in names:
        if name not in entries or name not in routed:
            sys.exit(f"net {name} is missing from one of the DEFs")
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"the scratch route left {name} without a wire")
        entries[name] = routed[name]
    vias = via_section(text)
    for name, entry in via_section(routed_text).items():
        if name in vias and vias[name] != entry:
            sys.exit(f"via {name} differs between the DEFs")
        vias[name] = entry
    header = text[:nets_start]
    if "\nVIAS " in header:
        start = header.index("\nVIAS ")
        end = header.index("\nEND VIAS", start) + len("\nEND VIAS")
        header = header[:start] + f"\nVIAS {len(vias)} ;\n    - " + "\n    - ".join(vias.values()) + "\nEND VIAS" + header[end:]
    elif vias:
        sys.exit("the scratch route made vias and the ECO's DEF has no VIAS section")
    # The DEF reader refuses the place stage's soft, partial blockage as written, so it is read back
    # partial and made soft again.
    header = header.replace("+ SOFT + PARTIAL", "+ PARTIAL")
    with open(def_out, "w") as handle:
        handle.write(header)
        handle.write(f"\nNETS {len(entries)} ;\n    - " + "\n    - ".join(entries.values()))
        handle.write(text[nets_end:])
    print(f"wires of {len(names)} nets spliced from the scratch route")


if __name__ == "__main__":
    mode = os.environ["ECO1_WIRES"]
    names = listed_nets(os.environ["ECO1_NETS"])
    if mode == "hold":
        hold(os.environ["FLOW_INPUT"], names, os.environ["ECO1_DEF"], os.environ["ECO1_OPEN_NETS"])
    elif mode == "splice":
        splice(os.environ["ECO1_MAIN_DEF"], os.environ["ECO1_ROUTED_DEF"], names, os.environ["ECO1_DEF"])
    else:
        sys.exit(f"unknown mode {mode}")
