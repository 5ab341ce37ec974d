#!/usr/bin/env python3
"""Give the ECO's synthesized netlist names of its own.

Yosys numbers the nets and cells that it names itself (_41120_), and the ECO's synthesis
numbers them afresh, so one number names unrelated nets in the ECO's netlist and in the
release's final layout, which the ECO's final netlist keeps. Sign-off's equiv pairs clock gates
by those names, and read the collisions as 249 differing registers (SO15). This script writes a
copy of the netlist in which every such name gains the prefix 'eco' (_41120_ becomes
eco_41120_). Named wires and registers keep their names, and the function is unchanged.

Usage: rename.py IN.v OUT.v
"""
import re
import sys

# A name made only of an underscore, digits and an underscore, standing alone (not part of an
# escaped identifier, a longer name, a hierarchical path or a bus index).
AUTO = re.compile(r'(?<![\w$\\.\[])_(\d+)_(?![\w$])')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    count = len(AUTO.findall(text))
    if count == 0:
        sys.exit(f'rename.py: no numbered names in {source}; is it a synthesized netlist?')
    renamed = AUTO.sub(r'eco_\1_', text)
    if AUTO.search(renamed):
        sys.exit('rename.py: numbered names are left after renaming')
    with open(target, 'w') as out:
        out.write(renamed)
    print(f'rename.py: {count} references to numbered names renamed in {target}')


if __name__ == '__main__':
    main()
