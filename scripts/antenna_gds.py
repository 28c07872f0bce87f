# Antenna check on the streamed GDS, with the layout inside every cell and
# macro: for each metal layer, the side area of that layer on each net
# (perimeter times the technology LEF's thickness) over the gate area that
# the layer and those below it join to it, against the technology LEF's
# ANTENNADIFFSIDEAREARATIO at the source and drain diffusion that the same
# layers join (a driver or a diode counts only from the metal that joins it).
# check_antennas reads a macro only as its LEF states it, so nets into the
# SRAMs are judged here with their own metal and gates.
#
# usage: $PYTHON_EXE scripts/antenna_gds.py GDS DEF TECH_LEF REPORT [FRACTION]
#        (LEF files for reading the DEF come from $CELL_LEF and $MACRO_LEFS);
#        with FRACTION, the JSON beside the report also lists every net over
#        that fraction of its limit, for comparison with check_antennas
# Exit 0 when no net is over its limit, 1 when one is, 2 when the check
# cannot run.
import json
import os
import re
import sys
import time

import klayout.db as db

# sky130 GDS layers (drawing, and label where a cell names its pins)
DRAWN = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
    "via4": (71, 44), "met5": (72, 20),
}
LABELS = {"li1": (67, 5), "met1": (68, 5), "met2": (69, 5), "met3": (70, 5),
          "met4": (71, 5), "met5": (72, 5)}
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Each metal and the cut that joins it to the one below
BELOW = {"met1": "mcon", "met2": "via", "met3": "via2", "met4": "via3", "met5": "via4"}


def fail(message):
    print(f"antenna_gds: {message}", file=sys.stderr)
    sys.exit(2)


