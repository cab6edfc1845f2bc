"""Write the flow's nominal extraction as one corner's SPEF.

The kit's extraction rules are nominal, and the slow and fast corners take
their capacitance times 1.12 and 0.88. Only the header's C_UNIT changes, so
every value stays as extracted.
"""

import shutil
import sys


def main(source, target, factor):
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                sys.exit(f"views-spef: {source} has no *C_UNIT line in its header")
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    sys.exit(f"views-spef: {source}:{number}: expected '*C_UNIT 1 PF', found '{line.strip()}'")
                out.write(f"*C_UNIT {factor} PF\n")
                break
            out.write(line)
        else:
            sys.exit(f"views-spef: {source} ends before its *C_UNIT line")
        shutil.copyfileobj(lines, out)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: views_spef.py SOURCE TARGET FACTOR")
    main(*sys.argv[1:])
