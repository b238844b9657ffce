"""cell sizes and output pins from LEF files, for the checks that read a netlist or a DEF"""
import sys


def read_cells(paths):
    """cell -> (area in um2, set of output pins)"""
    areas = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "SIZE" and macro and not pin:
                    areas[macro] = float(fields[1]) * float(fields[3])
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    if not areas:
        sys.exit("FAIL no cell sizes read from the LEF files")
    return {macro: (areas.get(macro, 0.0), outputs[macro]) for macro in outputs}
