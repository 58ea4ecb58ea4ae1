import argparse
import csv
import math
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise ValueError(f"{path}: header {reader.fieldnames} lacks one of {COLUMNS}")
        points = []
        for line, row in enumerate(reader, start=2):
            try:
                point = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: cannot read {row}")
            if not all(math.isfinite(value) for value in point):
                raise ValueError(f"{path}:{line}: not a number in {row}")
            points.append(point)
    if not points:
        raise ValueError(f"{path}: no rows")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    points = read_voltages(arguments.csv)
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    volts = [v for _, _, v in points]

    # a ground net sits near 0 V and rises; a power net sits near the supply and falls
    ground = sum(volts) / len(volts) < arguments.supply / 2
    drops = [1e3 * (v if ground else arguments.supply - v) for v in volts]
    limit = 10 * arguments.supply * arguments.limit_pct
    worst = max(range(len(drops)), key=drops.__getitem__)

    figure, axes = plt.subplots(figsize=(8, 6.5), dpi=120)
    order = sorted(range(len(drops)), key=drops.__getitem__)
    scale = max(limit, drops[worst])
    dots = axes.scatter([xs[i] for i in order], [ys[i] for i in order], c=[drops[i] for i in order],
                        s=3, cmap="inferno", vmin=0, vmax=scale, linewidths=0)
    axes.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=9)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{arguments.title}\nworst {drops[worst]:.2f} mV (marked x, {drops[worst] / 10 / arguments.supply:.2f}% "
                   f"of {arguments.supply:.2f} V), limit {limit:.2f} mV ({arguments.limit_pct:g}%)", fontsize=10)
    bar = figure.colorbar(dots, ax=axes)
    bar.set_label("static IR drop (mV)")
    bar.ax.axhline(limit, color="red", linewidth=2)
    bar.ax.text(1.1, limit, "limit", color="red", va="center", transform=bar.ax.get_yaxis_transform())
    figure.tight_layout()
    figure.savefig(arguments.png)

    verdict = "over the limit" if drops[worst] > limit else "within the limit"
    print(f"{arguments.title}: {len(points)} points, worst {drops[worst]:.3f} mV at ({xs[worst]:g}, {ys[worst]:g}), "
          f"limit {limit:.3f} mV, {verdict}, {'ground' if ground else 'power'} net -> {arguments.png}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
