"""Copies a SPEF file without the nets that an ECO has changed.

Usage: spef_drop.py IN.spef OUT.spef NAMES
NAMES holds one net name a line, as the database spells it. The name map
and every other net are copied as they are; a dropped net keeps the
parasitics that the caller estimated for it. Fails on a name that the SPEF
does not hold, so that a stale list can't pass unseen.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    index = {}
    dropped = set()
    skipping = False
    kept = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                key, name = line.rstrip("\n").split(" ", 1)
                if unescape(name) in wanted:
                    index[key] = unescape(name)
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                skipping = key in index or unescape(key) in wanted
                if skipping:
                    dropped.add(index.get(key, unescape(key)))
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit("spef_drop: %d nets not in %s, first %s" % (len(missing), source, sorted(missing)[0]))
    print("spef_drop: %d nets dropped, %d kept" % (len(dropped), kept))


if __name__ == "__main__":
    main()
