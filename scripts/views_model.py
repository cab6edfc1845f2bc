"""Finish the chip's Liberty model as the timer wrote it.

Arcs whose related pin is an output of the cell are removed: the timer relates
the forwarded SDRAM clock to its own port, which no user of the model can time
against. A first line names the generator.
"""

import re
import sys


def blocks(lines, opening):
    """Yield (first, last) line indexes of every group whose first line matches."""
    index = 0
    while index < len(lines):
        if re.match(opening, lines[index]):
            depth = 0
            for last in range(index, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    yield index, last
                    break
            else:
                sys.exit(f"views-model: unbalanced group at line {index + 1}")
            index = last + 1
        else:
            index += 1


def main(source, target, header):
    lines = open(source).read().split("\n")

    outputs = set()
    for first, last in blocks(lines, r'\s*pin\("?[^")]+"?\)\s*\{'):
        name = re.search(r'pin\("?([^")]+)"?\)', lines[first]).group(1)
        if any(re.match(r"\s*direction\s*:\s*output\s*;", line) for line in lines[first:last]):
            outputs.add(name)
    if not outputs:
        sys.exit(f"views-model: no output pin in {source}")

    dropped = []
    keep = [True] * len(lines)
    for first, last in blocks(lines, r"\s*timing\(\)\s*\{"):
        for line in lines[first:last]:
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if found and found.group(1) in outputs:
                dropped.append(found.group(1))
                for index in range(first, last + 1):
                    keep[index] = False
                break

    with open(target, "w") as out:
        out.write(f"/* {header} */\n")
        out.write("\n".join(line for line, kept in zip(lines, keep) if kept))
    for name in sorted(set(dropped)):
        print(f"views-model: {dropped.count(name)} arcs related to output {name} removed")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: views_model.py SOURCE TARGET HEADER")
    main(*sys.argv[1:])
