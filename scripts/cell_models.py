#!/usr/bin/env python3
"""Usage: cell_models.py STDCELL_DIR OUT_DIR

Copies the platform's RVT cell models and writes LVT and SLVT copies of them,
whose function is the same. The user-defined primitives stay in the RVT copy
alone, since each may be defined once.
"""
import glob
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    texts = []
    for group in GROUPS:
        files = sorted(glob.glob(os.path.join(source, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not files:
            sys.exit(f"FAIL {source}: no model of the {group} cells")
        texts.append(open(files[0]).read())
    models = "\n".join(texts)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cells_R.v"), "w") as handle:
        handle.write(models)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", models, flags=re.S | re.M)
    for vt in ("L", "SL"):
        renamed = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", cells)
        with open(os.path.join(out, f"cells_{vt}.v"), "w") as handle:
            handle.write(renamed)
    print(f"cell_models: {out}/cells_R.v, cells_L.v, cells_SL.v, "
          f"{len(re.findall(r'^module ', models, re.M))} cells each")


if __name__ == "__main__":
    main()
