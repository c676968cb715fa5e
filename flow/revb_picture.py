import os
import tempfile

import pya

# An ECO on its routed layout (revision B's, or the base's of release 1.4): the cells it added,
# the delay cells for hold, the spare groups and ID straps, where the gates it removed stood in
# release 1.1, and the nets it routed or that the router reworked. Run through 'make revb-picture'
# or 'make spare-picture' with def_file, release_def, removed_cells, rerouted_nets, reworked_nets,
# macro_master, prefix (the stage's name prefix) and png_file. Groups with nothing in them are
# left out of the legend.
COLOURS = {
    "macros": 0x808080,
    "nets routed by the stage": 0x1f77b4,
    "nets reworked by the router": 0xff7f0e,
    "gates removed (release 1.1 place)": 0x2ca02c,
    "cone cells added": 0xd62728,
    "delay cells added": 0x9467bd,
    "spare groups": 0x17becf,
    "ID straps": 0x000000,
}


def names(path):
    with open(path) as file:
        found = {line.strip().replace("\\", "") for line in file if line.strip() and not line.startswith("#")}
    if not found:
        raise RuntimeError(f"{path}: no names")
    return found


def load(path):
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
    lefdef.produce_cell_outlines = False
    lefdef.instance_property_name = "inst"
    lefdef.net_property_name = "net"
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def instance_boxes(layout):
    """Each placed instance's name, box in um and master."""
    boxes = {}
    for instance in layout.top_cell().each_inst():
        name = None
        for pair in layout.properties(instance.prop_id) if instance.prop_id else []:
            if str(pair[0]) == "inst":
                name = str(pair[1])
        if name is not None:
            boxes[name.replace("\\", "")] = (instance.dbbox(), instance.cell.name)
    if not boxes:
        raise RuntimeError("no instance names read from the DEF")
    return boxes


def main():
    layout = load(def_file)
    release = load(release_def)
    removed = names(removed_cells)
    routed = names(rerouted_nets)
    reworked = names(reworked_nets)

    picture = pya.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell("revb")
    layers = {label: picture.layer(index + 1, 0, label) for index, label in enumerate(COLOURS)}
    counts = dict.fromkeys(COLOURS, 0)

    boxes = instance_boxes(layout)
    for name, (box, master) in boxes.items():
        if master == macro_master:
            label = "macros"
        elif name.startswith(f"{prefix}_hold_"):
            label = "delay cells added"
        elif name.startswith(f"{prefix}_"):
            label = "cone cells added"
        elif name.startswith("spare_g"):
            label = "spare groups"
        elif ".u_strap." in name:
            label = "ID straps"
            box = box.enlarged(1.0, 1.0)
        else:
            continue
        top.shapes(layers[label]).insert(box)
        counts[label] += 1
    release_boxes = instance_boxes(release)
    missing = sorted(removed - set(release_boxes))
    if missing:
        raise RuntimeError(f"removed gates not in the release DEF: {missing[:5]}")
    for name in removed:
        top.shapes(layers["gates removed (release 1.1 place)"]).insert(release_boxes[name][0])
        counts["gates removed (release 1.1 place)"] += 1

    # Wires carry their net's name as a property; the stage's nets and the router's reworks are
    # copied onto their own layers.
    wanted = {name: "nets routed by the stage" for name in routed}
    wanted.update({name: "nets reworked by the router" for name in reworked})
    seen = set()
    for index in layout.layer_indexes():
        for shape in layout.top_cell().shapes(index).each():
            if not shape.prop_id:
                continue
            for pair in layout.properties(shape.prop_id):
                net = str(pair[1]).replace("\\", "") if str(pair[0]) == "net" else None
                if net in wanted:
                    top.shapes(layers[wanted[net]]).insert(shape.dbbox())
                    seen.add(net)
    for label, group in (("nets routed by the stage", routed), ("nets reworked by the router", reworked)):
        counts[label] = len(group & seen)
    if not counts["macros"]:
        raise RuntimeError(f"no instance of {macro_master} found in the DEF")
    if not counts["nets routed by the stage"]:
        raise RuntimeError("no wire of the routed nets found in the DEF")

    die = layout.top_cell().dbbox()
    top.shapes(picture.layer(100, 0, "die")).insert(die)
    text = picture.layer(101, 0, "legend")
    for index, label in enumerate(label for label in COLOURS if counts[label]):
        x = die.left + (index % 3) * 56.0
        y = die.bottom - 8.0 - (index // 3) * 6.0
        top.shapes(layers[label]).insert(pya.DBox(x, y, x + 4.0, y + 4.0))
        top.shapes(text).insert(pya.DText(f"{label} ({counts[label]})", x + 6.0, y + 0.5))

    view = pya.LayoutView()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.oas")
        picture.write(path)
        view.load_layout(path, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "2.5")
    labels = {picture.get_info(index).layer: picture.get_info(index).name for index in picture.layer_indexes()}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        label = labels.get(properties.source_layer, "")
        if label in COLOURS:
            properties.fill_color = properties.frame_color = COLOURS[label]
            properties.dither_pattern = 1 if label == "macros" else 0
        else:
            properties.fill_color = properties.frame_color = 0x000000
            properties.dither_pattern = 1
        layer.next()
    view.zoom_box(pya.DBox(die.left - 2.0, die.bottom - 22.0, die.right + 2.0, die.top + 2.0))
    view.save_image(png_file, 1200, 760)
    print("ECO PICTURE " + ", ".join(f"{label} {count}" for label, count in counts.items()))


main()
