"""Draws the window of a metal-only change as SVG: the wiring that both layouts hold in grey, and per
layer the shapes that the change adds (filled) and removes (red outline).

klayout -zz -r scripts/change_picture.py -rd record=A.gds -rd changed=B.gds -rd window=W -rd svg=OUT
where W holds the window as "x0 y0 x1 y1" in database units of the DEF (1000 per um)."""
import pya

# the kit's GDS numbers of the drawn routing layers that a metal-only change may touch
LAYERS = [("Metal1", 8, "#1f77b4"), ("Metal2", 10, "#2ca02c"), ("Metal3", 30, "#ff7f0e"), ("Metal4", 50, "#9467bd")]
WIDTH_PX = 1400


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def region(layout, gds_layer, box):
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        raise SystemExit(f"change_picture: no layer {gds_layer}/0 in the GDS")
    top = layout.top_cell()
    found = pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)
    found.merge()
    return found


def polygons(found, to_px):
    for polygon in found.each():
        points = " ".join(f"{x:.1f},{y:.1f}" for x, y in (to_px(point) for point in polygon.to_simple_polygon().each_point()))
        yield points


record_layout = load(record)
changed_layout = load(changed)
if abs(record_layout.dbu - changed_layout.dbu) > 1e-12:
    raise SystemExit("change_picture: the two GDS files differ in database unit")
x0, y0, x1, y1 = (int(value) for value in open(window).read().split())
scale = 0.001 / record_layout.dbu
box = pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
px = WIDTH_PX / box.width()
height_px = box.height() * px


def to_px(point):
    return (point.x - box.left) * px, height_px - (point.y - box.bottom) * px


parts = []
counts = []
for name, gds_layer, colour in LAYERS:
    old = region(record_layout, gds_layer, box)
    new = region(changed_layout, gds_layer, box)
    added = new - old
    removed = old - new
    counts.append(f"{name}: +{added.area() * record_layout.dbu ** 2:.1f} um2, -{removed.area() * record_layout.dbu ** 2:.1f} um2")
    if name != "Metal1":
        for points in polygons(old & new, to_px):
            parts.append(f'<polygon points="{points}" fill="#d0d0d0" fill-opacity="0.5" stroke="none"/>')
    for points in polygons(added, to_px):
        parts.append(f'<polygon points="{points}" fill="{colour}" fill-opacity="0.85" stroke="{colour}" stroke-width="0.5"/>')
    for points in polygons(removed, to_px):
        parts.append(f'<polygon points="{points}" fill="none" stroke="#d62728" stroke-width="1.5"/>')

legend_y = height_px + 24
legend = [f'<text x="8" y="{legend_y:.0f}" font-size="15">Metal-only change, window {box.width() * record_layout.dbu:.1f} x '
          f'{box.height() * record_layout.dbu:.1f} um at ({x0 / 1000:.1f}, {y0 / 1000:.1f}) um: grey, Metal2 to Metal4 of both '
          'layouts; filled, added wiring; red outline, removed wiring</text>']
x = 8
for (name, _, colour), count in zip(LAYERS, counts):
    legend.append(f'<rect x="{x}" y="{legend_y + 12:.0f}" width="14" height="14" fill="{colour}"/>')
    legend.append(f'<text x="{x + 20}" y="{legend_y + 24:.0f}" font-size="14">{count}</text>')
    x += 340
with open(svg, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px + 70:.0f}">\n')
    handle.write(f'<rect width="100%" height="100%" fill="white"/>\n')
    handle.write("\n".join(parts + legend))
    handle.write("\n</svg>\n")
print("\n".join(counts))
