import argparse
import csv
import fnmatch
import sys

import odb

# register names of each logic region, as the spare stage groups them
REGIONS = {
    "col0": ["u_col0.*", "u_pad_col0*"],
    "col1": ["u_col1.*", "u_pad_col1*"],
    "col2": ["u_col2.*", "u_pad_col2*"],
    "col3": ["u_col3.*", "u_pad_col3*"],
    "receiver": ["u_cdr*", "u_framer*", "u_deskew*", "lane_lock*"],
    "pixel": ["u_pkt_dec*", "u_line_wr*", "u_line_ctl*"],
    "config": ["u_cfg_*"],
    "clock": ["u_clk_*"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# registers by region on a 50 um grid
bin_size = 50 * dbu
registers = {}
spares = []
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        spares.append(inst)
        continue
    master = inst.getMaster()
    if master.findMTerm("CLK") is None or master.findMTerm("GATE") is not None or master.isBlock():
        continue
    plain = name.replace("\\", "")
    for region, patterns in REGIONS.items():
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            x, y = inst.getLocation()
            registers.setdefault((x // bin_size, y // bin_size), []).append((region, x, y))
            break
if not spares:
    print("spare_table: no spare cells in the database")
    sys.exit(1)


def nearest_region(x, y):
    column, row = x // bin_size, y // bin_size
    for ring in range(60):
        found = []
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) == ring:
                    found += registers.get((column + dx, row + dy), [])
        if found:
            return min(found, key=lambda entry: (abs(entry[1] - x) + abs(entry[2] - y), entry[0]))
    return None


rows = []
for inst in sorted(spares, key=lambda inst: inst.getName()):
    x, y = inst.getLocation()
    region, register_x, register_y = nearest_region(x, y)
    rows.append({
        "instance": inst.getName(),
        "cell": inst.getMaster().getName(),
        "x_um": f"{x / dbu:.2f}",
        "y_um": f"{y / dbu:.2f}",
        "group": inst.getName()[len("spare_"):].rsplit("_", 1)[0],
        "nearest_region": region,
        "register_distance_um": f"{(abs(register_x - x) + abs(register_y - y)) / dbu:.1f}",
        "status": inst.getPlacementStatus(),
        "dont_touch": int(inst.isDoNotTouch()),
    })
with open(arguments.out, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

groups = {row["group"] for row in rows}
cells = {}
for row in rows:
    cells[row["cell"]] = cells.get(row["cell"], 0) + 1
print(f"spare_table: {len(rows)} spares in {len(groups)} groups written to {arguments.out}")
for cell, count in sorted(cells.items()):
    print(f"  {cell:18s} {count:5d}")
