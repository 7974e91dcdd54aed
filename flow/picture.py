# Layout picture of the final GDS, and the KLayout drawing shared by the other pictures
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

LABEL = (1000, 0)

# Black is 0 with the alpha byte set, since a colour of 0 picks one from the palette
OPAQUE = 0xff000000


def macro_label(name):
    name = name.replace("\\", "")
    directory = re.search(r"bank_macros\[(\d+)\]\.way_macro\[(\d+)\]", name)
    if directory:
        return f"b{directory.group(1)} w{directory.group(2)}"
    pool = re.search(r"pool\.(low|high)_half", name)
    if pool:
        return f"pool {pool.group(1)[:2]}"
    return name


def text(shapes, string, x, y, size, centred=False):
    label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    label.size = size
    if centred:
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignCenter
    shapes.insert(label)


def plate(string, centre, size):
    # The sans font advances about 0.95 of the text size per character
    half_width = 0.5 * (0.95 * size * len(string) + size)
    return kdb.DBox(centre.x - half_width, centre.y - 0.8 * size, centre.x + half_width, centre.y + 0.8 * size)


def style(view, source, color, fill=True, pattern=0, width=1, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = OPAQUE | color
    properties.frame_color = OPAQUE | (color if frame is None else frame)
    # Pattern 1 is hollow
    properties.dither_pattern = pattern if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def new_view(path):
    view = lay.LayoutView()
    settings = {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                "text-font": "2", "text-color": "#000000", "apply-text-trans": "true", "text-point-mode": "false"}
    for key, value in settings.items():
        view.set_config(key, value)
    view.load_layout(str(path), False)
    return view


def save(view, picture, box, width=1600):
    view.max_hier()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(str(picture), width, height, 0, 2, 0, box, False)
    print(f"picture: {picture}, {width} x {height} px")


def render(layout, picture, box, styles):
    # Texts keep their size through GDS but not through OASIS. The view lists every layer of
    # the file even when asked not to, so the list is cleared. The last style is drawn on top.
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "picture.gds"
        layout.write(str(path))
        view = new_view(path)
        view.clear_layers()
        for source, arguments in styles:
            style(view, source, **arguments)
        save(view, picture, box)


def layer_sources(layer_props, names):
    sources = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", Path(layer_props).read_text(), re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+) drawing\s*</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)@", entry)
        if name and source and name.group(1) in names:
            sources[name.group(1)] = (int(source.group(1)), int(source.group(2)))
    missing = [name for name in names if name not in sources]
    if missing:
        sys.exit(f"picture: no {', '.join(missing)} in {layer_props}")
    return sources


def macro_size(lef):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
    return float(size.group(1)), float(size.group(2))


def main(gds, layer_props, picture):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    sources = layer_sources(layer_props, ["M2", "M3", "M4", "M5", "M6", "M7"])

    # Macros are empty cells in the stream, so their outlines come from the platform's LEF
    # beside the layer properties, and their names from the DEF instance name property.
    lef_folder = Path(layer_props).resolve().parents[1] / "lef"
    macros = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and (lef_folder / f"{cell.name}.lef").exists():
            width, height = macro_size(lef_folder / f"{cell.name}.lef")
            box = instance.dcplx_trans * kdb.DBox(0, 0, width, height)
            macros.append((box, macro_label(str(instance.property(1) or cell.name))))
    if not macros:
        sys.exit(f"picture: no macros found in {gds}")
    print(f"picture: {len(macros)} macros")

    # Two panels, M2 to M4 below and M5 to M7 above, each with the outline and the macros
    picture_layout = kdb.Layout()
    picture_layout.dbu = layout.dbu
    picture_top = picture_layout.create_cell(top.name)
    outline = picture_top.shapes(picture_layout.layer(1001, 0))
    macro_frames = picture_top.shapes(picture_layout.layer(1002, 0))
    plates = picture_top.shapes(picture_layout.layer(1003, 0))
    labels = picture_top.shapes(picture_layout.layer(*LABEL))
    upper = die.height() + 16.0
    styles = []
    for names, offset in ((["M2", "M3", "M4"], 0.0), (["M5", "M6", "M7"], upper)):
        shift = kdb.DTrans(kdb.DVector(0, offset))
        x = die.left
        for name, color in zip(names, [0x6fa8dc, 0x93c47d, 0xf6b26b]):
            number, datatype = sources[name]
            shapes = picture_top.shapes(picture_layout.layer(number, datatype))
            shapes.insert(kdb.Region(top.begin_shapes_rec(layout.layer(number, datatype))).transformed(shift.to_itype(layout.dbu)))
            shapes.insert(kdb.DBox(x, die.top + offset + 2.0, x + 4.0, die.top + offset + 6.0))
            text(labels, name, x + 5.0, die.top + offset + 2.0, 4.5)
            styles.append((f"{number}/{datatype}", {"color": color}))
            x += 20.0
        text(labels, "routing and supplies", x, die.top + offset + 2.0, 4.5)
        outline.insert(shift * die)
        for box, label in macros:
            centre = shift * box.center()
            macro_frames.insert(shift * box)
            plates.insert(plate(label, centre, 3.0))
            text(labels, label, centre.x, centre.y, 3.0, centred=True)
    text(labels, f"{top.name} routed ({Path(gds).name})", die.left, die.top + upper + 9.0, 5.0)

    styles += [("1002/0", {"color": 0x202020, "fill": False, "width": 3}),
               ("1003/0", {"color": 0xffffff, "frame": 0x202020}),
               ("1001/0", {"color": 0x000000, "fill": False, "width": 2}),
               (f"{LABEL[0]}/{LABEL[1]}", {"color": 0x000000})]
    box = kdb.DBox(die.left - 4.0, die.bottom - 4.0, die.right + 4.0, die.top + upper + 16.0)
    render(picture_layout, picture, box, styles)

if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture.py GDS LAYER_PROPERTIES PICTURE")
    for path in sys.argv[1:3]:
        if not Path(path).is_file():
            sys.exit(f"picture: no file {path}")
    main(*sys.argv[1:4])
