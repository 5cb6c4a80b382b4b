#!/usr/bin/env python3
"""Writes case files again from their stimulus, with the reference model of a given folder."""

import argparse
import os
import sys


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of uwb_acq_model.py and gen_cases.py")
    parser.add_argument("--cases", required=True, help="folder of the NAME.in files read")
    parser.add_argument("--out", required=True, help="folder of the NAME.in and NAME.out files written")
    parser.add_argument("names", nargs="+")
    options = parser.parse_args(arguments)

    sys.path.insert(0, os.path.abspath(options.model))
    from gen_cases import Case
    from uwb_acq_model import Stimulus

    for name in options.names:
        path = os.path.join(options.cases, name + ".in")
        with open(path) as handle:
            purpose = handle.read().splitlines()[1]
        if not purpose.startswith("# "):
            print("%s: no purpose line" % path, file=sys.stderr)
            return 1

        # the stimulus as read, the reports from the model, in the generator's own format
        case = Case(name, 0, purpose[2:])
        case.stimulus = Stimulus.read(path)
        case.simulate(case.stimulus.end)
        case.write(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
