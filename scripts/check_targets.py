#!/usr/bin/env python3
"""usage: check_targets.py DEF REFERENCE_DEF PENDING LEF..."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_cells import read_cells  # noqa: E402

SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 7.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def read_sizes(paths):
    return {macro: area for macro, (area, outputs) in read_cells(paths).items()}


def read_design(path):
    """components as (name, master), and the clock nets' drivers"""
    components = []
    clock_drivers = set()
    section = None
    net_text = ""
    seen = set()
    with open(path) as design:
        for line in design:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                seen.add(section)
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append(match.groups())
            elif section == "NETS":
                net_text += line
                if line.rstrip().endswith(";"):
                    if "+ USE CLOCK" in net_text:
                        clock_drivers.update(re.findall(r"\(\s*(\S+)\s+(?:Y|GCLK)\s*\)", net_text))
                    net_text = ""
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            sys.exit(f"FAIL {path}: no {section} section")
    return components, clock_drivers


def read_pending(path):
    """{key: the figure that the row gives, "33.1 %", or None} of the project's own rows."""
    rows = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                figure = re.search(r"\s(\d+\.\d+) %", line)
                rows[fields[0]] = figure.group(1) if figure else None
    return rows


# buffers and delay cells that a repair added after scan insertion, on data nets; every hold
# buffer is one of them, whatever its name, and so are setup repair's buffers, so the count is an
# upper bound on the hold buffers
# release 1.2's spare buffers (spare_NNN_buf) are on no net, so they are no repair's and are left out;
# spares count in the cell area like any other cell
def is_added_buffer(name, master, reference, clock_drivers):
    return master.startswith(("BUF", "HB")) and name not in reference and name not in clock_drivers \
        and not name.lstrip("\\").startswith("spare_")


def is_named_hold_buffer(name):
    return re.match(r"hold\d+$", name.split(".")[-1].lstrip("\\")) is not None


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    sizes = read_sizes(sys.argv[4:])
    pending = read_pending(sys.argv[3])
    reference = {name for name, master in read_design(sys.argv[2])[0]}
    components, clock_drivers = read_design(sys.argv[1])

    cells = 0
    slvt = 0
    cell_area = 0.0
    added_area = 0.0
    added_count = 0
    named_area = 0.0
    for name, master in components:
        if master not in sizes:
            sys.exit(f"FAIL no LEF size for {master}")
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        cells += 1
        cell_area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if is_added_buffer(name, master, reference, clock_drivers):
            added_area += sizes[master]
            added_count += 1
        if is_named_hold_buffer(name):
            named_area += sizes[master]
    if cells == 0:
        sys.exit("FAIL no standard cells found")

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * added_area / cell_area
    named_pct = 100.0 * named_area / cell_area
    print(f"cells {cells}, cell area {cell_area:.1f} um2")
    print(f"slvt_share {slvt_pct:.1f} % of cells (limit {SLVT_LIMIT_PCT:g} %)")
    print(f"hold_buffer_area {hold_pct:.2f} % of cell area: {added_count} buffers added on data nets after scan insertion, "
          f"{added_area:.1f} um2 (limit under {HOLD_LIMIT_PCT:g} %); those named by hold repair {named_pct:.2f} %")

    failed = False
    # a missed target stands in a row with its figure, to the digits printed above
    for key, missed, measured in (("slvt_share", slvt_pct > SLVT_LIMIT_PCT, f"{slvt_pct:.1f}"),
                                  ("hold_buffer_area", hold_pct >= HOLD_LIMIT_PCT, f"{hold_pct:.2f}")):
        if missed and key not in pending:
            print(f"FAIL {key} is missed and not pending")
            failed = True
        elif not missed and key in pending:
            print(f"FAIL {key} is pending but met: remove the row")
            failed = True
        elif missed and pending[key] is None:
            print(f"FAIL {key} is missed at {measured} %, and its row gives no figure")
            failed = True
        elif missed and float(measured) > float(pending[key]):
            print(f"FAIL {key} is missed at {measured} %, more than its row's {pending[key]} %")
            failed = True
        elif missed and measured != pending[key]:
            print(f"FAIL {key}: its row gives {pending[key]} %, and this layout {measured} %")
            failed = True
        elif missed:
            print(f"pending {key}: {measured} %, as its row gives")
    if failed:
        sys.exit(1)
    print("check_targets: SLVT share and hold-buffer area are as listed")


if __name__ == "__main__":
    main()
