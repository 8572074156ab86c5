#!/usr/bin/env python3
# ============================================================================
# flat_ir.py : flat static drop from the partition and top maps
# ============================================================================
"""Add each partition's own worst drop to the top's drop at that partition,
rail by rail, and hold the sum to the flat limit.

Each level's sign-off run writes a voltage map of every instance on each
rail. In the top's map a partition is one instance, whose entry is the
voltage at its supply pins. In the partition's own map the pins are ideal,
so its worst entry is its own drop. Static drop scales with current, so the
limit of 3% at 1.25 times the virus power is 2.4% at the virus power that
both runs measure. Exits 1 on any miss and on any input that cannot be read.

With --voltages-out, a voltage table of each rail is also written for the
flat block, in the format of the level maps. The top's own instances keep
their entries. Each partition instance is replaced by the partition's cells,
moved to their place in the top and given the sum of the top's drop at the
partition and the cell's own drop.
"""
import argparse
import csv
import os
import re
import sys

# ----------------------------------------------------------------------------
# Limits of the Hase-GBX specification, section 15
# ----------------------------------------------------------------------------
FLAT_LIMIT_PCT = 2.4
SCALED_LIMIT_PCT = 3.0
SCALE = 1.25
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_map(path, rail, supply):
    """Drop in volts of every instance in one rail's map."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            try:
                volts = float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read voltage {row[5]!r}") from None
            drop = supply - volts if RAILS[rail] == "power" else volts
            name = row[0].replace("\\", "")
            drops[name] = max(drop, drops.get(name, float("-inf")))
    if not drops:
        raise ValueError(f"{path} holds no instance")
    return drops


def read_origins(path, instances):
    """Origin in um of each partition instance in the top's layout."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    placement = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    origins = {}
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            match = placement.match(text)
            if match and match.group(1) in instances:
                name, x, y, orientation = match.groups()
                # Only R0 is handled: any other orientation would need the partition's die to mirror cells.
                if orientation != "N":
                    raise ValueError(f"{path}: {name} is placed {orientation}, only N is handled")
                origins[name] = (int(x), int(y))
    if units is None:
        raise ValueError(f"{path}: no distance units")
    for instance in instances:
        if instance not in origins:
            raise ValueError(f"{path}: no placement of {instance}")
    return {name: (x / units, y / units) for name, (x, y) in origins.items()}


def write_flat(path, top_path, partition_path, rail, origins, pins):
    """Voltage table of one rail of the flat block; returns its row count."""
    count = 0
    with open(path, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(COLUMNS)
        with open(top_path, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if row[0].replace("\\", "") in origins:
                    continue
                writer.writerow(row)
                count += 1
        with open(partition_path, newline="") as handle:
            cells = list(csv.reader(handle))[1:]
        for instance, (origin_x, origin_y) in origins.items():
            for name, terminal, layer, x, y, volts in cells:
                try:
                    cell_x = float(x) + origin_x
                    cell_y = float(y) + origin_y
                    level = float(volts)
                except ValueError:
                    raise ValueError(f"{partition_path}: cannot read {name}") from None
                level = level - pins[instance] if RAILS[rail] == "power" else level + pins[instance]
                writer.writerow([f"{instance}/{name}", terminal, layer, f"{cell_x:.4f}", f"{cell_y:.4f}",
                                 f"{level:.6f}"])
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="folder of the top's rail maps")
    parser.add_argument("--partition", required=True, help="folder of the partition's rail maps")
    parser.add_argument("--instances", required=True, help="partition instance names, comma-separated")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner (V)")
    parser.add_argument("--voltages-out", help="folder for the flat block's voltage table of each rail")
    parser.add_argument("--def", dest="def_file", help="top's layout, which places the partitions")
    args = parser.parse_args()
    if args.voltages_out and not args.def_file:
        parser.error("--voltages-out needs --def")

    instances = [name for name in args.instances.split(",") if name]
    misses = []
    rows = []
    try:
        for rail in RAILS:
            top = read_map(os.path.join(args.top, f"{rail}.voltage.csv"), rail, args.supply)
            partition = read_map(os.path.join(args.partition, f"{rail}.voltage.csv"), rail, args.supply)
            own_name, own = max(partition.items(), key=lambda item: item[1])
            top_cells = max(drop for name, drop in top.items() if name not in instances)
            for instance in instances:
                if instance not in top:
                    raise ValueError(f"{rail}: the top's map has no entry for {instance}")
                pins = top[instance]
                flat = pins + own
                rows.append((rail, instance, pins, own, flat, own_name))
                flat_pct = 100.0 * flat / args.supply
                if flat_pct > FLAT_LIMIT_PCT:
                    misses.append(f"{rail} {instance}: {flat_pct:.3f}% over {FLAT_LIMIT_PCT}%")
                if SCALE * flat_pct > SCALED_LIMIT_PCT:
                    misses.append(f"{rail} {instance}: {SCALE * flat_pct:.3f}% at {SCALE} times the power, "
                                  f"over {SCALED_LIMIT_PCT}%")
            rows.append((rail, "top cells", top_cells, 0.0, top_cells, ""))
            if 100.0 * top_cells / args.supply > FLAT_LIMIT_PCT:
                misses.append(f"{rail} top cells: {100.0 * top_cells / args.supply:.3f}% over {FLAT_LIMIT_PCT}%")
    except (ValueError, OSError) as error:
        print(f"flat IR: FAIL, {error}")
        return 1

    if args.voltages_out:
        try:
            origins = read_origins(args.def_file, instances)
            os.makedirs(args.voltages_out, exist_ok=True)
            for rail in RAILS:
                pins = {row[1]: row[2] for row in rows if row[0] == rail and row[1] in origins}
                target = os.path.join(args.voltages_out, f"{rail}.voltage.csv")
                count = write_flat(target, os.path.join(args.top, f"{rail}.voltage.csv"),
                                   os.path.join(args.partition, f"{rail}.voltage.csv"),
                                   rail, origins, pins)
                print(f"flat voltages: {count} entries written to {target}")
        except (ValueError, OSError) as error:
            print(f"flat IR: FAIL, {error}")
            return 1

    print(f"{'rail':<5} {'where':<10} {'pins (mV)':>10} {'own (mV)':>9} {'flat (mV)':>10} {'flat (%)':>9} {'x1.25 (%)':>10}")
    for rail, where, pins, own, flat, _ in rows:
        pct = 100.0 * flat / args.supply
        print(f"{rail:<5} {where:<10} {1000 * pins:>10.2f} {1000 * own:>9.2f} {1000 * flat:>10.2f} "
              f"{pct:>9.3f} {SCALE * pct:>10.3f}")
    worst = max(rows, key=lambda row: row[4])
    print(f"worst flat drop {100.0 * worst[4] / args.supply:.3f}% ({worst[0]}, {worst[1]}), "
          f"limit {FLAT_LIMIT_PCT}% ({SCALED_LIMIT_PCT}% at {SCALE} times the power)")
    for miss in misses:
        print(f"MISS {miss}")
    print("flat IR: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
