#!/usr/bin/env python3
"""usage: open_input.py NETLIST INSTANCE PIN OUTPUT

Copies a netlist with one input pin of one instance left unconnected. INSTANCE is a name or
a shell-style pattern that matches exactly one instance.
"""
import fnmatch
import re
import sys

netlist, pattern, pin, output = sys.argv[1:]
text = open(netlist).read()
names = re.findall(r'^\s*\w+\s+\\?(\S+)\s+\(', text, re.M)
if pattern in names:
    matches = [pattern]
else:
    matches = [name for name in names if fnmatch.fnmatchcase(name, pattern)]
if len(matches) != 1:
    sys.exit(f'{len(matches)} instances of {netlist} match {pattern}')
instance = matches[0]

connection = re.compile(r'(\\?' + re.escape(instance) + r'\s+\([^;]*?\.' + re.escape(pin) + r'\()[^)]*\)', re.S)
text, count = connection.subn(r'\1)', text)
if count != 1:
    sys.exit(f'{count} pins {pin} of {instance} found in {netlist}')
open(output, 'w').write(text)
print(f'{instance}/{pin} left open')
