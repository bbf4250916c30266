# ============================================================================
# image_common.py : floorplan outline and figure frame for pictures
# ============================================================================

import os
import re

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

import odb

DPI = 100

# Short macro names, matched on the instance name without escapes
MACRO_NAMES = [
    (r"u_rx_fifo\.g_macro\[(\d+)\]",             "rx FIFO {0}"),
    (r"u_tx_fifo\.g_macro\[(\d+)\]",             "tx FIFO {0}"),
    (r"u_replay\.g_pair\[(\d+)\]\.u_(low|high)", "replay {0} {1}"),
    (r"\.u_(\w+?)_bank\.",                       "ctx {0}"),
]

REGION_NAMES = {
    "link_occ":  "link OCC",
    "core_occ":  "core OCC",
    "pcs_ports": "PCS port registers",
    "sw_ports":  "switch port registers",
}


class InputError(SystemExit):
    def __init__(self, message):
        super().__init__(f"error: {message}")


def need_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} not found")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")


def plain(name):
    return name.replace("\\", "")


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        found = re.search(pattern, name)
        if found:
            return label.format(*found.groups())
    return name.split(".")[-2] if "." in name else name


def label_text(axes, x, y, text, **style):
    """Text clipped to the panel and left out of the layout, for labels on the die."""
    label = axes.text(x, y, text, clip_on=True, **style)
    label.set_in_layout(False)
    return label


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def load(path):
    need_file(path, "database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no block")
    return database, chip.getBlock()


class Floorplan:
    """Die, core, macros, regions and pins of a block, in microns."""

    def __init__(self, block, path):
        self.dbu    = block.getDbUnitsPerMicron()
        self.design = block.getName()
        self.stage  = stage_name(path)
        self.die    = self.box(block.getDieArea())
        self.core   = self.box(block.getCoreArea())
        if self.die[2] <= self.die[0] or self.die[3] <= self.die[1]:
            raise InputError(f"{path} has no die area")

        self.macros = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                name = plain(inst.getName())
                self.macros.append((macro_label(name), name, self.box(inst.getBBox())))
        self.macros.sort()

        self.regions = []
        for region in block.getRegions():
            for boundary in region.getBoundaries():
                self.regions.append((region.getName(), self.box(boundary)))

        self.pins = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    self.pins.append(self.box(shape))

    def box(self, rect):
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu,
                rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def um(self, value):
        return value / self.dbu

    # ------------------------------------------------------------------------
    # Drawing
    # ------------------------------------------------------------------------

    def frame(self, axes):
        x0, y0, x1, y1 = self.die
        axes.set_xlim(x0, x1)
        axes.set_ylim(y0, y1)
        axes.set_aspect("equal")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.2))
        cx0, cy0, cx1, cy1 = self.core
        axes.add_patch(Rectangle((cx0, cy0), cx1 - cx0, cy1 - cy0, fill=False,
                                 edgecolor="0.4", linewidth=0.5, linestyle=":"))

    def draw_macros(self, axes, fill="none", labels=True, font=7, zorder=4):
        for label, _, (x0, y0, x1, y1) in self.macros:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=fill,
                                     edgecolor="black", linewidth=0.9, zorder=zorder))
            if labels:
                tall = (y1 - y0) > 1.5 * (x1 - x0)
                label_text(axes, (x0 + x1) / 2, (y0 + y1) / 2, label, rotation=90 if tall else 0,
                           ha="center", va="center", fontsize=font, zorder=zorder + 1,
                           bbox=dict(boxstyle="round,pad=0.15", facecolor="white", edgecolor="none", alpha=0.8))

    def draw_regions(self, axes, colour="#00a0c0", font=7):
        for name, (x0, y0, x1, y1) in self.regions:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor=colour,
                                     linewidth=1.2, linestyle="--", zorder=5))
            label = REGION_NAMES.get(name, name.replace("_", " "))
            style = dict(fontsize=font, color=colour, zorder=6, fontweight="bold")
            if (y1 - y0) > 3 * (x1 - x0):
                label_text(axes, x0 + 1.0, (y0 + y1) / 2, label, rotation=90, ha="left", va="center", **style)
            else:
                label_text(axes, (x0 + x1) / 2, y1 + 0.8, label, ha="center", va="bottom", **style)

    def draw_pins(self, axes, colour="black"):
        for x0, y0, x1, y1 in self.pins:
            axes.add_patch(Rectangle((x0 - 0.3, y0 - 0.3), x1 - x0 + 0.6, y1 - y0 + 0.6,
                                     facecolor=colour, edgecolor="none", zorder=6))


# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

def figure(floorplan, panels, title, subtitle):
    """A die panel per entry, about 1300 px on the long side."""
    size = (10.0, 13.0) if panels == 1 else (14.0, 9.8)
    canvas, axes = plt.subplots(1, panels, figsize=size, dpi=DPI, layout="constrained", squeeze=False)
    canvas.suptitle(f"{floorplan.design}   {floorplan.stage}   {title}\n{subtitle}", fontsize=12)
    return canvas, list(axes[0])


def save(canvas, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    canvas.savefig(path, dpi=DPI)
    plt.close(canvas)
    width, height = [round(side * DPI) for side in canvas.get_size_inches()]
    print(f"wrote {path} ({width} x {height} px)")
