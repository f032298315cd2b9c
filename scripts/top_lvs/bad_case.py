#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_case.py : faulty copy of the top's layout or views
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from inputs import read_layer_map, read_macros, read_verilog
from top_lvs import NAME_PROPERTY, UnionFind


def named_nets(findings):
    """Nets and pins named in the findings of the run on the unchanged inputs."""
    named = set()
    with open(findings) as source:
        for line in source:
            named.update(line.split()[1:])
    return named


# ---------------------------------------------------------------------------
# Cut: vias lifted off one cell pin
# ---------------------------------------------------------------------------
def cut_pin(layout, top, cells, blocks, module, layer_map, dirty):
    aliases = UnionFind()
    for left, right in module.aliases:
        aliases.join(left, right)
    pins_on = defaultdict(int)
    for instance, cell, connections, _ in module.instances:
        for port, bits in connections:
            for bit in bits:
                pins_on[aliases.find(bit)] += 1

    placed = {}
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if instance.cell.name in cells and name is not None:
            placed[name] = instance.trans
    m1 = layout.find_layer(*layer_map["M1"])
    v1 = layout.find_layer(*layer_map["V1"])
    macro_cells = {layout.cell(name).cell_index() for name in list(cells) + list(blocks) if layout.cell(name)}

    for instance, cell, connections, _ in sorted(module.instances):
        macro = cells.get(cell)
        if macro is None or instance not in placed:
            continue
        for port, bits in sorted(connections):
            if len(bits) != 1 or port not in macro.pins:
                continue
            net = aliases.find(bits[0])
            rects = macro.pins[port]
            if net in dirty or pins_on[net] < 2 or any(layer != "M1" for layer, *_ in rects):
                continue
            region = db.Region()
            for _, x1, y1, x2, y2 in rects:
                region.insert(db.Box(x1, y1, x2, y2).transformed(placed[instance]))

            # Every via whose M1 pad or cut touches the pin goes
            lifted = []
            for via in top.each_overlapping_inst(region.bbox()):
                if via.cell_index in macro_cells:
                    continue
                for layer in (m1, v1):
                    shapes = db.Region(via.cell.shapes(layer)).transformed(via.cplx_trans)
                    if not shapes.interacting(region).is_empty():
                        lifted.append(via)
                        break
            if not lifted:
                continue
            for via in lifted:
                via.delete()

            # The pin must now touch no wire of the top
            remaining = db.Region()
            for layer in (m1, v1):
                iterator = top.begin_shapes_rec_overlapping(layer, region.bbox())
                iterator.unselect_cells(list(macro_cells))
                remaining += db.Region(iterator)
            if not remaining.interacting(region).is_empty():
                raise RuntimeError(f"{instance}/{port} still touches a wire after its vias were lifted")
            return f"{instance}/{port}: {len(lifted)} vias lifted", [f"open {net}"]
    raise RuntimeError("no cell pin of a matched net with vias on M1 was found")


# ---------------------------------------------------------------------------
# Ports: neighbouring pins of matched nets
# ---------------------------------------------------------------------------
def port_pair(layout, top, layer_map, module, macro_cells, dirty):
    """Two neighbouring port pins on one layer, each with one label."""
    port_bits = set()
    for port in module.ports:
        if port in module.vectors:
            high, low = module.vectors[port]
            step = -1 if high >= low else 1
            port_bits.update(f"{port}[{bit}]" for bit in range(high, low + step, step))
        else:
            port_bits.add(port)

    for layer in sorted(name for name in layer_map if re.fullmatch(r"M\d+", name)):
        label_index = layout.find_layer(*layer_map[layer + ".LABEL"])
        pin_index = layout.find_layer(*layer_map[layer + ".PIN"])
        if label_index is None or pin_index is None:
            continue
        labels = defaultdict(list)
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels[shape.text.string].append(shape)
        pins = [shape.bbox() for shape in top.shapes(pin_index).each() if not shape.is_text()]
        candidates = []
        for name, shapes in labels.items():
            if len(shapes) != 1 or name not in port_bits or name in dirty:
                continue
            point = shapes[0].text.trans.disp
            boxes = [box for box in pins if box.contains(point)]
            if len(boxes) == 1:
                candidates.append((boxes[0], name, shapes[0]))
        candidates.sort(key=lambda item: (item[0].bottom, item[0].left))
        for (first, first_name, first_label), (second, second_name, second_label) in zip(candidates, candidates[1:]):
            if (first.bottom, first.top) != (second.bottom, second.top) or first.right >= second.left:
                continue
            gap = db.Box(first.right, first.bottom, second.left, first.top)
            between = [box for box in pins if box.overlaps(gap)]
            if between:
                continue
            iterator = top.begin_shapes_rec_touching(layout.find_layer(*layer_map[layer]), gap)
            iterator.unselect_cells(macro_cells)
            if not iterator.at_end():
                continue
            return layer, first, first_name, first_label, second, second_name, second_label
    raise RuntimeError("no two neighbouring port pins of matched nets were found")


