#!/usr/bin/env python3
"""Write the RTL twice, the second time with one change in one instance."""

import argparse
import os
import re
import sys


def find_module(sources, name):
    pattern = re.compile(r'^module\s+' + re.escape(name) + r'\b.*?^endmodule\b', re.S | re.M)
    for path, text in sources.items():
        match = pattern.search(text)
        if match:
            return path, match
    sys.exit(f'mutant_copy: no module {name}')


def instance_type(text, instance):
    # The parameter list stops at a semicolon, or it could run on from an
    # earlier instance of the same module.
    match = re.search(r'^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?' + re.escape(instance) + r'\s*\(',
                      text, re.S | re.M)
    if not match:
        sys.exit(f'mutant_copy: no instance {instance}')
    return match


def write_copy(sources, top, path, old, new, folder):
    """Give every module on the instance path a copy of its own, named after
    the path, so that a change in the last one reaches that instance alone."""
    sources = dict(sources)
    copies = []
    parent_text = find_module(sources, top)[1].group(0)
    for depth, instance in enumerate(path):
        match = instance_type(parent_text, instance)
        module = match.group(1)
        copy_name = f'{module}__{"_".join(path[:depth + 1])}'
        renamed = parent_text[:match.start(1)] + copy_name + parent_text[match.end(1):]
        if depth == 0:
            file, found = find_module(sources, top)
            sources[file] = sources[file].replace(found.group(0), renamed)
        else:
            copies[-1] = renamed
        text = find_module(sources, module)[1].group(0)
        text = re.sub(r'^module\s+' + re.escape(module) + r'\b', f'module {copy_name}', text,
                      count=1, flags=re.M)
        copies.append(text)
        parent_text = text

    if old is not None:
        if copies[-1].count(old) != 1:
            sys.exit(f'mutant_copy: "{old}" is not found exactly once along {".".join(path)}')
        copies[-1] = copies[-1].replace(old, new)

    os.makedirs(folder, exist_ok=True)
    names = []
    for file, text in sources.items():
        name = os.path.join(folder, os.path.basename(file))
        with open(name, 'w') as handle:
            handle.write(text)
        names.append(name)
    name = os.path.join(folder, 'copies.sv')
    with open(name, 'w') as handle:
        handle.write('\n\n'.join(copies) + '\n')
    names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--path', required=True, help='instance path below the top, such as u_lane0.u_reset')
    parser.add_argument('--old', required=True,
                        help='text of the last module on the path, with \\n for a line break')
    parser.add_argument('--new', required=True, help='what replaces it in the mutant, likewise')
    parser.add_argument('--golden', required=True, help='folder of the copy as designed')
    parser.add_argument('--mutant', required=True, help='folder of the changed copy')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    sources = {}
    for file in args.files:
        with open(file) as handle:
            sources[file] = handle.read()
    path = args.path.split('.')
    write_copy(sources, args.top, path, None, None, args.golden)
    # A change can span lines, such as a register moved to a block of its own.
    write_copy(sources, args.top, path, args.old.replace('\\n', '\n'),
               args.new.replace('\\n', '\n'), args.mutant)


if __name__ == '__main__':
    main()
