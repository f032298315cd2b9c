#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_lvs.py : top's own wiring traced from GDS against its netlist
# ---------------------------------------------------------------------------

import argparse
import os
import resource
import sys
import time
from collections import defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from inputs import InputError, read_layer_map, read_layer_stack, read_macros, read_verilog

LISTED = 20
NAME_PROPERTY = 1


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root = item
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while item != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.findings = []

    def add(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def fail(self, check, text):
        if check not in self.failed:
            self.failed.append(check)
        self.add(f"  FAIL {check}: {text}")

    def finding(self, *words):
        self.findings.append(" ".join(words))


def peak_memory_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_inputs(args, report):
    for path in [args.gds, args.netlist, args.layer_map, args.tech_lef] + args.lef + args.block_lef:
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")

    layer_map = read_layer_map(args.layer_map)
    stack = read_layer_stack(args.tech_lef)
    routing = [name for name, kind in stack if kind == "ROUTING" and name in layer_map]
    cuts = []
    for position in range(1, len(stack) - 1):
        name, kind = stack[position]
        below, above = stack[position - 1][0], stack[position + 1][0]
        if kind == "CUT" and name in layer_map and below in routing and above in routing:
            cuts.append((below, name, above))
    for name in routing:
        for suffix in (".PIN", ".LABEL"):
            if name + suffix not in layer_map:
                raise InputError(f"{args.layer_map}: no {name}{suffix} layer")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise InputError(f"{args.gds}: no cell {args.top}")

    macros = {}
    for path in args.lef:
        read_macros(path, layout.dbu, macros)
    blocks = {}
    for path in args.block_lef:
        before = set(macros)
        read_macros(path, layout.dbu, macros)
        for name in set(macros) - before:
            blocks[name] = path

    modules = read_verilog(args.netlist)
    if args.top not in modules:
        raise InputError(f"{args.netlist}: no module {args.top}")

    report.add(f"Top LVS of {args.top}")
    report.add(f"  layout     {args.gds}")
    report.add(f"  netlist    {args.netlist}")
    report.add(f"  layer map  {args.layer_map}")
    report.add(f"  LEF        {args.tech_lef}")
    for path in args.lef + args.block_lef:
        report.add(f"             {path}")
    report.add(f"  traced     {' '.join(routing)}, cuts {' '.join(cut for _, cut, _ in cuts)}")
    report.add(f"  supply     {'traced' if args.supply else 'not traced (--no-supply)'}")
    return layer_map, routing, cuts, layout, top, macros, blocks, modules[args.top]


# ---------------------------------------------------------------------------
# Child instances
# ---------------------------------------------------------------------------
def sort_children(layout, top, macros, blocks, traced_layers, report):
    """Macro instances by name; every other child must be a via."""
    placed = {}
    via_cells = set()
    counts = defaultdict(int)
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in macros:
            name = instance.property(NAME_PROPERTY)
            if name is None:
                raise InputError(f"an instance of {cell.name} at {instance.trans} has no name property")
            if instance.is_regular_array() or instance.is_complex():
                raise InputError(f"instance {name} is an array or magnified")
            if name in placed:
                raise InputError(f"instance name {name} placed twice")
            placed[name] = (cell.name, instance.trans)
            counts["partitions" if cell.name in blocks else "cells"] += 1
        else:
            via_cells.add(cell.cell_index())
            counts["vias"] += instance.size()

    for index in via_cells:
        cell = layout.cell(index)
        if cell.child_cells() > 0:
            raise InputError(f"cell {cell.name} is no LEF macro and holds other cells")
        for layer in layout.layer_indexes():
            if layer not in traced_layers and not cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                raise InputError(f"cell {cell.name} is no LEF macro and has shapes on {info}, so it is no via")

    report.add(f"  children   {counts['cells']} cells, {counts['partitions']} partitions, "
               f"{counts['vias']} vias of {len(via_cells)} via cells")
    return placed


# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------
def check_views(layout, blocks, macros, placed, layer_map, report):
    """Every block LEF pin must be the pin drawn in the block's own GDS."""
    report.add()
    report.add("Partition views")
    used = {cell for cell, _ in placed.values()}
    for name in sorted(blocks):
        if name not in used:
            report.fail("views", f"{name} of {blocks[name]} is placed nowhere")
            continue
        macro = macros[name]
        cell = layout.cell(name)
        shapes = 0
        labels = 0
        bad_shapes = 0
        bad_labels = 0
        by_layer = defaultdict(db.Region)
        pin_boxes = defaultdict(list)
        for pin, rects in macro.pins.items():
            for layer, x1, y1, x2, y2 in rects:
                by_layer[layer].insert(db.Box(x1, y1, x2, y2))
                pin_boxes[layer, pin].append(db.Box(x1, y1, x2, y2))
                shapes += 1
        for layer in sorted(set(by_layer) | {entry[:-4] for entry in layer_map if entry.endswith(".PIN")}):
            pin_index = layout.find_layer(*layer_map[f"{layer}.PIN"])
            label_index = layout.find_layer(*layer_map[f"{layer}.LABEL"])
            drawn = db.Region(cell.shapes(pin_index)) if pin_index is not None else db.Region()
            bad_shapes += (drawn ^ by_layer[layer]).count()
            if label_index is None:
                continue
            for shape in cell.shapes(label_index).each():
                if not shape.is_text():
                    continue
                labels += 1
                point = shape.text.trans.disp
                if not any(box.contains(point) for box in pin_boxes[layer, shape.text.string]):
                    bad_labels += 1
        report.add(f"  {name:<12} {len(macro.pins)} pins, {shapes} LEF shapes, {labels} GDS labels")
        if bad_shapes or bad_labels or labels == 0:
            report.fail("views", f"{name}: {bad_shapes} pin shapes and {bad_labels} labels of its GDS "
                                 f"differ from {blocks[name]}")
            report.finding("views", name)


# ---------------------------------------------------------------------------
# Layout to trace
# ---------------------------------------------------------------------------
def build_trace(layout, top, macros, placed, layer_map, routing, cuts, supply, report):
    """Flat layout of the top's own shapes, the placed LEF pins and their tags."""
    trace = db.Layout()
    trace.dbu = layout.dbu
    cell = trace.create_cell(top.name)
    metal = {name: trace.layer(*layer_map[name]) for name in routing}
    text = {name: trace.layer(layer_map[name][0], 1000) for name in routing}
    cut = {name: trace.layer(*layer_map[name]) for _, name, _ in cuts}

    macro_cells = [layout.cell(name).cell_index() for name in {cell for cell, _ in placed.values()}]

    def own_shapes(layer_index):
        iterator = top.begin_shapes_rec(layer_index)
        iterator.unselect_cells(macro_cells)
        iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        return iterator

    # Top's own wires and vias
    report.add()
    report.add("Top's own shapes (vias flattened)")
    sources = {}
    for name in routing:
        sources[name] = [(name, metal[name]), (name + ".PIN", metal[name])]
    for _, name, _ in cuts:
        sources[name] = [(name, cut[name])]
    traced = set()
    for name, pairs in sources.items():
        total = 0
        for source, target in pairs:
            index = layout.find_layer(*layer_map[source])
            if index is None:
                continue
            traced.add(index)
            shapes = cell.shapes(target)
            before = shapes.size()
            shapes.insert(own_shapes(index))
            total += shapes.size() - before
        report.add(f"  {name:<4} {total:>9}")

    # Shapes on other layers are left out, and said so. Via cells hold traced layers only.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if index in traced:
            continue
        count = sum(1 for _ in top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths))
        if count:
            report.add(f"  {str(info):<8} {count:>5} not traced")

    # Instance pins, gathered first because single inserts into a large cell are slow
    nodes = []
    node_kinds = []
    pin_shapes = 0
    pin_boxes = defaultdict(list)
    pin_texts = defaultdict(list)
    for instance in sorted(placed):
        macro_name, trans = placed[instance]
        macro = macros[macro_name]
        for pin, rects in sorted(macro.pins.items()):
            use = macro.uses[pin]
            if use in ("POWER", "GROUND") and not supply:
                continue
            node = len(nodes)
            nodes.append((instance, pin))
            node_kinds.append(use)
            for layer, x1, y1, x2, y2 in rects:
                box = db.Box(x1, y1, x2, y2).transformed(trans)
                if layer in metal:
                    pin_boxes[metal[layer]].append(box)
                    pin_texts[text[layer]].append(db.Text(f"n{node}", box.center().x, box.center().y))
                elif layer in cut:
                    pin_boxes[cut[layer]].append(box)
                else:
                    raise InputError(f"pin {pin} of {macro_name} lies on {layer}, which is not traced")
                pin_shapes += 1
    for index, boxes in pin_boxes.items():
        cell.shapes(index).insert(db.Region(boxes))
    for index, texts in pin_texts.items():
        cell.shapes(index).insert(db.Texts(texts))

    # Port labels
    supply_names = {pin for macro in macros.values() for pin, use in macro.uses.items() if use in ("POWER", "GROUND")}
    port_labels = 0
    ports = {}
    for name in routing:
        index = layout.find_layer(*layer_map[name + ".LABEL"])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            label = shape.text.string
            if label in supply_names and not supply:
                continue
            if label not in ports:
                ports[label] = len(nodes)
                nodes.append(("", label))
                node_kinds.append("PORT")
            point = shape.text.trans.disp
            cell.shapes(text[name]).insert(db.Text(f"n{ports[label]}", point.x, point.y))
            port_labels += 1

    report.add(f"  pins {len(nodes) - len(ports)} of {len(placed)} instances ({pin_shapes} LEF shapes), "
               f"{port_labels} port labels of {len(ports)} ports")
    return trace, cell, metal, text, cut, nodes, node_kinds


