#!/usr/bin/env python3
"""Write a mutated copy of an RTL file from the line edits of one mutant in formal/mutants.txt."""

import argparse
import pathlib
import sys


def read_edits(table, name):
    edits = []
    for number, text in enumerate(table.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL mutate: {table}:{number} needs five tab-separated fields")
        if fields[0] == name:
            edits.append((fields[1], int(fields[2]), fields[3], fields[4]))
    if not edits:
        sys.exit(f"FAIL mutate: no mutant {name} in {table}")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--table", type=pathlib.Path, default=pathlib.Path("formal/mutants.txt"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    edits = read_edits(arguments.table, arguments.name)
    files = {path for path, _, _, _ in edits}
    if len(files) != 1:
        sys.exit(f"FAIL mutate: {arguments.name} edits more than one file")
    source = pathlib.Path(files.pop())
    lines = source.read_text().splitlines(keepends=True)

    # each edit must find its text on its line, so that a moved line stops the proof
    for _, number, old, new in edits:
        line = lines[number - 1]
        if line.count(old) != 1:
            sys.exit(f"FAIL mutate: {source}:{number} does not hold '{old}' exactly once")
        lines[number - 1] = line.replace(old, new)
        print(f"{source}:{number}: '{old}' -> '{new}'")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / source.name).write_text("".join(lines))


if __name__ == "__main__":
    main()
