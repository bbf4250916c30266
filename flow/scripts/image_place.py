# ============================================================================
# image_place.py : placement picture with cell utilization map
# ============================================================================

import argparse
import math
import re

import numpy as np
from matplotlib.transforms import blended_transform_factory

import image_common as common

REGION_COLOUR = "#ff30e0"


def read_bands(path):
    """Link and switch band widths from the flow settings."""
    common.need_file(path, "settings")
    bands = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(LINK|SWITCH)_BAND_WIDTH\s*=\s*([0-9.]+)\s*$", line)
        if found:
            bands[found[1].lower()] = float(found[2])
    if set(bands) != {"link", "switch"}:
        raise common.InputError(f"{path} sets no LINK_BAND_WIDTH or SWITCH_BAND_WIDTH")
    return bands


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def add_box(grid, box, origin, size, weight=1.0):
    """Adds the area of a box to every bin it covers."""
    x0, y0, x1, y1 = box
    ox, oy = origin
    rows, columns = grid.shape
    for column in range(max(0, int((x0 - ox) // size)), min(columns, int(math.ceil((x1 - ox) / size)))):
        width = overlap(x0, x1, ox + column * size, ox + (column + 1) * size)
        for row in range(max(0, int((y0 - oy) // size)), min(rows, int(math.ceil((y1 - oy) / size)))):
            grid[row, column] += weight * width * overlap(y0, y1, oy + row * size, oy + (row + 1) * size)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def utilization(block, floorplan, size):
    cx0, cy0, cx1, cy1 = floorplan.core
    columns = int(math.ceil((cx1 - cx0) / size - 1e-9))
    rows    = int(math.ceil((cy1 - cy0) / size - 1e-9))
    free  = np.zeros((rows, columns))
    cells = np.zeros((rows, columns))

    add_box(free, floorplan.core, (cx0, cy0), size)
    for _, _, box in floorplan.macros:
        add_box(free, box, (cx0, cy0), size, weight=-1.0)

    logic = physical = unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        add_box(cells, floorplan.box(inst.getBBox()), (cx0, cy0), size)
        if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
            physical += 1
        else:
            logic += 1
    if logic == 0 or unplaced:
        raise common.InputError(f"{unplaced} standard cells are not placed, {logic} are")

    # Slivers beside macros would show as spikes, so they are left blank.
    percent = np.full(free.shape, np.nan)
    usable = free > 0.25 * size * size
    percent[usable] = 100.0 * cells[usable] / free[usable]
    average = 100.0 * cells.sum() / max(free.sum(), 1e-9)
    extent = (cx0, cx0 + columns * size, cy0, cy0 + rows * size)
    return percent, extent, (logic, physical), average


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw_bands(axes, floorplan, bands):
    cx0, _, cx1, _ = floorplan.core
    along_top = blended_transform_factory(axes.transData, axes.transAxes)
    spans = [("link band", cx0, cx0 + bands["link"]), ("switch band", cx1 - bands["switch"], cx1)]
    for label, x0, x1 in spans:
        axes.plot([x0, x0, x1, x1], [1.004, 1.012, 1.012, 1.004], transform=along_top,
                  color="black", linewidth=1.0, clip_on=False)
        axes.text((x0 + x1) / 2, 1.016, f"{label} {x1 - x0:g} um", transform=along_top,
                  ha="center", va="bottom", fontsize=8)
        inner = x1 if x0 == cx0 else x0
        axes.axvline(inner, color="white", linewidth=0.8, linestyle="--", zorder=3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", required=True, help="flow config.mk")
    parser.add_argument("--bin", type=float, default=5.0, help="bin side in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bands = read_bands(args.settings)
    _, block = common.load(args.database)
    floorplan = common.Floorplan(block, args.database)
    percent, extent, (logic, physical), average = utilization(block, floorplan, args.bin)

    peak = np.nanmax(percent)
    subtitle = (f"{logic} standard cells, {physical} tap and end cells, {len(floorplan.macros)} macros, "
                f"utilization {average:.1f} % of free core area, peak bin {peak:.0f} %")
    canvas, (axes,) = common.figure(floorplan, 1, f"placement: cell utilization per {args.bin:g} x {args.bin:g} um bin",
                                    subtitle)
    floorplan.frame(axes)
    image = axes.imshow(percent, origin="lower", extent=extent, cmap="viridis", vmin=0, vmax=100,
                        interpolation="nearest", zorder=1)
    floorplan.draw_macros(axes, fill="0.85")
    floorplan.draw_regions(axes, colour=REGION_COLOUR)
    floorplan.draw_pins(axes)
    draw_bands(axes, floorplan, bands)
    bar = canvas.colorbar(image, ax=axes, shrink=0.6, pad=0.01)
    bar.set_label("standard-cell area / free site area (%)")
    axes.text(0.0, -0.045, "grey: macros   dashed magenta: placement regions   black ticks: pins   "
              "blank bins: under 25 % free area", transform=axes.transAxes, fontsize=8, va="top")
    common.save(canvas, args.out)


if __name__ == "__main__":
    main()
