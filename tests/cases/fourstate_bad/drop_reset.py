#!/usr/bin/env python3
# Frame sequencer without its reset

import re
import sys

# Tie the reset pin of every frame sequencer flop high
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r'(\n\s*sg13g2_s?dfrbpq?_\d\s+\\u_frame_seq\.[^(]*\((?:[^;]*?))\.RESET_B\([^)]*\)')
text, count = pattern.subn(r"\1.RESET_B(1'b1)", text)
if count == 0:
    sys.exit('drop_reset: no frame sequencer flop in %s' % source)
with open(target, 'w') as handle:
    handle.write(text)
print('drop_reset: %d frame sequencer flops lose their reset in %s' % (count, target))