# ---------------------------------------------------------------------------
# Wire overlaps by net name
# ---------------------------------------------------------------------------
def wire_overlaps(layout, top, layer_map, routing):
    """Places where top wires of two differently named nets overlap."""
    # The stream writes each top wire with its DEF net name. The names only
    # point at likely contacts and take no part in the verdict.
    overlaps = []
    named = 0
    for name in routing:
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        shapes = top.shapes(index)
        wires = db.Region(shapes)
        wires.enable_properties()
        spots = wires.and_(wires, db.Region.DifferentPropertiesConstraint)
        spots.remove_properties()
        for polygon in spots.merged().each():
            box = polygon.bbox()
            nets = {shape.property(NAME_PROPERTY) for shape in shapes.each_overlapping(box)} - {None}
            if len(nets) > 1:
                overlaps.append((name, box.center().to_dtype(layout.dbu), sorted(nets)))
        named += sum(1 for shape in shapes.each() if shape.property(NAME_PROPERTY) is not None)
    return overlaps, named


# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
def extract(trace, cell, metal, text, cut, cuts, threads, report):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(trace, cell, []))
    extractor.threads = threads
    layers = {}
    for name, index in metal.items():
        layers[name] = extractor.make_layer(index, name)
        labels = extractor.make_text_layer(text[name], name + "_text")
        extractor.connect(layers[name])
        extractor.connect(layers[name], labels)
    for below, name, above in cuts:
        layers[name] = extractor.make_layer(cut[name], name)
        extractor.connect(layers[name])
        extractor.connect(layers[below], layers[name])
        extractor.connect(layers[name], layers[above])
    extractor.extract_netlist()

    circuit = extractor.netlist().circuit_by_name(cell.name)
    if circuit is None:
        raise RuntimeError("extraction gave no circuit for the top cell")
    layout_nets = []
    floating = 0
    for net in circuit.each_net():
        if not net.name:
            floating += 1
            continue
        ids = [int(word[1:]) for word in net.name.split(",") if word.startswith("n")]
        if len(ids) != net.name.count(",") + 1:
            raise RuntimeError(f"extracted net name '{net.name[:60]}' holds an unknown label")
        layout_nets.append(ids)
    report.add(f"  layout nets {len(layout_nets)} with pins, {floating} without")
    return layout_nets