def bridge_ports(layout, top, layer_map, module, macro_cells, dirty):
    layer, first, first_name, _, second, second_name, _ = port_pair(
        layout, top, layer_map, module, macro_cells, dirty)
    metal = layout.find_layer(*layer_map[layer])
    top.shapes(metal).insert(db.Box(first.left, first.bottom, second.right, first.top))
    return f"{first_name} and {second_name} joined on {layer}", [f"short {first_name} {second_name}"]


def swap_labels(layout, top, layer_map, module, macro_cells, dirty):
    layer, _, first_name, first_label, _, second_name, second_label = port_pair(
        layout, top, layer_map, module, macro_cells, dirty)
    first_text, second_text = first_label.text, second_label.text
    first_label.text = db.Text(second_name, first_text.trans)
    second_label.text = db.Text(first_name, second_text.trans)
    return f"labels {first_name} and {second_name} exchanged on {layer}", [f"short {first_name} {second_name}"]


# ---------------------------------------------------------------------------
# Stale view: one partition pin moved in its LEF
# ---------------------------------------------------------------------------
def stale_view(lef, output):
    with open(lef) as source:
        lines = source.readlines()
    macro = pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["USE", "SIGNAL"] and pin:
            for rect in range(number, len(lines)):
                fields = lines[rect].split()
                if fields[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                    # Half a micron along the edge, so the LEF no longer matches the block's GDS
                    lines[rect] = f"        RECT  {x1 + 0.5:.3f} {y1:.3f} {x2 + 0.5:.3f} {y2:.3f} ;\n"
                    with open(output, "w") as target:
                        target.writelines(lines)
                    return f"{macro} pin {pin} moved by 0.5 um in {output}", [f"views {macro}"]
    raise RuntimeError(f"{lef}: no signal pin")


# ---------------------------------------------------------------------------
# Netlist with a behavioural line
# ---------------------------------------------------------------------------
def broken_netlist(netlist, output):
    with open(netlist) as source:
        text = source.read()
    position = text.rindex("endmodule")
    with open(output, "w") as target:
        target.write(text[:position] + " always @(posedge clk) scan_out[0] <= scan_in[0];\n" + text[position:])
    return f"an always block added before endmodule in {output}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow_home}/platforms/asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["cut_pin", "bridge_ports", "swap_labels", "stale_view",
                                         "absent_lef", "broken_netlist"])
    parser.add_argument("--top", default="illite_ioc")
    parser.add_argument("--gds", default="build/illite_ioc/final/final.gds")
    parser.add_argument("--netlist", default="build/illite_ioc/final/final.v")
    parser.add_argument("--layer-map", default=f"{platform}/KLayout/asap7.lyt")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--block-lef", action="append", required=True, help="the slice's first")
    parser.add_argument("--findings", required=True, help="findings of the run on the unchanged inputs")
    parser.add_argument("--dir", required=True, help="folder of the bad inputs and expect.txt")
    args = parser.parse_args()
    if args.lef is None:
        args.lef = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    os.makedirs(args.dir, exist_ok=True)

    # The check must stop on a view that is not there or a line it cannot read
    if args.case == "absent_lef":
        change, expected = "no file written", []
    elif args.case == "broken_netlist":
        change, expected = broken_netlist(args.netlist, os.path.join(args.dir, "final.v")), []
    elif args.case == "stale_view":
        change, expected = stale_view(args.block_lef[0], os.path.join(args.dir, os.path.basename(args.block_lef[0])))
    else:
        dirty = named_nets(args.findings)
        layer_map = read_layer_map(args.layer_map)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        cells = {}
        for path in args.lef:
            read_macros(path, layout.dbu, cells)
        blocks = {}
        for path in args.block_lef:
            read_macros(path, layout.dbu, blocks)
        macro_cells = [layout.cell(name).cell_index() for name in list(cells) + list(blocks) if layout.cell(name)]
        module = read_verilog(args.netlist)[args.top]
        if args.case == "cut_pin":
            change, expected = cut_pin(layout, top, cells, blocks, module, layer_map, dirty)
        elif args.case == "bridge_ports":
            change, expected = bridge_ports(layout, top, layer_map, module, macro_cells, dirty)
        else:
            change, expected = swap_labels(layout, top, layer_map, module, macro_cells, dirty)
        layout.write(os.path.join(args.dir, "final.gds"))

    with open(os.path.join(args.dir, "expect.txt"), "w") as output:
        output.writelines(line + "\n" for line in expected)
    print(f"{args.case}: {change}")


if __name__ == "__main__":
    main()
