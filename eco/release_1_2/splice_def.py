import sys

edited_def, routed_def, changed_list, spliced_def = sys.argv[1:5]


def net_entries(path):
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                entries[current] = []
            if current is None:
                raise SystemExit("unparsed line in NETS of %s: %s" % (path, stripped))
            entries[current].append(line)
            if stripped.endswith(";"):
                current = None
    return entries


def pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+")[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


changed = [name.strip() for name in open(changed_list) if name.strip()]
routed = net_entries(routed_def)
edited = net_entries(edited_def)

# Only the changed nets are taken from the scratch route, and each must join
# the same pins there as in the edited database.
for name in changed:
    key = name.replace("[", "\\[").replace("]", "\\]") if name not in edited else name
    if key not in edited:
        raise SystemExit("net %s is missing from %s" % (name, edited_def))
    if key not in routed:
        raise SystemExit("net %s is missing from %s" % (name, routed_def))
    if pins(edited[key]) != pins(routed[key]):
        raise SystemExit("net %s joins other pins after routing" % name)
    if not any("ROUTED" in line for line in routed[key]):
        raise SystemExit("net %s has no wire after routing" % name)
    if any("ROUTED" in line for line in edited[key]):
        raise SystemExit("net %s kept a wire in the edited DEF" % name)

taken = set(name.replace("[", "\\[").replace("]", "\\]") if name not in edited else name for name in changed)
replaced = 0
inside = False
current = None
with open(edited_def) as source, open(spliced_def, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        stripped = line.strip()
        if inside and stripped.startswith("- "):
            current = stripped.split()[1]
            if current in taken:
                out.writelines(routed[current])
                replaced += 1
        if not (inside and current in taken):
            out.write(line)
        if inside and current is not None and stripped.endswith(";"):
            current = None

if replaced != len(changed):
    raise SystemExit("spliced %d nets of %d" % (replaced, len(changed)))
print("spliced %d routed nets into %s" % (replaced, spliced_def))
