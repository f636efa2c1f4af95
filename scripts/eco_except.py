#!/usr/bin/env python3
# ==============================================================================
# eco_except.py : removed gates into the ECO's frozen table
# ==============================================================================
"""Writes the gates that the ECO stage removed (its removed.txt) into the
except list of the [frozen] table of the ECO's sign-off configuration, after
the patterns of the new cells, and fails when the list in the file is not
the one given unless --write is set."""

import argparse
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument('--removed', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--patterns', nargs='+', required=True)
parser.add_argument('--write', action='store_true')
arguments = parser.parse_args()

with open(arguments.removed) as listing:
    removed = sorted(line.strip() for line in listing if line.strip())
items = ', '.join('"%s"' % name for name in arguments.patterns + removed)
text = 'except = [' + textwrap.fill(items, width=100, subsequent_indent='          ') + ']'

with open(arguments.config) as config:
    content = config.read()
match = re.search(r'^except = \[.*?\]$', content, flags=re.M | re.S)
if not match:
    sys.exit('eco_except.py: %s has no except list' % arguments.config)
if match.group(0) == text:
    print('eco_except: %s lists the %d removed gates' % (arguments.config, len(removed)))
    sys.exit(0)
if not arguments.write:
    sys.exit('eco_except.py: the except list of %s is not that of %s' % (arguments.config, arguments.removed))
with open(arguments.config, 'w') as config:
    config.write(content[:match.start()] + text + content[match.end():])
print('eco_except: %d removed gates written into %s' % (len(removed), arguments.config))
