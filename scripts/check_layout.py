# Routed layout check

"""Run as: openroad -python scripts/check_layout.py FLOORPLAN_ODB FINAL_ODB [--slvt-limit PERCENT]"""

import os
import re
import sys
import traceback

import odb

# Targets of the specification
SLVT_LIMIT = 28.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
TOP_SIGNAL_LAYER = "M7"
SETTINGS = "flow/floorplan.mk"

failures = []


def report(ok, item, detail):
    print(f"check_layout: {'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def figure(item, detail):
    print(f"check_layout: figure {item}: {detail}", flush=True)


def finish():
    if failures:
        print(f"check_layout: FAIL, {len(failures)} failed: {' '.join(failures)}", flush=True)
        os._exit(1)
    print("check_layout: PASS", flush=True)
    os._exit(0)


def stop(message):
    print(f"check_layout: FAIL {message}", flush=True)
    os._exit(1)


def load(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"cannot read {path}")
    return db, db.getChip().getBlock()


def settings(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def is_physical(master):
    """Taps, end caps, fill and decap, which carry no logic."""
    return (master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")))


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def via_boxes(via, origin):
    """The boxes of a placed via on each of its layers."""
    x, y = origin
    for box in via.getBoxes():
        yield box.getTechLayer(), odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_boxes(net):
    """Each routed shape of a net as (kind, layer, box), vias split into their layers."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for layer, box in via_boxes(via, shape.getViaXY()):
                        yield "via", layer, box
                else:
                    yield "wire", shape.getTechLayer(), shape
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for layer, layer_box in via_boxes(via, box.getViaXY()):
                    yield "via", layer, layer_box
            else:
                yield "wire", box.getTechLayer(), box


def main(arguments):
    slvt_limit = SLVT_LIMIT
    if "--slvt-limit" in arguments:
        index = arguments.index("--slvt-limit")
        slvt_limit = float(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 2:
        stop(__doc__)
    floorplan_path, final_path = arguments
    print(f"check_layout: floorplan {floorplan_path}, final {final_path}", flush=True)
    _, floorplan = load(floorplan_path)
    final_db, final = load(final_path)
    dbu = final.getDefUnits()

    # Outline
    core = final.getCoreArea()
    die = final.getDieArea()
    figure("die", f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {area(die) / dbu ** 2:.1f} um2")
    figure("core", f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {area(core) / dbu ** 2:.1f} um2")
    same = (corners(floorplan.getCoreArea()) == corners(core) and corners(floorplan.getDieArea()) == corners(die)
            and floorplan.getDefUnits() == dbu)
    report(same, "outline", "die and core as at the floorplan" if same else "die or core differs from the floorplan")

    # Utilization at the floorplan and after routing
    if area(core) <= 0:
        stop("the core has no area")
    floorplan_used = sum(area(inst.getBBox()) for inst in floorplan.getInsts())
    final_insts = list(final.getInsts())
    final_used = sum(area(inst.getBBox()) for inst in final_insts if not is_fill(inst.getMaster()))
    fill_count = sum(1 for inst in final_insts if is_fill(inst.getMaster()))
    report(floorplan_used > 0 and final_used > 0, "utilization/measured",
           f"{floorplan_used / dbu ** 2:.1f} um2 at the floorplan, {final_used / dbu ** 2:.1f} um2 in the final layout")
    figure("utilization/floorplan", f"{100.0 * floorplan_used / area(core):.2f}% of the core (cells, taps and macros)")
    figure("utilization/routed", f"{100.0 * final_used / area(core):.2f}% of the core "
           f"(cells, taps and macros, {fill_count} fill and decap cells left out)")

    # SLVT share of the logic cells
    print("check_layout: counting threshold flavours", flush=True)
    logic = [inst for inst in final_insts if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    if not logic:
        report(False, "slvt", "no logic cells in the final database")
    else:
        share = 100.0 * slvt / len(logic)
        report(share <= slvt_limit, "slvt", f"{slvt} of {len(logic)} cells, {share:.2f}% against at most {slvt_limit:g}%")

    # Keep-out, centred on the die as the floorplan places it
    flow = settings(SETTINGS)
    try:
        size = float(flow["FP_KEEPOUT_SIZE"])
        fraction_x = float(flow["FP_KEEPOUT_X"])
        fraction_y = float(flow["FP_KEEPOUT_Y"])
    except (KeyError, ValueError):
        stop(f"keep-out size or centre missing from {SETTINGS}")
    half = int(round(size * dbu / 2))
    centre_x = die.xMin() + int(die.dx() * fraction_x)
    centre_y = die.yMin() + int(die.dy() * fraction_y)
    keepout = odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    print(f"check_layout: keep-out ({keepout.xMin() / dbu:.3f}, {keepout.yMin() / dbu:.3f}) to "
          f"({keepout.xMax() / dbu:.3f}, {keepout.yMax() / dbu:.3f})", flush=True)
    inside = [inst.getName() for inst in final_insts if overlaps(inst.getBBox(), keepout)]
    report(not inside, "keepout/cells", f"{len(inside)} cells inside" + (f", such as {inside[0]}" if inside else ""))

    # Walk every signal net's routing once for the keep-out and the top layer
    print("check_layout: reading signal routing", flush=True)
    tech = final_db.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    signal_nets = [net for net in final.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    unrouted = []
    connecting = 0
    shapes = 0
    keepout_wires = set()
    keepout_vias = set()
    high_layers = {}
    for net in signal_nets:
        terms = len(list(net.getITerms())) + len(list(net.getBTerms()))
        connecting += terms >= 2
        if terms >= 2 and net.getWire() is None and not list(net.getSWires()):
            unrouted.append(net.getName())
            continue
        for kind, layer, box in wire_boxes(net):
            shapes += 1
            if layer is None:
                continue
            name = layer.getName()
            if name in KEEPOUT_LAYERS and overlaps(box, keepout):
                (keepout_wires if kind == "wire" else keepout_vias).add(net.getName())
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
                high_layers.setdefault(name, set()).add(net.getName())
    report(not unrouted, "routing/complete", f"{connecting - len(unrouted)} of {connecting} signal nets with two or "
           f"more pins routed, {shapes} shapes" + (f", such as {unrouted[0]} unrouted" if unrouted else ""))

    # Report each offending net by name, a few at most
    crossing = sorted(keepout_wires | keepout_vias)
    report(not crossing, "keepout/signal_routing",
           f"{len(keepout_wires)} nets with wires and {len(keepout_vias)} with vias on "
           f"{' '.join(KEEPOUT_LAYERS)} inside" + (f", such as {', '.join(crossing[:3])}" if crossing else ""))
    high = sorted(net for nets in high_layers.values() for net in nets)
    report(not high, "layers/signal_top",
           f"no signal above {TOP_SIGNAL_LAYER}" if not high else
           f"{len(high)} signal nets above {TOP_SIGNAL_LAYER} on {' '.join(sorted(high_layers))}, "
           f"such as {', '.join(high[:3])}")


try:
    main(sys.argv[1:])
except Exception:
    traceback.print_exc()
    stop("the check stopped on an error")
finish()
