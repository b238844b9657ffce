#!/usr/bin/env python3
"""usage: plan.py LAYOUT.tsv PLAN.tsv

Plans release 1.2's ECO on release 1.1's routed layout, from what ports_spares.tcl found there by
query (LAYOUT.tsv: core, site, rows, fill cells, the port buffers that the plan moves, and the widths
of the spare masters), and writes PLAN.tsv, which ports_spares.tcl applies:

  move   INSTANCE X Y ORIENT FILL...                 a port buffer into free sites beside its pin
  spare  GROUP NAME MASTER X Y ORIENT TIE TIE_X FILL...   a spare cell and its tie cell, side by side

Free sites are the fill cells of 1.1 (fill and decap), taken out where a cell goes; what is left of
them is filled again after routing. Coordinates are in database units.

Each port buffer goes to the free sites nearest its pin (Manhattan distance from the pin's centre to
the buffer's centre), the buffers in order of their pins' distance to the nearest row.

Spare groups follow doc/specification.rst, "Port buffers and spare cells": every site of every row is
within SPACING_UM (Manhattan) of every spare cell of one group. Groups are put on a diamond lattice whose
diamonds cover the rows with room for a group's spread, each as a cluster at the free sites nearest
its lattice point; sites that are still not covered get a group of their own, nearest first.
"""
import sys

SPACING_UM = 20.0
# a group's cells stand within a few um of its point, so the lattice leaves that much of the spacing
LATTICE_UM = 15.0
# one tie cell for each spare cell, all inputs tied low
TIE = "TIELOx1_ASAP7_75t_R"
GROUP = [("flop_0", "SDFHx1_ASAP7_75t_R"), ("flop_1", "SDFHx1_ASAP7_75t_R"),
         ("inv_0", "INVx1_ASAP7_75t_R"), ("inv_1", "INVx1_ASAP7_75t_R"), ("buf", "BUFx2_ASAP7_75t_R"),
         ("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"), ("and2", "AND2x2_ASAP7_75t_R"),
         ("or2", "OR2x2_ASAP7_75t_R"), ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"),
         ("xor2", "XOR2x2_ASAP7_75t_R")]
# rows searched above and below a cluster's point
SEARCH_UM = 12.0
EXTRA_GROUPS = 60


class PlanError(Exception):
    pass


