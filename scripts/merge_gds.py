#!/usr/bin/env python3
"""Usage: merge_gds.py LAYOUT.def OUT.gds

The fakerams have no GDS, so they keep their outline and pins as black boxes."""
import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x128", "fakeram7_256x32"]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, gds_path = sys.argv[1:]

    # the technology's reader settings, with the LEFs named in full, since the .lyt's
    # paths count from the DEF's folder and a miss drops the vias with a warning only
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f"merge_gds: no {path}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"merge_gds: {def_path} read, top {top.name}, {layout.cells()} cells")

    # cell layouts in place of the LEF views
    libraries = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    replaced = set()
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used - replaced if name not in MACROS and not name.startswith("VIA"))
    if missing:
        raise SystemExit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(gds_path)
    print(f"merge_gds: {len(replaced)} cells from {len(libraries)} libraries, written to {gds_path}")


if __name__ == "__main__":
    main()
