# ============================================================================
# compare_liberty.py: two timing models of one level, table by table
# ============================================================================

import re
import sys

# Every table of a model by pin, related pin, timing type and table name,
# and every pin capacitance
def tables(path):
    found = {}
    pin = related = kind = table = None
    with open(path) as source:
        text = source.read()
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'capacitance\s*:\s*([-0-9.eE+]+)\s*;', line)
        if match and pin is not None:
            found[(pin, "-", "-", "capacitance")] = [float(match.group(1))]
            continue
        match = re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', line)
        if match and match.group(1) not in ("timing", "pin", "cell", "bus", "library"):
            table = match.group(1)
            continue
        match = re.match(r'values\s*\((.*)\)\s*;', line)
        if match and pin is not None:
            numbers = [float(value) for value in re.findall(r'[-0-9.]+(?:[eE][-+]?[0-9]+)?', match.group(1))]
            found[(pin, related or "-", kind or "-", table)] = numbers
    if not found:
        sys.exit(f"compare_liberty.py: no tables in {path}")
    return found


def main(old_path, new_path):
    old, new = tables(old_path), tables(new_path)
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        print("only in %s: %s" % (old_path if key in old else new_path, " ".join(str(part) for part in key)))
    rows = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print("table size differs: " + " ".join(str(part) for part in key))
            missing.append(key)
            continue
        difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
        rows.append((difference, key))
    rows.sort(reverse=True)
    print("%d tables compared, %d not in both" % (len(rows), len(missing)))
    for difference, key in rows[:int(sys.argv[3]) if len(sys.argv) > 3 else 20]:
        print("%9.4f  %s" % (difference, " ".join(str(part) for part in key)))
    if missing:
        sys.exit(1)


main(sys.argv[1], sys.argv[2])
