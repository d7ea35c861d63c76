#!/usr/bin/env python3
"""Copy of a routed ECO netlist with the spare flops that the patch took up under the names of
the registers they hold, so that the equivalence check pairs them with the RTL's by name."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--mapping', required=True, help='mapping.tsv of the spare trial')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.mapping) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter='\t') if row['function'] == 'SDFH']
    if not rows:
        raise SystemExit('%s maps no flop onto a spare' % arguments.mapping)
    text = open(arguments.netlist).read()
    for row in rows:
        pattern = re.compile(r'^( \S+ )%s( \()' % re.escape(row['spare']), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + '\\' + row['cell'] + ' ' + match.group(2), text)
        if count != 1:
            raise SystemExit('%s is instantiated %d times in %s' % (row['spare'], count, arguments.netlist))
        print('%s holds %s' % (row['spare'], row['cell']))
    with open(arguments.output, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    sys.exit(main())
