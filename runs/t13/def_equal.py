"""Trial helper: print the positions of those named nets whose routing is equal in two DEF files, after the
per-segment rule tags (TAPER, TAPERRULE name) are taken out of both."""
import re, sys
exec(open('/var/cache/uwb_acq/t13/def_nets.py').read().split('a, b = nets')[0])
a, b = nets(sys.argv[1]), nets(sys.argv[2])
names = sys.argv[3:]
missing = [n for n in names if n not in a or n not in b]
if missing:
    sys.exit(f"nets not in both DEF files: {missing[:5]}")
def plain(text):
    return re.sub(r'\s+', ' ', re.sub(r'TAPERRULE \S+|TAPER ', ' ', text)).strip()
print(' '.join(str(i) for i, n in enumerate(names) if a[n] and plain(a[n]) == plain(b[n])))
