import sys

spef, output = sys.argv[1:3]
touched = set()
for path in sys.argv[3:]:
    touched.update(line.strip() for line in open(path) if line.strip())


def plain(name):
    return name.replace("\\", "")


touched = {plain(name) for name in touched}
names = {}
kept = dropped = 0
skipping = False
in_map = False
with open(spef) as source, open(output, "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1].isdigit():
            in_map = False
        if in_map and line.startswith("*") and line[1].isdigit():
            index, name = line.split(maxsplit=1)
            names[index] = plain(name.strip())
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = plain(names.get(net, net)) in touched
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
print(f"nets kept {kept}, dropped {dropped} of {len(touched)} touched")
