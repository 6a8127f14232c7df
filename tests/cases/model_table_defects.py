# ============================================================================
# model_table_defects.py: bad timing models for model_table.py
# ============================================================================

# Reads the small good model and writes three that model_table.py must
# reject: one without the register port's outputs, one cut off inside the
# cell, and the fast corner's conditions under the slow model's name

import os
import re
import sys

good_file, bad_dir = sys.argv[1:3]
os.makedirs(bad_dir, exist_ok=True)

with open(good_file) as source:
    text = source.read()

# Register outputs gone
missing, count = re.subn(r'    pin\("reg_ack"\) \{.*?\n    \}\n    bus\("reg_rdata"\) \{.*?\n    \}\n    \}\n', "",
                         text, flags=re.S)
if count != 1:
    sys.exit(f"{good_file}: no reg_ack pin followed by the reg_rdata bus")

# Cut off in the middle of the column ready input
cut = text.find('pin("col_ready")')
if cut < 0:
    sys.exit(f"{good_file}: no col_ready pin")
broken = text[:cut + 200]

# Fast conditions in the slow model
fast, count = re.subn(r"nom_voltage( *): 1\.08;", r"nom_voltage\1: 1.32;", text)
if count != 1:
    sys.exit(f"{good_file}: no nominal voltage of 1.08")

for name, bad in (("missing_group", missing), ("broken", broken), ("wrong_corner", fast)):
    with open(os.path.join(bad_dir, f"{name}.lib"), "w") as target:
        target.write(bad)
print(f"Defects: {bad_dir}/missing_group.lib, broken.lib, wrong_corner.lib")
