# Picture of the metal change: the region of the used spares, with the wires of the changed nets drawn over the layout
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, lyp, def_path, patch, png = sys.argv[1:6]
    box = db.DBox(1160, 20, 1480, 190)

    # changed nets from the patch
    nets = set()
    for line in open(patch):
        fields = line.split("#")[0].split()
        if len(fields) == 4 and fields[0] == "connect":
            nets.add(fields[3])

    # their routed segments from the DEF
    segments = []
    in_nets, current, units = False, None, 1000
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
        if current in nets and ("ROUTED" in stripped or stripped.startswith("NEW")):
            points = []
            parts = stripped.replace("(", " ( ").replace(")", " ) ").split()
            for index, part in enumerate(parts):
                if part == "(" and parts[index - 1] != "RECT":
                    x, y = parts[index + 1], parts[index + 2]
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for first, second in zip(points, points[1:]):
                segments.append((first, second))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    # the layout faint: cell boundaries and Metal3 only
    shown = ("prBoundary", "Metal3.drawing")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = bool(node.name) and node.name.startswith(shown)
        node.dither_pattern = 1
        layers.next()
    layout = view.cellview(0).layout()
    overlay = layout.layer(999, 0)
    top = layout.top_cell()
    for (x0, y0), (x1, y1) in segments:
        path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(1.2 * units))
        top.shapes(overlay).insert(path)
    node = lay.LayerProperties()
    node.source = "999/0"
    node.fill_color = node.frame_color = 0x000000
    node.dither_pattern = 0
    node.name = "changed nets"
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(png, 1600, 850)
    print(f"wrote {png}: {len(nets)} changed nets, {len(segments)} segments")


main()
