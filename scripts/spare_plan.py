#!/usr/bin/env python3
# ==========================================================================
# spare_plan.py -- spare-cell cluster sites of a routed level
# ==========================================================================
"""Choose the spare-cell clusters of a routed level from its DEF: general
clusters spread over the logic by k-means until their area reaches the
share of the level's standard-cell area and every logic cell is within the
reach, and fetch clusters among each envelope fetch instance's registers."""

import argparse
import re
import sys

import numpy

SKIP = re.compile(r"^(FILLER|TAPCELL|fakeram|bseq_part)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    """Placed logic cells as (name, master, x, y) centres in um."""
    units = None
    cells = []
    section = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                text = line.strip()
                if text.startswith("- "):
                    words = text.split()
                    pending = (words[1], words[2])
                found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if found and pending:
                    name, master = pending
                    pending = None
                    if SKIP.match(master) or name.startswith("spare_"):
                        continue
                    if master not in sizes:
                        raise ValueError(f"no LEF size for {master}")
                    width, height = sizes[master]
                    x = int(found.group(2)) / units + width / 2
                    y = int(found.group(3)) / units + height / 2
                    cells.append((name, master, x, y))
    if units is None or not cells:
        raise ValueError(f"{path}: no units or no placed cells")
    return cells


def parse_mix(words):
    mix = []
    for word in words:
        master, count = word.rsplit(":", 1)
        mix.append((master, int(count)))
    return mix


def mix_area(mix, sizes):
    return sum(sizes[master][0] * sizes[master][1] * count for master, count in mix)


def kmeans(points, count, seed):
    """Lloyd's iterations from a k-means++ start with a fixed seed."""
    generator = numpy.random.default_rng(seed)
    centres = [points[generator.integers(len(points))]]
    nearest = numpy.abs(points - centres[0]).sum(axis=1)
    for _ in range(1, count):
        weights = nearest ** 2
        centres.append(points[generator.choice(len(points), p=weights / weights.sum())])
        nearest = numpy.minimum(nearest, numpy.abs(points - centres[-1]).sum(axis=1))
    centres = numpy.array(centres)
    for _ in range(40):
        labels = assign(points, centres)
        moved = numpy.array([points[labels == k].mean(axis=0) if (labels == k).any() else centres[k]
                             for k in range(count)])
        if numpy.allclose(moved, centres, atol=1e-3):
            break
        centres = moved
    return centres


def assign(points, centres):
    labels = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        distance = numpy.abs(chunk[:, None, :] - centres[None, :, :]).sum(axis=2)
        labels[start:start + 8192] = distance.argmin(axis=1)
    return labels


def reach(points, centres):
    worst = 0.0
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        distance = numpy.abs(chunk[:, None, :] - centres[None, :, :]).sum(axis=2)
        worst = max(worst, float(distance.min(axis=1).max()))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="MASTER:COUNT of a general cluster")
    parser.add_argument("--share", type=float, required=True, help="spare area over standard-cell area")
    parser.add_argument("--reach", type=float, required=True, help="largest Manhattan distance, um")
    parser.add_argument("--fetch-mix", nargs="*", default=[], help="MASTER:COUNT of a fetch cluster")
    parser.add_argument("--fetch-clusters", type=int, default=0, help="fetch clusters per instance")
    parser.add_argument("--fetch-registers", default="credits|words_left|word_address|word_tag|ahead",
                        help="channel-state registers of the envelope fetch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file, sizes)
    points = numpy.array([(x, y) for _, _, x, y in cells])
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in cells)

    mix = parse_mix(args.mix)
    cluster_area = mix_area(mix, sizes)
    count = max(1, round(args.share * cell_area / cluster_area))
    centres = kmeans(points, count, args.seed)

    # Cells far from the others, such as port buffers by the die edge,
    # each get a cluster of their own until every cell is within reach.
    shared = len(centres)
    while True:
        nearest = numpy.full(len(points), numpy.inf)
        for centre in centres:
            nearest = numpy.minimum(nearest, numpy.abs(points - centre).sum(axis=1))
        worst = float(nearest.max())
        if worst <= args.reach:
            break
        centres = numpy.vstack([centres, points[nearest.argmax()]])
    clusters = [(f"c{k:03d}", x, y, "general", mix) for k, (x, y) in enumerate(centres)]

    # Fetch clusters sit among the channel-state registers of each envelope
    # fetch instance, whose cones a change of the fetch rebuilds. Registers
    # alone keep the instance in their names after flat synthesis.
    fetch_lines = []
    if args.fetch_clusters > 0:
        fetch_mix = parse_mix(args.fetch_mix)
        pattern = re.compile(r"(u_fetch\\?\[\d+\\?\])\.(" + args.fetch_registers + r")\b")
        instances = sorted({found.group(1) for name, _, _, _ in cells
                            for found in [pattern.match(name)] if found})
        if not instances:
            print("spare_plan: no envelope fetch registers in the DEF", file=sys.stderr)
            return 1
        for instance in instances:
            members = numpy.array([(x, y) for name, _, x, y in cells
                                   for found in [pattern.match(name)] if found and found.group(1) == instance])
            own = kmeans(members, args.fetch_clusters, args.seed)
            label = re.sub(r"\D", "", instance)
            for k, (x, y) in enumerate(own):
                clusters.append((f"f{label}{k:02d}", x, y, "fetch", fetch_mix))
            low = members.min(axis=0)
            high = members.max(axis=0)
            own_reach = reach(members, own)
            if own_reach > args.reach:
                print(f"spare_plan: {instance} registers lie {own_reach:.1f} um from its fetch clusters",
                      file=sys.stderr)
                return 1
            fetch_lines.append(f"{instance.replace(chr(92), ''):<14} {len(members):>9} "
                               f"{low[0]:7.1f} {low[1]:7.1f} {high[0]:7.1f} {high[1]:7.1f} "
                               f"{own_reach:8.1f}")

    spare_area = sum(mix_area(cluster_mix, sizes) for *_, cluster_mix in clusters)
    spare_cells = sum(count for *_, cluster_mix in clusters for _, count in cluster_mix)
    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/spare_plan.py from {args.def_file}\n")
        out.write("set spare_clusters {\n")
        for name, x, y, kind, cluster_mix in clusters:
            cells_text = " ".join(f"{master} {count}" for master, count in cluster_mix)
            out.write(f"    {{{name} {x:.3f} {y:.3f} {kind} {{{cells_text}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"Logic cells                {len(cells):>10}\n")
        out.write(f"Standard-cell area, um2    {cell_area:>10.1f}\n")
        out.write(f"General cluster, um2       {cluster_area:>10.3f}\n")
        out.write(f"General clusters           {len(centres):>10}\n")
        out.write(f"  of them for lone cells   {len(centres) - shared:>10}\n")
        out.write(f"Fetch clusters             {len(clusters) - len(centres):>10}\n")
        out.write(f"Spare cells                {spare_cells:>10}\n")
        out.write(f"Spare area, um2            {spare_area:>10.1f}\n")
        out.write(f"Spare share                {100 * spare_area / cell_area:>9.2f}%\n")
        out.write(f"Reach asked, um            {args.reach:>10.1f}\n")
        out.write(f"Reach at plan, um          {worst:>10.1f}\n")
        if fetch_lines:
            out.write("\nFetch instance    registers    x0      y0      x1      y1    reach\n")
            out.write("\n".join(fetch_lines) + "\n")
    with open(args.report) as handle:
        print(handle.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
