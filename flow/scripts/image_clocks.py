# ============================================================================
# image_clocks.py : clock tree pictures, one per clock domain
# ============================================================================

import argparse
import collections
import os
import re

import matplotlib.colors as colors
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle

import image_common as common

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
GATE     = re.compile(r"^ICG")
BUFFER   = re.compile(r"^(BUF|HB|INV|CKINV)")

Cell = collections.namedtuple("Cell", "x y level kind")
Tree = collections.namedtuple("Tree", "root origin cells edges sinks joins")


def position(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace(block, root, owners):
    """Breadth first from a clock port through every cell that is not a register or macro.

    A cell already reached from an earlier root is recorded as a join and not
    followed again, so that scan_clk stops where it enters a functional tree.
    """
    port = block.findBTerm(root)
    if port is None or port.getNet() is None:
        raise common.InputError(f"no clock port {root}")
    found, x, y = port.getFirstPinLocation()
    if not found:
        raise common.InputError(f"clock port {root} has no pin")

    cells, edges, sinks, joins = {}, [], [], []
    waiting = collections.deque([(port.getNet(), (x, y), 0)])
    seen = set()
    while waiting:
        net, source, level = waiting.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst   = iterm.getInst()
            master = inst.getMaster().getName()
            if not inst.isPlaced():
                raise common.InputError(f"clock {root} reaches {common.plain(inst.getName())}, which is not placed")
            target = position(iterm)
            name   = inst.getName()
            if inst.getMaster().isBlock() or REGISTER.match(master):
                sinks.append(target)
                edges.append((source, target, level, True))
                continue
            if owners.get(name, root) != root:
                joins.append((target, owners[name]))
                edges.append((source, target, level, False))
                continue
            edges.append((source, target, level, False))
            if name in cells:
                continue
            owners[name] = root
            kind = "gate" if GATE.match(master) else "buffer" if BUFFER.match(master) else "logic"
            cells[name] = Cell(target[0], target[1], level + 1, kind)
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    waiting.append((output.getNet(), position(output), level + 1))
    if not sinks and not joins:
        raise common.InputError(f"clock {root} reaches no register, macro or other tree")
    return Tree(root, (x, y), cells, edges, sinks, joins)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

MARKERS = {
    "buffer": dict(marker="o", s=16, linewidths=0.3, edgecolors="black"),
    "gate":   dict(marker="D", s=60, linewidths=1.0, edgecolors="black"),
    "logic":  dict(marker="s", s=60, linewidths=1.0, edgecolors="black"),
}


def extent(sinks, floorplan, margin=4.0):
    """Bounding box of the clock pins, widened to the die's aspect and kept on the die."""
    dbu = floorplan.dbu
    xs = [x / dbu for x, _ in sinks]
    ys = [y / dbu for _, y in sinks]
    x0, y0, x1, y1 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    dx0, dy0, dx1, dy1 = floorplan.die
    aspect = (dy1 - dy0) / (dx1 - dx0)
    width, height = max(x1 - x0, (y1 - y0) / aspect), max(y1 - y0, (x1 - x0) * aspect)
    area = (x1 - x0) * (y1 - y0) / ((dx1 - dx0) * (dy1 - dy0))
    x0 = min(max(dx0, (x0 + x1 - width) / 2), dx1 - width)
    y0 = min(max(dy0, (y0 + y1 - height) / 2), dy1 - height)
    return (x0, y0, x0 + width, y0 + height), area


def draw_tree(axes, floorplan, trees, palette, norm, font, whole):
    dbu = floorplan.dbu
    floorplan.frame(axes)
    floorplan.draw_macros(axes, fill="0.92", font=font, zorder=1)
    floorplan.draw_regions(axes, colour="0.45", font=font)

    # Leaf nets stay grey, so that the trunk levels show through.
    edges  = [edge for tree in trees for edge in tree.edges]
    leaves = [[(x0 / dbu, y0 / dbu), (x1 / dbu, y1 / dbu)] for (x0, y0), (x1, y1), _, leaf in edges if leaf]
    trunks = [[(x0 / dbu, y0 / dbu), (x1 / dbu, y1 / dbu)] for (x0, y0), (x1, y1), _, leaf in edges if not leaf]
    levels = [level for _, _, level, leaf in edges if not leaf]
    axes.add_collection(LineCollection(leaves, colors="0.55", linewidths=0.3, alpha=0.5, zorder=2))
    axes.add_collection(LineCollection(trunks, colors=palette(norm(levels)), linewidths=1.3, zorder=3))

    sinks = [sink for tree in trees for sink in tree.sinks]
    axes.scatter([x / dbu for x, _ in sinks], [y / dbu for _, y in sinks], s=1.5, color="0.2",
                 linewidths=0, zorder=4)
    cells = [cell for tree in trees for cell in tree.cells.values()]
    for kind, style in MARKERS.items():
        chosen = [cell for cell in cells if cell.kind == kind]
        if chosen:
            axes.scatter([cell.x / dbu for cell in chosen], [cell.y / dbu for cell in chosen],
                         c=[cell.level for cell in chosen], cmap=palette, norm=norm, zorder=6, **style)

    for tree in trees:
        x, y = tree.origin[0] / dbu, tree.origin[1] / dbu
        axes.scatter([x], [y], marker="*", s=260, color="black", zorder=7, clip_on=not whole)
        name = axes.annotate(tree.root, (x, y), xytext=(9, 5), textcoords="offset points", ha="left",
                             va="bottom", fontsize=9, fontweight="bold", zorder=8)
        name.set_in_layout(False)
        for (jx, jy), owner in tree.joins:
            axes.scatter([jx / dbu], [jy / dbu], marker="o", s=220, facecolors="none", edgecolors="red",
                         linewidths=1.8, zorder=8)
            name = axes.annotate(f"into {owner}", (jx / dbu, jy / dbu), xytext=(6, 6), textcoords="offset points",
                                 fontsize=8, color="red", fontweight="bold", zorder=8)
            name.set_in_layout(False)


def draw(floorplan, trees, path):
    dbu = floorplan.dbu
    cells = [cell for tree in trees for cell in tree.cells.values()]
    sinks = [sink for tree in trees for sink in tree.sinks]
    joins = [join for tree in trees for join in tree.joins]
    if not sinks:
        raise common.InputError(f"clock {' + '.join(tree.root for tree in trees)} reaches no register or macro")
    depth  = max([cell.level for cell in cells] + [1])
    counts = collections.Counter(cell.kind for cell in cells)

    # A tree that covers a small part of the die gets a second, zoomed panel.
    zoom, share = extent(sinks, floorplan)
    zoomed = share < 0.2

    roots = " + ".join(tree.root for tree in trees)
    subtitle = (f"{counts['buffer']} buffers and inverters, {counts['gate']} clock gates, "
                f"{counts['logic']} other clock cells, {len(sinks)} register and macro clock pins, {depth} levels")
    canvas, panels = common.figure(floorplan, 2 if zoomed else 1, f"clock tree {roots}: nets by driver level", subtitle)

    palette = plt.get_cmap("turbo")
    norm = colors.BoundaryNorm([level - 0.5 for level in range(depth + 2)], palette.N)
    for index, axes in enumerate(panels):
        draw_tree(axes, floorplan, trees, palette, norm, font=6, whole=index == 0)
    if zoomed:
        zx0, zy0, zx1, zy1 = zoom
        panels[0].add_patch(Rectangle((zx0, zy0), zx1 - zx0, zy1 - zy0, fill=False, edgecolor="blue",
                                      linewidth=1.2, zorder=9))
        panels[1].set_xlim(zx0, zx1)
        panels[1].set_ylim(zy0, zy1)
        panels[1].set_title("blue frame enlarged", fontsize=10)

    bar = canvas.colorbar(plt.cm.ScalarMappable(norm=norm, cmap=palette), ax=panels, shrink=0.5, pad=0.01,
                          ticks=range(depth + 1))
    bar.set_label("level (cells from the port, 0 = port)")

    legend = [
        Line2D([], [], marker="o", linestyle="none", markerfacecolor="0.7", markeredgecolor="black", label="buffer or inverter"),
        Line2D([], [], marker="D", linestyle="none", markerfacecolor="0.7", markeredgecolor="black", label="clock gate"),
        Line2D([], [], marker="s", linestyle="none", markerfacecolor="0.7", markeredgecolor="black", label="OCC or mux logic"),
        Line2D([], [], marker="*", linestyle="none", color="black", markersize=12, label="clock port"),
        Line2D([], [], color="tab:orange", linewidth=1.3, label="net to tree cells, by driver level"),
        Line2D([], [], color="0.55", linewidth=0.6, label="net to clock pins"),
        Line2D([], [], marker=".", linestyle="none", color="0.2", label="register or macro clock pin"),
    ]
    if joins:
        legend.append(Line2D([], [], marker="o", linestyle="none", markerfacecolor="none", markeredgecolor="red",
                             markersize=11, markeredgewidth=1.8, label="joins another tree there"))
    canvas.legend(handles=legend, loc="outside lower center", ncol=4, fontsize=9, frameon=False)
    common.save(canvas, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--domain", action="append", required=True,
                        help="clock ports of one picture, comma separated, in tracing order")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    _, block = common.load(args.database)
    floorplan = common.Floorplan(block, args.database)

    # All trees are traced first and in the given order, so that a later root
    # stops at the cells of an earlier one.
    owners = {}
    domains = [domain.split(",") for domain in args.domain]
    trees = {root: trace(block, root, owners) for roots in domains for root in roots}
    for roots in domains:
        draw(floorplan, [trees[root] for root in roots],
             os.path.join(args.out_dir, f"clock_{'_'.join(roots)}.png"))


if __name__ == "__main__":
    main()
