"""Scale every capacitance in a SPEF file by one factor.

The kit's extraction rules are nominal only. Sign-off takes the slow corner's
RC as their capacitance times 1.12 and the fast corner's as times 0.88, so the
ECO rounds read SPEF files scaled the same way.
"""

import sys


def scale(source, target, factor):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                section = None
                continue
            if keyword.startswith("*"):
                section = keyword
                out.write(line)
                continue
            if section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                continue
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