def read_rules(path):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each metal"""
    text = open(path).read()
    rules = {}
    for name in METALS:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            fail(f"{path}: no layer {name}")
        body = match.group(1)
        thickness = re.search(r"THICKNESS\s+([\d.]+)\s*;", body)
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not thickness or not pwl:
            fail(f"{path}: layer {name} has no THICKNESS or no ANTENNADIFFSIDEAREARATIO PWL")
        points = [tuple(map(float, p)) for p in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
        if len(points) < 2:
            fail(f"{path}: layer {name}: PWL with {len(points)} points")
        rules[name] = (float(thickness.group(1)), points)
    return rules


def limit(points, diff_area):
    """The PWL at diff_area, held flat beyond its last point"""
    if diff_area <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diff_area <= x1:
            return y0 + (y1 - y0) * (diff_area - x0) / (x1 - x0)
    return points[-1][1]


def def_names(def_path, lefs, layout_gds):
    """Instance names by cell and placement, and a layout of the DEF's
    wiring whose shapes carry their net's name"""
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.environ["LAYER_MAP"]
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.dbu = layout_gds.dbu
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    instances = {}
    for inst in top.each_inst():
        name = inst.property("inst")
        if name is not None:
            instances[(inst.cell.name, str(inst.dcplx_trans))] = name
    return layout, top, instances


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: antenna_gds.py GDS DEF TECH_LEF REPORT [FRACTION]")
    gds_path, def_path, tech_lef, report_path = sys.argv[1:5]
    fraction = float(sys.argv[5]) if len(sys.argv) == 6 else None
    near = []
    for path in (gds_path, def_path, tech_lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    lefs = [tech_lef, os.environ.get("CELL_LEF", ""), *os.environ.get("MACRO_LEFS", "").split()]
    if not all(os.path.isfile(path) for path in lefs):
        fail("CELL_LEF and MACRO_LEFS must name the LEF files that the DEF was written with")
    rules = read_rules(tech_lef)
    start = time.time()

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    # The layers of every gate and cell pin must be there; a metal or cut
    # above met1 that the layout lacks is read as empty, and said so
    for name, (layer, datatype) in DRAWN.items():
        if layout.find_layer(layer, datatype) is None:
            if name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
                fail(f"{gds_path}: no shapes on {name} ({layer}/{datatype})")
            print(f"note: {gds_path} has no {name} ({layer}/{datatype})")
            layout.layer(layer, datatype)

    def_layout, def_top, instances = def_names(def_path, lefs, layout)
    print(f"read {gds_path} and {def_path}: {len(instances)} instances, {time.time() - start:.0f} s", flush=True)

    violations = []
    checked = {}
    for level, metal in enumerate(METALS):
        thickness, points = rules[metal]
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {name: l2n.make_polygon_layer(layout.layer(*DRAWN[name]), name)
                   for name in ["diff", "poly", "licon"] + METALS[:level + 1]
                   + [BELOW[m] for m in METALS[1:level + 1]]}
        gate = regions["poly"] & regions["diff"]
        source_drain = regions["diff"] - regions["poly"]
        l2n.register(gate, "gate")
        l2n.register(source_drain, "sd")
        l2n.connect(gate)
        l2n.connect(regions["poly"])
        l2n.connect(gate, regions["poly"])
        l2n.connect(source_drain)
        for name in ["licon"] + METALS[:level + 1] + [BELOW[m] for m in METALS[1:level + 1]]:
            l2n.connect(regions[name])
        l2n.connect(regions["poly"], regions["licon"])
        l2n.connect(source_drain, regions["licon"])
        l2n.connect(regions["licon"], regions["li1"])
        for upper in METALS[1:level + 1]:
            lower = METALS[METALS.index(upper) - 1]
            l2n.connect(regions[lower], regions[BELOW[upper]])
            l2n.connect(regions[BELOW[upper]], regions[upper])
        for name in METALS[:level + 1]:
            labels = layout.find_layer(*LABELS[name])
            if labels is not None:
                texts = l2n.make_text_layer(labels, f"{name}_label")
                l2n.connect(regions[name], texts)
        l2n.extract_netlist()
        netlist = l2n.netlist()
        top_circuit = netlist.circuit_by_name(top.name)
        if top_circuit is None:
            fail(f"no circuit for the top cell {top.name}")

        # Gate area, diffusion area and the metal's side area of each net,
        # its own shapes and those below it through subcircuit pins
        cache = {}

        def own(circuit, net):
            gate_area = l2n.shapes_of_net(net, gate, False).area() * dbu * dbu
            sd_area = l2n.shapes_of_net(net, source_drain, False).area() * dbu * dbu
            metal_shapes = l2n.shapes_of_net(net, regions[metal], False).merged()
            side = metal_shapes.perimeter() * dbu * thickness
            return gate_area, sd_area, side

        def below(circuit, net):
            key = (circuit.cell_index, net.cluster_id)
            if key in cache:
                return cache[key]
            cache[key] = (0.0, 0.0, 0.0)
            total = list(own(circuit, net))
            for ref in net.each_subcircuit_pin():
                inner_circuit = ref.subcircuit().circuit_ref()
                inner = inner_circuit.net_for_pin(ref.pin_id())
                if inner is None:
                    continue
                part = below(inner_circuit, inner)
                for i in range(3):
                    total[i] += part[i]
            cache[key] = tuple(total)
            return cache[key]

        count = 0
        for net in top_circuit.each_net():
            gate_area, sd_area, side = below(top_circuit, net)
            if gate_area <= 0 or side <= 0:
                continue
            count += 1
            ratio = side / gate_area
            bound = limit(points, sd_area)
            if ratio <= bound:
                if fraction is not None and ratio > fraction * bound:
                    name, pins = describe(l2n, net, metal, regions[metal], def_layout, def_top, instances, gate)
                    near.append(dict(layer=metal, net=name, ratio=round(ratio, 1), limit=round(bound, 1),
                                     gate_um2=round(gate_area, 4), diffusion_um2=round(sd_area, 4),
                                     side_area_um2=round(side, 2), gates=pins))
                continue
            name, pins = describe(l2n, net, metal, regions[metal], def_layout, def_top, instances, gate)
            violations.append(dict(layer=metal, net=name, ratio=round(ratio, 1), limit=round(bound, 1),
                                  gate_um2=round(gate_area, 4), diffusion_um2=round(sd_area, 4),
                                   side_area_um2=round(side, 2), gates=pins))
        checked[metal] = count
        print(f"{metal}: {count} nets with gates checked, {sum(1 for v in violations if v['layer'] == metal)} over, "
              f"{time.time() - start:.0f} s", flush=True)
        del l2n

    with open(report_path, "w") as out:
        out.write(f"# Antenna check of {gds_path} (scripts/antenna_gds.py): side area of one metal over the gate "
                  f"area that it and the layers below join, against the technology LEF's limit at the joined "
                  f"diffusion\n")
        for metal in METALS:
            out.write(f"# {metal}: {checked[metal]} nets with gates checked\n")
        out.write(f"nets over the limit: {len(violations)}\n")
        for v in sorted(violations, key=lambda v: -v["ratio"] / v["limit"]):
            out.write(f"{v['layer']} {v['net']}: {v['ratio']} against {v['limit']} (gate {v['gate_um2']} um2, "
                      f"diffusion {v['diffusion_um2']} um2, side area {v['side_area_um2']} um2); "
                      f"gates {' '.join(v['gates']) or '(inside a macro only)'}\n")
    with open(os.path.splitext(report_path)[0] + ".json", "w") as out:
        record = {"gds": gds_path, "checked": checked, "violations": violations}
        if fraction is not None:
            record["near"] = near
        json.dump(record, out, indent=1)
    print(f"{report_path}: {len(violations)} over the limit, {time.time() - start:.0f} s")
    sys.exit(1 if violations else 0)


def describe(l2n, net, metal, metal_region, def_layout, def_top, instances, gate):
    """The DEF's name of a top net, and its gate pins as instance/pin"""
    name = None
    shapes = l2n.shapes_of_net(net, metal_region, False)
    def_layer = def_layout.find_layer(*DRAWN[metal])
    for polygon in shapes.each():
        box = polygon.bbox()
        if def_layer is None:
            break
        for it in def_top.begin_shapes_rec_touching(def_layer, box.enlarged(-1, -1) if box.width() > 2 and
                                                    box.height() > 2 else box):
            value = it.shape().property("net")
            if value is not None:
                name = str(value)
                break
        if name:
            break
    pins = []
    for ref in net.each_subcircuit_pin():
        subcircuit = ref.subcircuit()
        inner_circuit = subcircuit.circuit_ref()
        inner = inner_circuit.net_for_pin(ref.pin_id())
        if inner is None:
            continue
        if not has_gate(l2n, inner_circuit, inner, gate):
            continue
        inst = instances.get((inner_circuit.name, str(subcircuit.trans)), f"{inner_circuit.name}@{subcircuit.trans}")
        pin = ref.pin().name() or inner.name or f"pin{ref.pin_id()}"
        pins.append(f"{inst}/{pin}")
    if name is None:
        name = net.name or net.expanded_name()
    return name, pins


def has_gate(l2n, circuit, net, gate, depth=0):
    if not l2n.shapes_of_net(net, gate, False).is_empty():
        return True
    if depth > 8:
        return False
    for ref in net.each_subcircuit_pin():
        inner_circuit = ref.subcircuit().circuit_ref()
        inner = inner_circuit.net_for_pin(ref.pin_id())
        if inner is not None and has_gate(l2n, inner_circuit, inner, gate, depth + 1):
            return True
    return False


if __name__ == "__main__":
    main()