def read(path):
    layout = {"rows": [], "fill": [], "buffers": [], "masters": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "dbu":
                    layout["dbu"] = int(words[1])
                elif kind == "site":
                    layout["site"] = (int(words[1]), int(words[2]))
                elif kind == "row":
                    layout["rows"].append((int(words[1]), int(words[2]), int(words[3]), words[4]))
                elif kind == "fill":
                    layout["fill"].append((words[1], int(words[2]), int(words[3]), int(words[4])))
                elif kind == "buffer":
                    layout["buffers"].append((words[1], words[2], int(words[3]), int(words[4]), int(words[5])))
                elif kind == "master":
                    layout["masters"][words[1]] = int(words[2])
                else:
                    raise PlanError(f"{path}:{number}: unknown line {kind}")
            except (IndexError, ValueError):
                raise PlanError(f"{path}:{number}: unreadable line: {line.strip()}")
    for key in ("dbu", "site"):
        if key not in layout:
            raise PlanError(f"{path}: no {key} line")
    if not layout["rows"] or not layout["fill"]:
        raise PlanError(f"{path}: no rows or no fill cells")
    for _, master in GROUP + [("tie", TIE)]:
        if master not in layout["masters"]:
            raise PlanError(f"{path}: no width of {master}")
    return layout


class Free:
    """Free intervals of each row, from the fill cells, and the fill cells under them."""

    def __init__(self, layout):
        self.rows = {}
        self.orient = {}
        self.origin = {}
        for y, x0, x1, orient in layout["rows"]:
            self.orient[y] = orient
            self.origin[y] = x0
            self.rows.setdefault(y, [])
        self.fill = {}
        for name, y, x, width in layout["fill"]:
            if y not in self.rows:
                raise PlanError(f"fill cell {name} is on no row (y {y})")
            self.fill.setdefault(y, []).append((x, x + width, name))
        for y, cells in self.fill.items():
            cells.sort()
            intervals = []
            for x0, x1, _ in cells:
                if intervals and intervals[-1][1] == x0:
                    intervals[-1][1] = x1
                else:
                    intervals.append([x0, x1])
            self.rows[y] = intervals
        self.site = layout["site"][0]
        self.ys = sorted(self.rows)

    def place(self, width, tx, ty, reach):
        """The free span of WIDTH nearest (tx, ty) within reach in y: (distance, y, x)."""
        best = None
        for y in self.ys:
            dy = abs(y - ty)
            if dy > reach:
                continue
            if best is not None and dy >= best[0]:
                continue
            for x0, x1 in self.rows[y]:
                if x1 - x0 < width:
                    continue
                x = min(max(tx - width // 2, x0), x1 - width)
                x = x0 + ((x - x0) // self.site) * self.site
                if x + width > x1:
                    x -= self.site
                if x < x0:
                    continue
                distance = dy + abs(x + width // 2 - tx)
                if best is None or distance < best[0]:
                    best = (distance, y, x)
        return best

    def take(self, y, x0, x1):
        """Takes [x0, x1) out of row y; returns the fill cells under it."""
        kept = []
        for a, b in self.rows[y]:
            if b <= x0 or a >= x1:
                kept.append([a, b])
                continue
            if a < x0:
                kept.append([a, x0])
            if b > x1:
                kept.append([x1, b])
        self.rows[y] = kept
        taken = [name for a, b, name in self.fill[y] if a < x1 and b > x0]
        self.fill[y] = [cell for cell in self.fill[y] if not (cell[0] < x1 and cell[1] > x0)]
        return taken


def cover(groups, layout, spacing):
    """Row sites that no group covers, as (y, x) of the first site of each uncovered stretch."""
    site = layout["site"][0]
    half_height = layout["site"][1] // 2
    missing = []
    for y, x0, x1, _ in layout["rows"]:
        yc = y + half_height
        spans = []
        for cells in groups:
            low, high = None, None
            for cx0, cy0, cx1, cy1 in cells:
                dy = max(0, cy0 - yc, yc - cy1)
                slack = spacing - dy
                if slack < 0:
                    low = None
                    break
                a, b = cx0 - slack, cx1 + slack
                low = a if low is None else max(low, a)
                high = b if high is None else min(high, b)
            else:
                if low is not None and low <= high:
                    spans.append((low, high))
        spans.sort()
        x = x0 + site // 2
        index = 0
        while x < x1:
            while index < len(spans) and spans[index][1] < x:
                index += 1
            covered = any(a <= x <= b for a, b in spans[index:index + 8])
            if not covered:
                missing.append((yc, x))
                # skip to the next covering span
                nxt = [a for a, b in spans if a > x]
                if not nxt:
                    break
                x = x0 + site // 2 + ((min(nxt) - x0) // site + 1) * site
                continue
            x += site
    return missing


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        layout = read(sys.argv[1])
        dbu = layout["dbu"]
        free = Free(layout)
        height = layout["site"][1]
        plan = []
        # port buffers first, nearest their pins
        for inst, port, px, py, width in layout["buffers"]:
            best = free.place(width, px, py, 200 * dbu)
            if best is None:
                raise PlanError(f"no free sites for {inst} of {port}")
            _, y, x = best
            fills = free.take(y, x, x + width)
            plan.append(["move", inst, x, y, free.orient[y]] + fills)
        # spare groups on a diamond lattice over the rows
        spacing = int(SPACING_UM * dbu)
        lattice = int(LATTICE_UM * dbu)
        ys = [y for y, _, _, _ in layout["rows"]]
        x_low = min(x0 for _, x0, _, _ in layout["rows"])
        x_high = max(x1 for _, _, x1, _ in layout["rows"])
        y_low, y_high = min(ys), max(ys) + height
        points = []
        row_index = 0
        py = y_low + lattice // 2
        while py < y_high + lattice:
            px = x_low + (lattice if row_index % 2 else 0)
            while px < x_high + lattice:
                points.append((px, py))
                px += 2 * lattice
            py += lattice
            row_index += 1
        groups = []
        tie_width = layout["masters"][TIE]

        def place_group(tx, ty):
            cells = []
            rows_out = []
            number = len(groups)
            for role, master in sorted(GROUP, key=lambda item: -layout["masters"][item[1]]):
                width = layout["masters"][master] + tie_width
                best = free.place(width, tx, ty, int(SEARCH_UM * dbu))
                if best is None:
                    return None
                _, y, x = best
                fills = free.take(y, x, x + width)
                name = f"spare_{number:03d}_{role}"
                rows_out.append(["spare", f"{number:03d}", name, master, x + tie_width, y, free.orient[y],
                                 f"{name}_tie", x] + fills)
                # the rule measures to the spare cells, not their ties
                cells.append((x + tie_width, y, x + width, y + height))
            groups.append(cells)
            plan.extend(rows_out)
            return cells

        for px, py in points:
            # a lattice point with no row within its reach needs no group
            near = [y for y in free.ys if abs(y + height // 2 - py) <= lattice]
            if not near:
                continue
            reach = [1 for y, x0, x1, _ in layout["rows"] if abs(y + height // 2 - py) <= lattice
                     and x0 - lattice <= px <= x1 + lattice]
            if not reach:
                continue
            place_group(px, py)
        extra = 0
        missing = cover(groups, layout, spacing)
        while missing:
            if extra == EXTRA_GROUPS:
                raise PlanError(f"{len(missing)} row sites still uncovered after {extra} extra groups, "
                                f"first at ({missing[0][1] / dbu:.3f}, {missing[0][0] / dbu:.3f}) um")
            y, x = missing[0]
            if place_group(x, y) is None:
                raise PlanError(f"no free sites for a group near ({x / dbu:.3f}, {y / dbu:.3f}) um")
            extra += 1
            missing = cover(groups, layout, spacing)
    except PlanError as error:
        print(f"FAIL plan: {error}")
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write(f"# written by eco/release_1.2/plan.py from {sys.argv[1]}\n")
        for row in plan:
            handle.write("\t".join(str(word) for word in row) + "\n")
    moves = sum(1 for row in plan if row[0] == "move")
    print(f"plan: {moves} port buffers moved, {len(groups)} spare groups ({extra} added for cover), "
          f"{len(groups) * len(GROUP)} spare cells and as many tie cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
