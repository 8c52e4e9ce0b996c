import sys

# Swaps the third and fourth flop of the first chain in a copy of the chain
# description, as a stitch out of its described order would look.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().splitlines()
first = next(index for index, line in enumerate(lines) if line.startswith("chain "))
third, fourth = first + 3, first + 4
if lines[third].startswith("chain ") or lines[fourth].startswith("chain "):
    sys.exit("the first chain is too short to misorder")
lines[third], lines[fourth] = lines[fourth], lines[third]
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
