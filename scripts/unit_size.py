#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_size.py : cells and flops of each unit, as a table
# ----------------------------------------------------------------------

import json
import sys

UNITS = [
    ("rmu_async_fifo", "Request FIFO and its synchronizers"),
    ("rmu_front_end", "Front end, registers and serialization"),
    ("rmu_issue", "Issue and element credits"),
    ("rmu_dc_array", "Descriptor cache"),
    ("rmu_pass_pipe", "Stage registers, DL to XB"),
    ("rmu_elem_gen", "Element generators"),
    ("rmu_xbar_fwd", "Forward crossbar"),
    ("rmu_tlb_bank", "TLB banks"),
    ("rmu_xbar_ret", "Return crossbar and beat output"),
    ("rmu_miss_table", "Miss table and wait queue"),
    ("rmu_walker", "Walker, walk cache and table port"),
    ("rmu_line_slots", "Line slots"),
    ("rmu_events", "Event registers"),
    ("rmu", "Top level (core reset, ties, buffers)"),
]


def counts(types, modules):
    cells = flops = gates = macros = 0
    for name, number in types.items():
        if name in modules:
            continue
        if name.startswith("fakeram"):
            macros += number
            continue
        cells += number
        if "DFF" in name:
            flops += number
        elif name.startswith("ICG"):
            gates += number
    return cells, flops, gates, macros


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_size.py STAT_JSON")
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)

    modules = {name.lstrip("\\"): entry for name, entry in stat["modules"].items()}
    rows = []
    for prefix, title in UNITS:
        found = [entry for name, entry in modules.items() if name.split("$")[0] == prefix]
        if not found:
            sys.exit(f"unit_size: no module for {prefix}")
        totals = [0, 0, 0, 0]
        for entry in found:
            totals = [a + b for a, b in zip(totals, counts(entry["num_cells_by_type"], modules))]
        label = f"{title} ({len(found)})" if len(found) > 1 else title
        rows.append([label] + totals)

    known = {prefix for prefix, _ in UNITS}
    unknown = sorted({name.split("$")[0] for name in modules} - known)
    if unknown:
        sys.exit(f"unit_size: modules outside the unit list: {', '.join(unknown)}")

    rows.append(["Total"] + [sum(row[column] for row in rows) for column in range(1, 5)])

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 44 14 14 14 14")
    print()
    for row in [["Unit", "Cells", "Flops", "Clock gates", "SRAM macros"]] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value:,}" if isinstance(value, int) else f"     - {value}")


if __name__ == "__main__":
    main()
