#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the named nets."""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef")
    source, names, target = sys.argv[1:]
    with open(names) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    indices = set()
    found = set()
    dropped = 0
    skipping = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                if plain(fields[1]) in wanted:
                    indices.add(fields[0])
                    found.add(plain(fields[1]))
            elif fields[:1] == ["*D_NET"] and fields[1] in indices:
                skipping = True
                dropped += 1
                continue
            out.write(line)
    missing = wanted - found
    if missing or dropped != len(wanted):
        sys.exit(f"spef_drop_nets.py: {len(missing)} of {len(wanted)} nets not in {source}: "
                 + " ".join(sorted(missing)[:10]))
    print(f"spef_drop_nets.py: {dropped} nets left out of {target}")


if __name__ == "__main__":
    main()
