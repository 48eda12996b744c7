#!/usr/bin/env python3
"""Tables that compare revision A and revision B from one build: what the strip cost.

Usage: strip_cost.py BUILD_A BUILD_B SIGNOFF_A SIGNOFF_B

BUILD_x is a revision's layout folder (route stage log and report, regions.tsv of
flow/report_route_regions.tcl, own check reports); SIGNOFF_x is the sign-off command's
output folder of that revision (report.json and timing/MODE/CORNER/sta.tsv). Prints
reStructuredText. Any missing file or figure stops it with an error: a figure that
could not be read is never shown as zero.
"""
import json
import re
import sys
from pathlib import Path

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"


def fail(message):
    sys.exit(f"strip_cost: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def clock_slacks(signoff, mode):
    """Setup WNS and TNS by clock at the slow corner, from the sign-off timer's table."""
    text = read(Path(signoff) / "timing" / mode / SLOW / "sta.tsv")
    clock_of = {}
    slacks = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack" and len(fields) >= 6 and fields[1] == "max" and fields[2] in ("setup", "output setup"):
            slacks.append((fields[5], float(fields[4])))
    if not slacks:
        fail(f"no setup slacks in {signoff}/timing/{mode}/{SLOW}/sta.tsv")
    result = {}
    for endpoint, slack in slacks:
        clock = clock_of.get(endpoint.rsplit("/", 1)[0], "other ends (ports, macros, clock gates)")
        worst, total, count = result.get(clock, (None, 0.0, 0))
        worst = slack if worst is None else min(worst, slack)
        if slack < 0:
            total += slack
            count += 1
        result[clock] = (worst, total, count)
    return result


def route_figures(build):
    text = read(Path(build) / "route" / "route.log")
    first = re.search(r"^global route overflow (\d+)$", text, re.M)
    gate = re.search(r"^global route: overflow (\d+), setup WNS (\S+) ns, hold WNS (\S+) ns$", text, re.M)
    calls = re.findall(r"^detailed route call (\d+): (\d+) violations$", text, re.M)
    iterations = len(re.findall(r"optimization iteration", text))
    if not first or not gate or not calls:
        fail(f"{build}/route/route.log lacks the overflow, gate or detailed-route lines")
    return {
        "first_overflow": int(first.group(1)),
        "gate_overflow": int(gate.group(1)),
        "gate_setup": float(gate.group(2)),
        "calls": [(int(call), int(count)) for call, count in calls],
        "iterations": iterations,
    }


def regions(build):
    overflow = {}
    cells = {}
    density = {}
    for line in read(Path(build) / "final" / "regions.tsv").splitlines():
        fields = line.split("\t")
        if fields[0] == "overflow":
            overflow[(fields[1], fields[2])] = int(fields[3])
        elif fields[0] == "cells":
            cells[fields[1]] = int(fields[2])
        elif fields[0] == "density" and len(fields) == 4:
            density[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            fail(f"{build}/final/regions.tsv: line not understood: {line}")
    if not density:
        fail(f"{build}/final/regions.tsv has no density lines")
    return overflow, cells, density


def utilization(build):
    text = read(Path(build) / "checks" / "utilization" / "utilization.rpt")
    match = re.search(r"([\d.]+) ?%", text)
    if not match:
        fail(f"{build}/checks/utilization/utilization.rpt has no percentage")
    return float(match.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    build = {"A": argv[1], "B": argv[2]}
    signoff = {"A": argv[3], "B": argv[4]}
    figures = {}
    for rev in "AB":
        report = json.loads(read(Path(signoff[rev]) / "report.json"))
        figures[rev] = report["figures"]
        figures[rev]["verdict"] = report["verdict"]

    def figure(rev, name, form="{:.3f}"):
        if name not in figures[rev]:
            fail(f"figure {name} is missing from {signoff[rev]}/report.json")
        return form.format(figures[rev][name])

    out = []
    rows = []
    for mode in ("func", "shift"):
        slacks = {rev: clock_slacks(signoff[rev], mode) for rev in "AB"}
        for clock in sorted(set(slacks["A"]) | set(slacks["B"])):
            cells = [f"{mode}, {clock}"]
            for rev in "AB":
                if clock in slacks[rev]:
                    worst, total, count = slacks[rev][clock]
                    cells.append(f"{worst:+.3f} / {total:.3f} / {count}")
                else:
                    cells.append("none")
            rows.append(cells)
    for mode in ("func", "shift"):
        rows.append([f"{mode}, hold WNS at ff"] + [figure(rev, f"hold_slack_{mode}_{FAST}_ns", "{:+.3f}") for rev in "AB"])
    out.append("Setup at ss as WNS (ns) / TNS (ns) / failing ends, by clock, and hold at ff\n")
    out.append(table(["Mode, clock", "Revision A", "Revision B"], rows))

    route = {rev: route_figures(build[rev]) for rev in "AB"}
    region = {rev: regions(build[rev]) for rev in "AB"}
    rows = [
        ["Global-route overflow, first route (tracks)"] + [str(route[rev]["first_overflow"]) for rev in "AB"],
        ["Global-route overflow at the gate, after repair"] + [str(route[rev]["gate_overflow"]) for rev in "AB"],
        ["Setup WNS at the gate (ns)"] + [f"{route[rev]['gate_setup']:+.3f}" for rev in "AB"],
        ["Detailed-route calls: violations after each"] + [
            ", ".join(f"{count}" for _, count in route[rev]["calls"]) for rev in "AB"],
        ["Detailed-route iterations"] + [str(route[rev]["iterations"]) for rev in "AB"],
        ["Router violations at sign-off"] + [figure(rev, "router_violations", "{:.0f}") for rev in "AB"],
        ["Wire length (um)"] + [figure(rev, "wire_length_um", "{:,.0f}") for rev in "AB"],
        ["Vias"] + [figure(rev, "vias", "{:,.0f}") for rev in "AB"],
    ]
    out.append("Routing\n")
    out.append(table(["Figure", "Revision A", "Revision B"], rows))

    names = [key[1] for key in region["A"][0] if key[0] == "congestion"]
    rows = []
    for name in names:
        rows.append([name] + [str(region[rev][0].get(("congestion", name), "missing")) for rev in "AB"])
    out.append("Overflow of the first global route by region (tracks)\n")
    out.append(table(["Region", "Revision A", "Revision B"], rows))

    rows = []
    for name in region["A"][2]:
        cells = [name]
        for rev in "AB":
            if name not in region[rev][2]:
                fail(f"region {name} is missing from revision {rev}'s regions.tsv")
            row_area, cell_area = region[rev][2][name]
            cells.append(f"{cell_area / row_area:.3f}" if row_area > 0 else "no rows")
        rows.append(cells)
    out.append("Cell density of the final layout by region (cell area over row area; fill and decap left out)\n")
    out.append(table(["Region", "Revision A", "Revision B"], rows))

    rows = []
    for kind in ("logic", "buffers", "hold_buffers", "delay_cells", "clock_tree", "diodes"):
        rows.append([kind.replace("_", " ")] + [str(region[rev][1][kind]) for rev in "AB"])
    rows.append(["Standard-cell area (um2)"] + [figure(rev, "cell_area_um2", "{:,.0f}") for rev in "AB"])
    rows.append(["Utilization of the free area (own check, %)"] + [f"{utilization(build[rev]):.2f}" for rev in "AB"])
    out.append("Cells of the final layout by kind\n")
    out.append(table(["Kind", "Revision A", "Revision B"], rows))

    rows = []
    for clock in ("clk_pix", "clk_map"):
        rows.append([f"{clock} mean arrival at ss, func (ns)"] + [
            figure(rev, f"clock_arrival_{clock}_func_{SLOW}_ns") for rev in "AB"])
    rows.append(["Clock skew (ns)"] + [figure(rev, "clock_skew_ns") for rev in "AB"])
    rows.append(["Power (mW)"] + [figure(rev, "power_mw", "{:.2f}") for rev in "AB"])
    rows.append(["IR drop (%)"] + [figure(rev, "ir_drop_pct") for rev in "AB"])
    rows.append(["Sign-off verdict"] + [figures[rev]["verdict"] for rev in "AB"])
    out.append("Clocks, power and verdict\n")
    out.append(table(["Figure", "Revision A", "Revision B"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main(sys.argv)
