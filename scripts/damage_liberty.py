#!/usr/bin/env python3
"""usage: damage_liberty.py LIB PORT PS OUT.lib

Writes a copy of the block's Liberty file for the view check's bad case, with every value of the
setup arc of input PORT PS picoseconds larger.
"""
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_liberty import LibertyError, cell, parse, pins, store, tables, write  # noqa: E402


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, port, added, out = sys.argv[1:]
    try:
        library = parse(path)
        found = pins(cell(library))
        timings = [timing for timing in found[port].groups("timing")
                   if timing.attribute("timing_type").startswith("setup_")] if port in found else []
        if len(timings) != 1:
            raise LibertyError(f"{port} has {len(timings)} setup arcs, not one")
        count = 0
        for table, index, rows in tables(timings[0], ("rise_constraint", "fall_constraint")):
            store(table, index, [[value + float(added) for value in row] for row in rows])
            count += 1
        if not count:
            raise LibertyError(f"the setup arc of {port} has no table")
    except (LibertyError, OSError, ValueError) as error:
        sys.exit(f"FAIL damage_liberty: {error}")
    with open(out, "w") as handle:
        handle.write(f"/* damaged copy of {os.path.basename(path)}: the setup arc of {port} is {added} ps larger */\n")
        write(library, handle)
    print(f"damage_liberty: setup of {port} {added} ps larger in {out}")


if __name__ == "__main__":
    main()
