#!/usr/bin/env python3
"""Writes a copy of a SPEF with every capacitance, ground and coupling, multiplied by a factor."""

import re
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    sys.exit("unparsed line: " + line.strip())
                line = "%s %s %.6g\n" % (parts[0], parts[1], float(parts[2]) * factor)
                scaled += 1
            elif line.startswith("*"):
                keyword = line.split()[0]
                if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
            elif section == "*CAP" and line.strip():
                parts = line.split()
                if len(parts) not in (3, 4) or not re.match(r"^\d+$", parts[0]):
                    sys.exit("unparsed capacitance: " + line.strip())
                parts[-1] = "%.6g" % (float(parts[-1]) * factor)
                line = " ".join(parts) + "\n"
                scaled += 1
            writer.write(line)
    if scaled == 0:
        sys.exit("no capacitance in " + source)
    print("%s: %d values scaled by %g" % (target, scaled, factor))


if __name__ == "__main__":
    main()
