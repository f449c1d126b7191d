import csv
import re
import sys

COLUMNS = ["role", "instance", "cell", "island", "x_um", "y_um", "connections"]
FLOP = re.compile(r"sg13g2_sdfrbpq_\w+$")
MEMBER = re.compile(r"spare_(\d+)_(flop\d+)$")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("%s: %s" % (path, error.strerror))
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    reader = csv.reader(rows)
    if next(reader, None) != COLUMNS:
        sys.exit("%s: the header is not %s" % (path, ",".join(COLUMNS)))
    roles = {}
    for number, row in enumerate(reader, 2):
        if len(row) != len(COLUMNS) or not re.fullmatch(r"[a-z][a-z0-9_]*", row[0]) or not row[1] or not row[2]:
            sys.exit("%s: row %d not read: %s" % (path, number, ",".join(row)))
        if row[0] in roles:
            sys.exit("%s: role %s given twice" % (path, row[0]))
        roles[row[0]] = (row[1], row[2])
    if not roles:
        sys.exit("%s: no used spares" % path)
    return roles


def complete(pairs, names):
    # the required pairs as a permutation of names, others kept where they can be, then in order
    targets = list(pairs.values())
    if len(set(targets)) != len(targets) or not set(pairs) | set(targets) <= set(names):
        return None
    result = dict(pairs)
    sources = sorted(set(names) - set(pairs))
    free = sorted(set(names) - set(targets))
    for name in [name for name in sources if name in free]:
        result[name] = name
        sources.remove(name)
        free.remove(name)
    result.update(zip(sources, free))
    return result


base_table, narrow_table, netlist = sys.argv[1:]
base, narrow = read_table(base_table), read_table(narrow_table)
# Each outline may build a read term from other gates, so only the flops' roles must be in both.
flop_roles = {role for table in (base, narrow) for role, (name, cell) in table.items() if FLOP.match(cell)}
missing = sorted(role for role in flop_roles if role not in base or role not in narrow)
if missing:
    sys.exit("flop roles in one table only: %s" % " ".join(missing))

# PAIRS BY ROLE
# A used flop of the narrow outline takes the name of the base outline's flop of the same role. The
# checker pairs each island's clock gate by name as well, so the whole island is renamed: its gate
# and flops take the base island's names, and the narrow island that held those names takes the
# freed ones. Unused flops then pair with unused flops behind a gate of the same name.
islands, members = {}, {}
for role in sorted(flop_roles):
    (base_name, base_cell), (narrow_name, narrow_cell) = base[role], narrow[role]
    if bool(FLOP.match(base_cell)) != bool(FLOP.match(narrow_cell)):
        sys.exit("role %s is a %s in the base table and a %s in the narrow one" % (role, base_cell, narrow_cell))
    if not FLOP.match(base_cell):
        continue
    base_member, narrow_member = MEMBER.match(base_name), MEMBER.match(narrow_name)
    if not base_member or not narrow_member:
        sys.exit("role %s: %s or %s is not a spare flop" % (role, base_name, narrow_name))
    if islands.setdefault(narrow_member.group(1), base_member.group(1)) != base_member.group(1):
        sys.exit("role %s: island %s of the narrow outline would pair with two base islands" % (role, narrow_member.group(1)))
    if members.setdefault(narrow_member.group(1), {}).setdefault(narrow_member.group(2), base_member.group(2)) \
            != base_member.group(2):
        sys.exit("role %s: %s would pair with two base flops" % (role, narrow_name))

text = open(netlist).read()
flops = {}
for island, member in re.findall(r"^\s*sg13g2_sdfrbpq_\w+\s+spare_(\d+)_(flop\d+)\s*\(", text, re.M):
    flops.setdefault(island, []).append(member)
island_map = complete(islands, list(flops))
if island_map is None:
    sys.exit("the islands of the used flops cannot be paired (%s)" % islands)

renames = {}
for old, new in island_map.items():
    renames["spare_%s_gate" % old] = "spare_%s_gate" % new
    member_map = complete(members.get(old, {}), flops[old])
    if member_map is None or sorted(flops[old]) != sorted(flops.get(new, [])):
        sys.exit("the flops of narrow island %s cannot be paired with those of base island %s" % (old, new))
    for old_member, new_member in member_map.items():
        renames["spare_%s_%s" % (old, old_member)] = "spare_%s_%s" % (new, new_member)
renames = {old: new for old, new in renames.items() if old != new}

# RENAME
declaration = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s*\()", re.M)
cells, found = {}, {}


def rename(match):
    name = match.group(4)
    if name not in renames:
        return match.group(0)
    found[name] = found.get(name, 0) + 1
    cells[name] = match.group(2)
    return match.group(1) + match.group(2) + match.group(3) + renames[name] + match.group(5)


text = declaration.sub(rename, text)
absent = sorted(name for name in renames if found.get(name) != 1)
if absent:
    sys.exit("%s: no single instance %s" % (netlist, " ".join(absent)))
for old, new in sorted(renames.items()):
    if new not in cells or cells[old] != cells[new]:
        sys.exit("%s is a %s and %s a %s, not two cells of one kind" % (old, cells[old], new, cells.get(new, "missing")))
open(netlist, "w").write(text)
for old, new in sorted(renames.items()):
    print("paired %s as %s" % (old, new))
