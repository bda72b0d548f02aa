#!/usr/bin/env python3
# Netlist with two scan connections swapped

import re
import sys

# Swap the scan inputs of the 100th and the 2000th scan flop
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
pins = list(re.finditer(r'\.SCD\(([^()]*)\)', text))
if len(pins) < 2000:
    sys.exit('swap_scan: only %d scan inputs in %s' % (len(pins), source))
first, second = pins[99], pins[1999]
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] +
        first.group(1) + text[second.end(1):])
with open(target, 'w') as handle:
    handle.write(text)
print('swap_scan: scan inputs %s and %s swapped in %s' % (first.group(1).strip(), second.group(1).strip(), target))
