import csv
import statistics
import sys
from collections import Counter, defaultdict

NUMERIC = ["distance_um", "cells", "hold_cells", "hold_area", "launch_early", "capture_late", "crpr",
           "skew", "skew_nominal", "clock_to_qn", "hold_time", "data_delay", "hold_delay", "slack", "slack_without_hold"]
RELATIONS = ["same leaf", "same gate, other leaf", "other gate"]
MARGINS = [0.0, 5.0, 8.0]


def read_links(path):
    try:
        with open(path) as source:
            rows = list(csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"))
        for row in rows:
            for key in NUMERIC:
                row[key] = float(row[key])
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit("scan_links.py: %s cannot be read as a scan-link table (%s)" % (path, error))
    if not rows:
        sys.exit("scan_links.py: %s holds no scan link" % path)
    return {(row["chain"], row["position"]): row for row in rows}


def quartiles(values):
    values = sorted(values)
    if len(values) == 1:
        q1 = q2 = q3 = values[0]
    else:
        q1, q2, q3 = statistics.quantiles(values, n=4, method="inclusive")
    return {"min": values[0], "q1": q1, "median": q2, "mean": statistics.fmean(values), "q3": q3, "max": values[-1]}


def summary(values):
    if not values:
        return "%7s" % "-"
    return " ".join("%7.1f" % value for value in quartiles(values).values())


def figure(values, key):
    return "%.1f" % quartiles(values)[key] if values else "-"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


if len(sys.argv) != 4:
    sys.exit("usage: scan_links.py LINKS_TSV LINKS_WITHOUT_DERATES_TSV SUMMARY")
derated_path, flat_path, output_path = sys.argv[1:]
links = read_links(derated_path)
flat = read_links(flat_path)
if links.keys() != flat.keys():
    sys.exit("scan_links.py: %s and %s do not hold the same links" % (derated_path, flat_path))
rows = list(links.values())
chains = sorted({row["chain"] for row in rows})

for key, row in links.items():
    # the link without its hold cells
    row["delay_without_hold"] = row["data_delay"] - row["hold_delay"]
    row["wire"] = row["delay_without_hold"] - row["clock_to_qn"]
    row["slack_zero_skew"] = row["slack_without_hold"] + row["skew"]

    # the same link with the derates at 1.0
    row["skew_flat"] = flat[key]["skew"]
    row["slack_without_hold_flat"] = flat[key]["slack_without_hold"]
    row["spread"] = row["skew_flat"] - row["skew_nominal"]
    row["derate"] = row["skew"] - row["skew_flat"]

    if row["from_leaf"] == row["to_leaf"]:
        row["relation"] = "same leaf"
    elif row["from_gate"] == row["to_gate"]:
        row["relation"] = "same gate, other leaf"
    else:
        row["relation"] = "other gate"

with_cell = [row for row in rows if row["hold_cells"] > 0]
without_cell = [row for row in rows if row["hold_cells"] == 0]
by_relation = [(name, [row for row in rows if row["relation"] == name]) for name in RELATIONS]
lines = []


def emit(line=""):
    lines.append(line)


def table(title, groups, keys):
    emit(title)
    emit("%-40s %6s %7s %7s %7s %7s %7s %7s" % ("quantity, group", "links", "min", "q1", "median", "mean", "q3", "max"))
    for key, label in keys:
        for name, subset in groups:
            emit("%-40s %6d %s" % ("%s, %s" % (label, name), len(subset), summary([row[key] for row in subset])))
    emit()


emit("Scan-link hold, written by flow/bpp_port/scan_links.py from %s and %s" % (derated_path, flat_path))
emit("All times in ps. Derates as in func.sdc, scan_en and test_mode free, CRPR on.")
emit("skew = late capture clock - early launch clock - CRPR, the figure that enters the hold slack.")
emit("nominal skew = mean of early and late arrival at the capture CLK less the same at the launch CLK.")
emit("min/max spread = skew with the derates at 1.0 - nominal skew.")
emit("derate part = skew - skew with the derates at 1.0.")
emit("slack without cells = slack - delay from the first hold cell's A to the last one's Y.")
emit("slack at zero skew = slack without cells + skew.")
emit()

emit("1. Links and hold cells")
emit()
emit("%-10s %6s %10s %10s %12s %12s" % ("chain", "links", "with cell", "hold cells", "area um2", "cross-leaf"))
for name, subset in [(chain, [row for row in rows if row["chain"] == chain]) for chain in chains] + [("all", rows)]:
    emit("%-10s %6d %10d %10d %12.1f %12d" % (name, len(subset), sum(row["hold_cells"] > 0 for row in subset),
                                             sum(row["hold_cells"] for row in subset),
                                             sum(row["hold_area"] for row in subset),
                                             sum(row["from_leaf"] != row["to_leaf"] for row in subset)))
emit()
emit("Hold cells per link: %s" % ", ".join("%d on %d links" % (count, links_with)
                                           for count, links_with in sorted(Counter(int(row["hold_cells"]) for row in rows).items())))
emit("Hold masters on links: %s" % ", ".join("%s %d" % item for item in Counter(row["hold_masters"] for row in with_cell).most_common()))
emit("Other cells on links: %s" % ", ".join("%s %d" % item for item in Counter(row["other_masters"] for row in rows).most_common()
                                            if item[0] != "-"))
emit("Transition at SI on the worst hold path: %s" % ", ".join("%s %d" % item for item in Counter(row["end_edge"] for row in rows).items()))
emit()

emit("2. Links by clock relation of the two flops")
emit()
emit("%-24s %6s %10s %8s %10s %10s %14s" % ("relation", "links", "with cell", "share", "skew mean", "skew q3", "0-skew slack"))
for name, subset in by_relation:
    cell_links = sum(row["hold_cells"] > 0 for row in subset)
    skews = [row["skew"] for row in subset]
    emit("%-24s %6d %10d %7.1f%% %10s %10s %14s" % (name, len(subset), cell_links, share(cell_links, len(subset)),
                                                  figure(skews, "mean"), figure(skews, "q3"),
                                                  figure([row["slack_zero_skew"] for row in subset], "mean")))
emit()
table("Skew by relation", by_relation,
      [("launch_early", "launch CLK, early"), ("capture_late", "capture CLK, late"), ("skew", "skew"),
       ("skew_nominal", "nominal skew"), ("spread", "min/max spread"), ("derate", "derate part"), ("crpr", "CRPR")])

table("3. Components of the hold check", [("all", rows), ("with cell", with_cell), ("no cell", without_cell)],
      [("clock_to_qn", "clk-to-QN"), ("hold_time", "hold time at SI"), ("wire", "QN-to-SI wire, no cells"),
       ("distance_um", "flop distance (um)"), ("hold_delay", "hold cell delay"), ("slack", "hold slack"),
       ("slack_without_hold", "slack without cells"), ("slack_zero_skew", "slack at zero skew")])

emit("4. Cause, links with a hold cell (repair margin 8 ps at the tree stage and global route, 5 ps at the ECO)")
emit()
classes = [("fails at zero skew", lambda row, margin: row["slack_zero_skew"] < margin),
           ("fails only with its skew", lambda row, margin: row["slack_zero_skew"] >= margin and row["slack_without_hold"] < margin),
           ("passes without its cell", lambda row, margin: row["slack_without_hold"] >= margin)]
for title, subset in [("links with a hold cell", with_cell), ("all links, each timed without its cells", rows)]:
    emit("%-56s %6s %6s %6s" % (title + ", margin", *("%.0f ps" % margin for margin in MARGINS)))
    for label, test in classes:
        emit("%-56s %6d %6d %6d" % (label, *(sum(test(row, margin) for row in subset) for margin in MARGINS)))
    emit()
emit("%-24s %10s %14s %14s %14s" % ("cell links at 8 ps", "links", "fail at 0 skew", "fail by skew", "not needed"))
for name, subset in by_relation:
    subset = [row for row in subset if row["hold_cells"] > 0]
    emit("%-24s %10d %14d %14d %14d" % (name, len(subset), *(sum(test(row, 8.0) for row in subset) for label, test in classes)))
emit()
emit("Cell links with 8 ps of slack without their cells once the derates are 1.0: %d of %d"
     % (sum(row["slack_without_hold_flat"] >= 8 for row in with_cell), len(with_cell)))
for label, values in [
        ("Delay that the cell links need for 8 ps of slack:",
         [8.0 - row["slack_without_hold"] for row in with_cell if row["slack_without_hold"] < 8]),
        ("Delay of the hold cells on those links:", [row["hold_delay"] for row in with_cell]),
        ("Slack above 8 ps on cell links:", [row["slack"] - 8 for row in with_cell])]:
    emit("%-50s %s" % (label, summary(values)))
emit()
emit("Links by skew (ps)")
emit("%-14s %6s %10s %8s" % ("skew", "links", "with cell", "share"))
edges = [-100, 0, 4, 8, 12, 16, 20, 30, 100]
for low, high in zip(edges, edges[1:]):
    subset = [row for row in rows if low <= row["skew"] < high]
    cell_links = sum(row["hold_cells"] > 0 for row in subset)
    emit("%-14s %6d %10d %7.1f%%" % ("[%d, %d)" % (low, high), len(subset), cell_links, share(cell_links, len(subset))))
emit()

emit("5. Clock leaves along the chains")
emit()
emit("%-8s %8s %8s %14s %14s %16s" % ("chain", "leaves", "gates", "leaf changes", "fewest changes", "runs per leaf"))
for chain in chains:
    subset = [row for row in rows if row["chain"] == chain]
    leaves = {row["from_leaf"] for row in subset} | {row["to_leaf"] for row in subset}
    gates = {row["from_gate"] for row in subset} | {row["to_gate"] for row in subset}
    changes = sum(row["from_leaf"] != row["to_leaf"] for row in subset)
    emit("%-8s %8d %8d %14d %14d %16.1f" % (chain, len(leaves), len(gates), changes, len(leaves) - 1, (changes + 1) / len(leaves)))
emit()
leaf_arrivals = defaultdict(list)
for row in rows:
    leaf_arrivals[(row["chain"], row["to_leaf"])].append(row["capture_late"])
for chain in chains:
    means = [statistics.fmean(values) for (owner, leaf), values in leaf_arrivals.items() if owner == chain]
    emit("chain %s: late capture arrival, mean per leaf: %s" % (chain, summary(means)))

with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")
