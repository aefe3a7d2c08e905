# Writes a copy of the abstract in which the first VDD pin on M7 sits 0.4 um
# east of its finger, off the chip's strap pattern.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split('\n')
in_vdd = False
layer = None
shifted = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ['PIN', 'VDD']:
        in_vdd = True
    elif words[:2] == ['END', 'VDD']:
        in_vdd = False
    elif in_vdd and words[:1] == ['LAYER']:
        layer = words[1]
    elif in_vdd and layer == 'M7' and words[:1] == ['RECT'] and shifted is None:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r'RECT.*', 'RECT %.3f %.3f %.3f %.3f ;' % (x0 + 0.4, y0, x1 + 0.4, y1), line)
        shifted = x0
if shifted is None:
    print('abstract_shifted_strap: no VDD pin on M7 in ' + source)
    sys.exit(1)
open(target, 'w').write('\n'.join(lines))
print('abstract_shifted_strap: VDD finger at x %.3f moved to %.3f' % (shifted, shifted + 0.4))
