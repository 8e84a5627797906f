# Placement picture from a DEF: klayout -b -r flow/layout_picture.py -rd def=FILE -rd png=FILE -rd lefs="FILES"
# LEF paths must be absolute, because klayout reads them from the DEF's folder.
import re
import klayout.db as db
import klayout.lay as lay

# Cell sizes from the LEFs, because the reader leaves standard cells empty
sizes = {}
for lef in lefs.split():
    with open(lef) as file:
        text = file.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = "instance"
source = db.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# One box per instance, by kind
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("placement")
kinds = {
    "outline": (picture.layer(1, 0), 0x000000, 0x000000),
    "macro": (picture.layer(2, 0), 0x7f7f7f, 0xc8c8c8),
    "cell": (picture.layer(3, 0), 0x1f4fbf, 0x4f7fdf),
    "pinned": (picture.layer(4, 0), 0xc01010, 0xe04040),
}
outline = source.find_layer(db.LayerInfo("OUTLINE"))
cell.shapes(kinds["outline"][0]).insert(top.bbox_per_layer(outline))
unit = 1 / source.dbu
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130") or "tapvpwrvgnd" in name or "fill" in name:
        continue
    if name.startswith("sky130_sram"):
        kind = "macro"
    elif "u_pin_drv" in str(instance.property("instance")) or "read_data" in str(instance.property("instance")):
        kind = "pinned"
    else:
        kind = "cell"
    width, height = sizes[name]
    box = db.Box(0, 0, round(width * unit), round(height * unit))
    cell.shapes(kinds[kind][0]).insert(box.transformed(instance.trans))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (layer, frame, fill) in kinds.items():
    properties = lay.LayerProperties()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if kind != "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 1200)
