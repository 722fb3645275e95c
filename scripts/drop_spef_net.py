#!/usr/bin/env python3
"""usage: drop_spef_net.py SPEF NET OUTPUT

Copies a SPEF without the parasitics of one net, named as in the netlist.
"""
import re
import sys

spef, net, output = sys.argv[1:]
text = open(spef).read()
mapped = re.search(r'^(\*\d+) ' + re.escape(net) + r'$', text, re.M)
key = mapped.group(1) if mapped else net
section = re.compile(r'^\*D_NET ' + re.escape(key) + r' .*?^\*END\n', re.S | re.M)
text, count = section.subn('', text)
if count != 1:
    sys.exit(f'{count} nets {net} found in {spef}')
open(output, 'w').write(text)
print(f'{net} left without parasitics')
