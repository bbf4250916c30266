# ============================================================================
# image_congestion.py : global route congestion picture per GCell
# ============================================================================

import argparse

import numpy as np
import matplotlib.pyplot as plt

import image_common as common

DIRECTIONS = ("HORIZONTAL", "VERTICAL")


# ----------------------------------------------------------------------------
# GCell usage
# ----------------------------------------------------------------------------

def congestion(database, block):
    """Usage and capacity per GCell, summed over the routing layers of each direction.

    The global router stores usage as capacity less the tracks that are still
    free, so the layer adjustment and blockages count as used and a GCell
    overflows above 100 %.
    """
    grid = block.getGCellGrid()
    if grid is None:
        raise common.InputError("no GCell grid, so the database was not globally routed")
    xs, ys = grid.getGridX(), grid.getGridY()
    if len(xs) < 2 or len(ys) < 2:
        raise common.InputError("empty GCell grid")

    usage    = {direction: np.zeros((len(ys), len(xs))) for direction in DIRECTIONS}
    capacity = {direction: np.zeros((len(ys), len(xs))) for direction in DIRECTIONS}
    overflow = np.zeros((len(ys), len(xs)), dtype=bool)
    layers   = {direction: [] for direction in DIRECTIONS}
    for layer in database.getTech().getLayers():
        if layer.getType() != "ROUTING" or layer.getDirection() not in DIRECTIONS:
            continue
        used  = np.array([[grid.getUsage(layer, column, row) for column in range(len(xs))] for row in range(len(ys))])
        total = np.array([[grid.getCapacity(layer, column, row) for column in range(len(xs))] for row in range(len(ys))])
        if not total.any():
            continue
        usage[layer.getDirection()]    += used
        capacity[layer.getDirection()] += total
        overflow |= used > total
        layers[layer.getDirection()].append(layer.getName())
    if not any(layers.values()) or not any(usage[direction].any() for direction in DIRECTIONS):
        raise common.InputError("the GCell grid holds no usage, so the database was not globally routed")

    edges_x = np.append(np.array(xs, dtype=float), block.getDieArea().xMax())
    edges_y = np.append(np.array(ys, dtype=float), block.getDieArea().yMax())
    return usage, capacity, overflow, layers, edges_x, edges_y


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database, block = common.load(args.database)
    floorplan = common.Floorplan(block, args.database)
    usage, capacity, overflow, layers, edges_x, edges_y = congestion(database, block)
    dbu = floorplan.dbu

    # GCells under macros are full on the blocked layers, so they are drawn
    # grey and left out of the figures.
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2 / dbu
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2 / dbu
    covered = np.zeros(overflow.shape, dtype=bool)
    for _, _, (x0, y0, x1, y1) in floorplan.macros:
        covered |= np.outer((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))

    cell_size = (edges_x[1] - edges_x[0]) / dbu
    subtitle = (f"usage / capacity per {cell_size:g} um GCell, with the layer adjustment and blockages counted as used\n"
                f"{int(overflow.sum())} GCells over capacity on some layer, macros grey and left out of mean and worst")
    canvas, panels = common.figure(floorplan, 2, "global route congestion", subtitle)

    palette = plt.get_cmap("turbo").copy()
    palette.set_over("magenta")
    palette.set_bad("0.8")
    for axes, direction in zip(panels, DIRECTIONS):
        with np.errstate(divide="ignore", invalid="ignore"):
            percent = np.where(capacity[direction] > 0, 100.0 * usage[direction] / capacity[direction], np.nan)
        floorplan.frame(axes)
        image = axes.pcolormesh(edges_x / dbu, edges_y / dbu, np.ma.masked_invalid(percent), cmap=palette,
                                vmin=0, vmax=100, shading="flat", rasterized=True, zorder=1)
        floorplan.draw_macros(axes, fill="0.85", font=6)
        ys, xs = np.nonzero(overflow)
        axes.scatter((edges_x[xs] + edges_x[xs + 1]) / 2 / dbu, (edges_y[ys] + edges_y[ys + 1]) / 2 / dbu,
                     s=10, marker="s", facecolors="none", edgecolors="magenta", linewidths=0.8, zorder=6)
        outside = percent[~covered]
        axes.set_title(f"{direction.lower()} layers {', '.join(layers[direction])}: "
                       f"mean {np.nanmean(outside):.0f} %, worst GCell {np.nanmax(outside):.0f} %", fontsize=10)

    bar = canvas.colorbar(image, ax=panels, shrink=0.6, pad=0.01, extend="max")
    bar.set_label("usage / capacity (%), magenta above 100 %")
    common.save(canvas, args.out)


if __name__ == "__main__":
    main()
