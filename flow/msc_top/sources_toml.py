"""Rewrite the [power] feed points of a sign-off file from power_sources.toml.

Usage: sources_toml.py POWER_SOURCES_TOML SIGNOFF_TOML

The sources.VDD and sources.VSS lists in the sign-off file are replaced by
those that flow/msc_top/bumps.tcl wrote, four points a line. Everything else
in the sign-off file stays as it is. Exits non-zero if either list is
missing from either file or holds no point.
"""

import re
import sys


def read_points(path):
    text = open(path).read()
    points = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^sources\.%s = \[(.*?)\]$" % net, text, re.M | re.S)
        if not match:
            sys.exit("%s: no sources.%s list" % (path, net))
        found = re.findall(r'\["(M\d)", ([-\d.]+), ([-\d.]+)\]', match.group(1))
        if not found:
            sys.exit("%s: sources.%s holds no point" % (path, net))
        points[net] = found
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    points = read_points(sys.argv[1])
    target = sys.argv[2]
    text = open(target).read()
    for net in ("VDD", "VSS"):
        items = ['["%s", %s, %s]' % point for point in points[net]]
        lines = [", ".join(items[i:i + 4]) for i in range(0, len(items), 4)]
        block = "sources.%s = [\n  %s\n]" % (net, ",\n  ".join(lines))
        pattern = re.compile(r"^sources\.%s = \[.*?^\]" % net, re.M | re.S)
        text, count = pattern.subn(lambda _: block, text)
        if count != 1:
            sys.exit("%s: %d sources.%s lists, expected one" % (target, count, net))
        print("%s: %d points" % (net, len(points[net])))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
