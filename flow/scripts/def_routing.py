"""Compares the routing of named nets in two DEF files written by OpenROAD.

    python3 def_routing.py BEFORE.def AFTER.def NAMES.txt

NAMES.txt holds one net name a line. The script prints, one a line, the names whose routing (the
text from '+ ROUTED' to the end of the net) is equal in both files once the per-segment rule tags
are taken out: the router writes a net whose non-default rule is off as 'TAPER' segments, and a
net's stored wire keeps its 'TAPERRULE name' tags. A net with no routing in either file is not
equal. It exits with an error when a named net is missing from either file or a file has no
NETS section, and prints nothing else.

The eco1_route stage uses it to give the clock tree's nets back their saved wires where the router
left their geometry as it was (flow/scripts/eco1_route.tcl).
"""
import re
import sys


def routing(path):
    """Net name -> routing text, from the NETS section of a DEF file."""
    nets = {}
    inside = False
    seen = False
    name, lines = None, []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('NETS '):
                    inside = seen = True
                continue
            if line.startswith('END NETS'):
                inside = False
                break
            text = line.strip()
            if text.startswith('- '):
                name, lines = text.split()[1], [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(';'):
                whole = ' '.join(lines)
                start = whole.find('+ ROUTED')
                nets[name] = whole[start:] if start >= 0 else ''
                name, lines = None, []
    if not seen or inside:
        sys.exit(f'{path}: no complete NETS section')
    return nets


def plain(text):
    """Routing text without rule tags and with single spaces."""
    return re.sub(r'\s+', ' ', re.sub(r'\bTAPERRULE \S+|\bTAPER\b', ' ', text)).strip()


def main(before_path, after_path, names_path):
    before, after = routing(before_path), routing(after_path)
    with open(names_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    missing = [name for name in names if name not in before or name not in after]
    if missing:
        sys.exit(f'nets missing from a DEF file: {" ".join(missing[:5])}')
    for name in names:
        if before[name] and plain(before[name]) == plain(after[name]):
            print(name)


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