# ---------------------------------------------------------------------------
# Netlist side
# ---------------------------------------------------------------------------
def netlist_nets(module, macros, placed, nodes, node_kinds, supply, report):
    """Netlist net of every node, or None where the netlist leaves it open."""
    aliases = UnionFind()
    for left, right in module.aliases:
        aliases.join(left, right)

    node_of = {node: index for index, node in enumerate(nodes)}
    node_net = [None] * len(nodes)
    for index, (instance, pin) in enumerate(nodes):
        if node_kinds[index] in ("POWER", "GROUND"):
            node_net[index] = pin

    # Instances and their pins
    report.add()
    report.add("Netlist")
    listed = set()
    faults = defaultdict(list)
    for instance, cell, connections, line in module.instances:
        listed.add(instance)
        if cell not in macros:
            faults["of a cell that no LEF defines"].append(f"{instance} ({cell})")
            continue
        if instance not in placed:
            faults["missing from the layout"].append(instance)
            continue
        if placed[instance][0] != cell:
            faults["of another cell in the layout"].append(f"{instance} ({cell}, {placed[instance][0]})")
            continue
        macro = macros[cell]
        for port, bits in connections:
            if not bits:
                continue
            if port in macro.pins:
                pins = [port]
            else:
                indices = sorted((int(pin[len(port) + 1:-1]) for pin in macro.pins
                                  if pin.startswith(port + "[") and pin[len(port) + 1:-1].isdigit()), reverse=True)
                pins = [f"{port}[{index}]" for index in indices]
            if len(pins) != len(bits):
                raise InputError(f"netlist line {line}: {instance}.{port} has {len(bits)} bits, "
                                 f"{cell}'s LEF {len(pins)}")
            for pin, bit in zip(pins, bits):
                node = node_of.get((instance, pin))
                if node is None:
                    raise InputError(f"netlist line {line}: {instance}.{pin} is a supply pin or missing")
                node_net[node] = aliases.find(bit)
    faults["in the layout only"] = sorted(set(placed) - listed)
    for fault, instances in faults.items():
        if instances:
            report.fail("instances", f"{len(instances)} instances {fault}, first {', '.join(instances[:5])}")
            for instance in instances:
                report.finding("instance", instance.split()[0], *fault.split())

    # Ports
    port_bits = []
    for port in module.ports:
        if port in module.vectors:
            high, low = module.vectors[port]
            step = -1 if high >= low else 1
            port_bits += [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        else:
            port_bits.append(port)
    supplies = {pin for macro in macros.values() for pin, use in macro.uses.items() if use in ("POWER", "GROUND")}
    missing_ports = []
    for bit in port_bits:
        node = node_of.get(("", bit))
        if node is None:
            missing_ports.append(bit)
        else:
            node_net[node] = aliases.find(bit)
    extra_labels = []
    for index, (instance, label) in enumerate(nodes):
        if node_kinds[index] == "PORT" and node_net[index] is None:
            if label in supplies and supply:
                node_net[index] = label
            else:
                extra_labels.append(label)
    report.add(f"  instances {len(module.instances)}, ports {len(port_bits)} bits, "
               f"{len(port_bits) - len(missing_ports)} of them labelled in the layout")
    for bit in missing_ports:
        report.finding("missing_port", bit)
    if missing_ports:
        report.fail("ports", f"{len(missing_ports)} ports without a label in the layout, "
                             f"first {' '.join(missing_ports[:5])}")
    for label in extra_labels:
        report.finding("extra_port", label)
    if extra_labels:
        report.fail("ports", f"{len(extra_labels)} labels name no port of the netlist, "
                             f"first {' '.join(extra_labels[:5])}")
    return node_net


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(layout_nets, nodes, node_kinds, node_net, overlaps, named_wires, report):
    # Nets joined through a pin of several shapes
    groups = UnionFind()
    net_of_node = {}
    for layout_net, ids in enumerate(layout_nets):
        groups.find(layout_net)
        for node in ids:
            if node in net_of_node:
                groups.join(net_of_node[node], layout_net)
            else:
                net_of_node[node] = layout_net
    group_of_node = {node: groups.find(layout_net) for node, layout_net in net_of_node.items()}

    unplaced = [node for node in range(len(nodes)) if node not in group_of_node]
    if unplaced:
        report.fail("pins", f"{len(unplaced)} pins or labels lie on no traced shape, "
                            f"first {' '.join(describe(nodes, node) for node in unplaced[:5])}")
        for node in unplaced:
            report.finding("unplaced", describe(nodes, node))

    members = defaultdict(list)
    for node, group in group_of_node.items():
        members[group].append(node)
    by_net = defaultdict(list)
    for node, net in enumerate(node_net):
        if net is not None:
            by_net[net].append(node)

    # Opens
    opens = []
    for net, net_nodes in by_net.items():
        fragments = defaultdict(list)
        for node in net_nodes:
            if node in group_of_node:
                fragments[group_of_node[node]].append(node)
        if len(fragments) > 1:
            opens.append((net, sorted(fragments.values(), key=len, reverse=True)))
    opens.sort(key=lambda item: (-len(item[1]), item[0]))

    # Shorts and pins the netlist leaves open
    shorts = []
    extras = []
    for group, group_nodes in members.items():
        nets = defaultdict(list)
        loose = []
        for node in group_nodes:
            if node_net[node] is None:
                loose.append(node)
            else:
                nets[node_net[node]].append(node)
        if len(nets) > 1:
            shorts.append(nets)
        if nets and loose:
            extras += [(node, sorted(nets)[0]) for node in loose]
    shorts.sort(key=lambda nets: (-len(nets), sorted(nets)[0]))

    report.add()
    report.add("Comparison")
    report.add(f"  netlist nets with pins {len(by_net):>8}")
    report.add(f"  opens                  {len(opens):>8} nets over "
               f"{sum(len(fragments) for _, fragments in opens)} layout nets")
    report.add(f"  shorts                 {len(shorts):>8} layout nets joining "
               f"{sum(len(nets) for nets in shorts)} netlist nets "
               f"(at least {sum(len(nets) - 1 for nets in shorts)} contacts)")
    supply_shorts = [nets for nets in shorts if any(node_kinds[node] in ("POWER", "GROUND")
                                                     for net_nodes in nets.values() for node in net_nodes)]
    report.add(f"  shorts on a supply     {len(supply_shorts):>8}")
    report.add(f"  pins open in netlist   {len(extras):>8} touching a net")

    # Likely contacts of each short
    overlaps_of = defaultdict(list)
    for overlap in overlaps:
        for net in overlap[2]:
            overlaps_of[net].append(overlap)
    overlap_nets = set(overlaps_of)
    shorted_nets = {net for nets in shorts for net in nets}
    if named_wires:
        report.add(f"  wire overlaps          {len(overlaps):>8} places between differently named top wires, "
                   f"{len(overlap_nets)} nets, {len(overlap_nets & shorted_nets)} of them in the shorts")
    else:
        report.add("  wire overlaps          the top's wires carry no net names, so none are listed")

    if opens:
        report.fail("opens", f"{len(opens)} netlist nets are split")
    if shorts:
        report.fail("shorts", f"{len(shorts)} layout nets join pins of different netlist nets")
    if extras:
        report.fail("extra", f"{len(extras)} pins that the netlist leaves open touch a net")

    for net, fragments in opens:
        report.finding("open", net, *(describe(nodes, fragment[0]) for fragment in fragments))
    for nets in shorts:
        report.finding("short", *sorted(nets))
    for node, net in extras:
        report.finding("extra", describe(nodes, node), net)

    if opens:
        report.add()
        report.add(f"Opens (first {min(LISTED, len(opens))} of {len(opens)}, one pin of each part)")
        for net, fragments in opens[:LISTED]:
            parts = ", ".join(f"{describe(nodes, fragment[0])} (+{len(fragment) - 1})" for fragment in fragments[:4])
            more = f", {len(fragments) - 4} more" if len(fragments) > 4 else ""
            report.add(f"  {net}: {len(fragments)} parts: {parts}{more}")
    if shorts:
        report.add()
        report.add(f"Shorts (first {min(LISTED, len(shorts))} of {len(shorts)}, one pin of each net)")
        for nets in shorts[:LISTED]:
            names = sorted(nets, key=lambda net: (-len(nets[net]), net))
            parts = ", ".join(f"{net} ({describe(nodes, nets[net][0])})" for net in names[:4])
            more = f", {len(names) - 4} more" if len(names) > 4 else ""
            near = next((f"; wires of {first} and {second} overlap on {layer} at ({point.x:.3f}, {point.y:.3f})"
                         for net in names for layer, point, (first, second, *_) in overlaps_of[net]
                         if first in nets and second in nets), "")
            report.add(f"  {len(nets)} nets: {parts}{more}{near}")
    if extras:
        report.add()
        report.add(f"Pins open in the netlist that touch a net (first {min(LISTED, len(extras))})")
        for node, net in extras[:LISTED]:
            report.add(f"  {describe(nodes, node)} on {net}")


def describe(nodes, node):
    instance, pin = nodes[node]
    return f"{instance}/{pin}" if instance else pin


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow_home}/platforms/asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="illite_ioc")
    parser.add_argument("--gds", default="build/illite_ioc/final/final.gds")
    parser.add_argument("--netlist", default="build/illite_ioc/final/final.v")
    parser.add_argument("--layer-map", default=f"{platform}/KLayout/asap7.lyt")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--block-lef", action="append")
    parser.add_argument("--no-supply", dest="supply", action="store_false")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", default="build/top_lvs/report.txt")
    parser.add_argument("--findings", default="build/top_lvs/findings.txt")
    args = parser.parse_args()
    if args.lef is None:
        args.lef = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    if args.block_lef is None:
        args.block_lef = [f"build/{block}/handoff/{block}.lef" for block in ("ioc_slice", "ioc_fabric")]

    start = time.time()
    report = Report()

    def step(name):
        print(f"[{time.time() - start:6.1f} s, {peak_memory_gb():.2f} GB] {name}", flush=True)

    try:
        layer_map, routing, cuts, layout, top, macros, blocks, module = read_inputs(args, report)
        traced_layers = set()
        for name in routing:
            traced_layers |= {layout.find_layer(*layer_map[name + suffix]) for suffix in ("", ".PIN", ".LABEL")}
        traced_layers |= {layout.find_layer(*layer_map[name]) for _, name, _ in cuts}
        step("inputs read")
        placed = sort_children(layout, top, macros, blocks, traced_layers - {None}, report)
        check_views(layout, blocks, macros, placed, layer_map, report)
        step("views compared")
        trace, cell, metal, text, cut, nodes, node_kinds = build_trace(
            layout, top, macros, placed, layer_map, routing, cuts, args.supply, report)
        overlaps, named_wires = wire_overlaps(layout, top, layer_map, routing)
        layout._destroy()
        step("trace built")
        layout_nets = extract(trace, cell, metal, text, cut, cuts, args.threads, report)
        step("nets extracted")
        node_net = netlist_nets(module, macros, placed, nodes, node_kinds, args.supply, report)
        compare(layout_nets, nodes, node_kinds, node_net, overlaps, named_wires, report)
        step("compared")
    except InputError as error:
        report.fail("inputs", str(error))
    except Exception as error:
        report.fail("session", f"{type(error).__name__}: {error}")

    report.add()
    report.add(f"Run: {time.time() - start:.0f} s, peak memory {peak_memory_gb():.2f} GB")
    report.add(f"Failed checks: {', '.join(report.failed) if report.failed else 'none'}")
    verdict = "TOP LVS FAIL" if report.failed else "TOP LVS PASS"
    report.add(verdict)

    for path, lines in ((args.report, report.lines), (args.findings, report.findings)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as output:
            output.write("\n".join(lines) + ("\n" if lines else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
