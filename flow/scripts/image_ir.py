# ============================================================================
# image_ir.py : static IR drop picture from the sign-off voltages
# ============================================================================

import argparse
import csv
import os

import numpy as np
import matplotlib.pyplot as plt

import image_common as common

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    """Node positions (um), voltages (V) and instance names of one supply net."""
    common.need_file(path, "voltage file")
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != HEADER:
            raise common.InputError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
                names.append(common.plain(row[0]))
            except ValueError as error:
                raise common.InputError(f"{path}:{number}: unreadable line ({error})")
    if not volts:
        raise common.InputError(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(volts), names


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

def drop_map(floorplan, xs, ys, drops, size):
    """Worst drop per bin of the die, blank where no node falls."""
    x0, y0, x1, y1 = floorplan.die
    columns = int(np.ceil((x1 - x0) / size))
    rows    = int(np.ceil((y1 - y0) / size))
    column  = np.clip(((xs - x0) / size).astype(int), 0, columns - 1)
    row     = np.clip(((ys - y0) / size).astype(int), 0, rows - 1)
    worst   = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drops)
    worst[np.isinf(worst)] = np.nan
    return worst, (x0, x0 + columns * size, y0, y0 + rows * size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--voltages", nargs="+", required=True, help="NET.voltage.csv files")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
    parser.add_argument("--bin", type=float, default=2.0, help="bin side in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, block = common.load(args.database)
    floorplan = common.Floorplan(block, args.database)

    maps = []
    for path in args.voltages:
        net_name = os.path.basename(path).split(".")[0]
        net = block.findNet(net_name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            raise common.InputError(f"{path}: {net_name} is no supply net of {args.database}")
        xs, ys, volts, names = read_voltages(path)
        x0, y0, x1, y1 = floorplan.die
        outside = int(np.sum((xs < x0 - 0.5) | (xs > x1 + 0.5) | (ys < y0 - 0.5) | (ys > y1 + 0.5)))
        if outside:
            raise common.InputError(f"{path}: {outside} nodes lie off the die of {args.database}")
        ground = net.getSigType() == "GROUND"
        drops = 1000.0 * (volts if ground else args.supply - volts)
        worst = int(np.argmax(drops))
        maps.append((net_name, ground, drop_map(floorplan, xs, ys, drops, args.bin),
                     (xs[worst], ys[worst], drops[worst], names[worst]), float(np.mean(drops)), len(drops)))

    top = max(item[3][2] for item in maps)
    subtitle = (f"static drop in mV against {args.supply:g} V (VDD) and 0 V (VSS), worst per {args.bin:g} um bin, "
                f"worst {top:.1f} mV = {100 * top / (1000 * args.supply):.2f} % of the supply")
    canvas, panels = common.figure(floorplan, len(maps), "IR drop", subtitle)

    palette = plt.get_cmap("inferno_r").copy()
    palette.set_bad("white")
    for axes, (net_name, ground, (worst_map, extent), (x, y, drop, name), mean, count) in zip(panels, maps):
        floorplan.frame(axes)
        image = axes.imshow(worst_map, origin="lower", extent=extent, cmap=palette, vmin=0, vmax=top,
                            interpolation="nearest", zorder=1)
        floorplan.draw_macros(axes, font=6, zorder=3)
        axes.scatter([x], [y], marker="o", s=260, facecolors="none", edgecolors="cyan", linewidths=2.2, zorder=7)
        axes.scatter([x], [y], marker="+", s=260, color="cyan", linewidths=1.6, zorder=7)
        note = axes.annotate(f"worst {drop:.1f} mV\n{name}", (x, y), xytext=(-10, 22), textcoords="offset points",
                             ha="right" if x > (floorplan.die[0] + floorplan.die[2]) / 2 else "left",
                             fontsize=8, color="black", zorder=8,
                             bbox=dict(boxstyle="round,pad=0.25", facecolor="white", edgecolor="cyan"),
                             arrowprops=dict(arrowstyle="-", color="cyan", linewidth=1.2))
        note.set_in_layout(False)
        kind = "ground bounce" if ground else "supply drop"
        axes.set_title(f"{net_name} {kind}: {count} nodes, mean {mean:.1f} mV, worst {drop:.1f} mV", fontsize=10)

    bar = canvas.colorbar(image, ax=panels, shrink=0.6, pad=0.01)
    bar.set_label("IR drop (mV)")
    common.save(canvas, args.out)


if __name__ == "__main__":
    main()
