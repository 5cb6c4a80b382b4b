"""Trial helper: count the signal nets whose routing differs between two DEF files (NETS section)."""
import re, sys

def nets(path):
    out = {}
    with open(path) as f:
        inside = False
        name, buf = None, []
        for line in f:
            if not inside:
                if line.startswith('NETS '):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            s = line.strip()
            if s.startswith('- '):
                name, buf = s.split()[1], [s]
            else:
                buf.append(s)
            if s.endswith(';'):
                text = ' '.join(buf)
                i = text.find('+ ROUTED')
                out[name] = text[i:] if i >= 0 else ''
    return out

a, b = nets(sys.argv[1]), nets(sys.argv[2])
changed = sorted(n for n in b if n in a and a[n] != b[n])
new = sorted(n for n in b if n not in a)
gone = sorted(n for n in a if n not in b)
print(f"nets in start {len(a)}, in ECO {len(b)}; routing differs on {len(changed)}, new {len(new)}, gone {len(gone)}")
if len(sys.argv) > 3:
    with open(sys.argv[3], 'w') as f:
        f.write('\n'.join(changed + new) + '\n')
