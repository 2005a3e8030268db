#!/usr/bin/env python3
"""Abstract and layout pins against the database."""
import collections
import re
import sys

import klayout.db as kdb

if len(sys.argv) != 5:
    sys.exit("usage: check_views.py DATABASE_PINS_TSV LEF GDS LAYER_MAP_LYT")
pins_file, lef_file, gds_file, layer_map_file = sys.argv[1:]


def box_nm(box, dbu):
    values = [box.left * dbu * 1000, box.bottom * dbu * 1000, box.right * dbu * 1000, box.top * dbu * 1000]
    rounded = [round(value) for value in values]
    if any(abs(value - whole) > 1e-6 for value, whole in zip(values, rounded)):
        raise SystemExit(f"check_views: {box} is off the 1 nm grid")
    return tuple(rounded)


def pin_shapes(layout, layer_names):
    """{pin: sorted [(layer, box)]} from the shapes that carry the pin name as property 1."""
    cell = layout.top_cell()
    shapes = collections.defaultdict(list)
    for index in layout.layer_indexes():
        layer = layer_names(layout.get_info(index))
        if layer is None:
            continue
        for shape in cell.shapes(index).each():
            if not shape.is_box() and not shape.is_polygon():
                continue
            name = shape.property(1)
            if name is None:
                raise SystemExit(f"check_views: pin shape {shape} on {layer} has no name")
            if shape.is_polygon() and not shape.polygon.is_box():
                raise SystemExit(f"check_views: pin {name} on {layer} is not a rectangle")
            shapes[str(name)].append((layer, box_nm(shape.bbox(), layout.dbu)))
    return {name: sorted(found) for name, found in shapes.items()}


def outline(layout, wanted):
    cell = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if wanted(layout.get_info(index)):
            boxes += [box_nm(shape.bbox(), layout.dbu) for shape in cell.shapes(index).each()]
    if len(boxes) != 1:
        raise SystemExit(f"check_views: {len(boxes)} outline shapes, one expected")
    return boxes[0]


# Read the database's pins
database = collections.defaultdict(list)
database_outline = None
with open(pins_file) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise SystemExit(f"check_views: unparsed line in {pins_file}: {line!r}")
        name, layer, *corners = fields
        box = tuple(int(value) for value in corners)
        if name == "outline":
            database_outline = box
        else:
            database[name].append((layer, box))
database = {name: sorted(found) for name, found in database.items()}
if database_outline is None or not database:
    raise SystemExit(f"check_views: {pins_file} holds no outline or no pin")
print(f"check_views: database outline {database_outline} nm, {len(database)} pins")

# Read the GDS layer numbers of the pin and outline layers from the kit's layer map
with open(layer_map_file) as handle:
    text = handle.read()
gds_layers = {}
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
    gds_layers[(int(layer), int(datatype))] = name
if not any(name.endswith(".PIN") for name in gds_layers.values()) or "DIEAREA" not in gds_layers.values():
    raise SystemExit(f"check_views: no pin or outline layer in {layer_map_file}")

# Read the abstract
lef = kdb.Layout()
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.produce_cell_outlines = True
config.produce_lef_pins = True
config.produce_pin_props = True
config.pin_property_name = 1
options.lefdef_config = config
lef.read(lef_file, options)
lef_pins = pin_shapes(lef, lambda info: info.name[:-4] if info.name.endswith(".PIN") else None)
lef_outline = outline(lef, lambda info: info.name == "OUTLINE")
print(f"check_views: abstract {lef_file}: outline {lef_outline} nm, {len(lef_pins)} pins")

# Read the layout
gds = kdb.Layout()
gds.read(gds_file)
if len(gds.top_cells()) != 1 or gds.top_cell().name != "rxl_top":
    raise SystemExit(f"check_views: {gds_file} has top cells {[cell.name for cell in gds.top_cells()]}, rxl_top expected")


def gds_pin_layer(info):
    name = gds_layers.get((info.layer, info.datatype), "")
    return name[:-4] if name.endswith(".PIN") else None


gds_pins = pin_shapes(gds, gds_pin_layer)
gds_outline = outline(gds, lambda info: gds_layers.get((info.layer, info.datatype)) == "DIEAREA")
print(f"check_views: layout {gds_file}: outline {gds_outline} nm, {len(gds_pins)} pins")

# Compare each view with the database
faults = 0
for view, pins, view_outline in (("abstract", lef_pins, lef_outline), ("layout", gds_pins, gds_outline)):
    if view_outline != database_outline:
        print(f"FAIL {view} outline {view_outline} nm, database {database_outline} nm")
        faults += 1
    listed = 0
    for name in sorted(set(database) | set(pins)):
        if database.get(name) == pins.get(name):
            continue
        faults += 1
        listed += 1
        if listed <= 20:
            print(f"FAIL {view} pin {name}: {pins.get(name, 'missing')}, database {database.get(name, 'missing')}")
    shapes = sum(len(found) for found in pins.values())
    print(f"check_views: {view}: {len(pins)} pins with {shapes} shapes, {listed} differ from the database")
if faults:
    sys.exit(f"check_views: {faults} differences between the views and the database")
print("check_views: outline and every pin's layer and position agree in the database, abstract and layout")
