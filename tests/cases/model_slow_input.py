# Writes a copy of the Liberty model in which req_valid needs 50 ps more setup
# than the layout gives it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find('pin("req_valid")')
if start < 0:
    print('model_slow_input: no pin req_valid in ' + source)
    sys.exit(1)
end = text.find('pin(', start + 1)
block = text[start:end]
setup = block.find('timing_type : setup_rising;')
if setup < 0:
    print('model_slow_input: req_valid has no setup arc in ' + source)
    sys.exit(1)
arc_end = block.find('timing()', setup)
arc_end = len(block) if arc_end < 0 else arc_end
arc = re.sub(r'values\("([^"]*)"\)',
             lambda match: 'values("%s")' % ','.join('%.5f' % (float(value) + 50.0) for value in match.group(1).split(',')),
             block[setup:arc_end])
open(target, 'w').write(text[:start] + block[:setup] + arc + block[arc_end:] + text[end:])
print('model_slow_input: req_valid setup raised by 50 ps')
