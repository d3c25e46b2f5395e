#!/usr/bin/env python3
import argparse
import csv
import sys

FIELDS = ["layer", "cell", "spacing_um", "stage_ps", "ps_per_mm", "rise_ps", "fall_ps", "settle_ps",
          "slew_ps", "input_cap_ff", "wire_ohm_per_um", "wire_ff_per_um", "leakage_nw"]


def fail(message):
    print(f"repeater study: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, layers, cells, spacings):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            fail(f"{path} has columns {reader.fieldnames}")
        rows = {}
        for line, row in enumerate(reader, start=2):
            try:
                values = {name: float(row[name]) for name in FIELDS[2:]}
            except (TypeError, ValueError):
                fail(f"{path} line {line} does not parse: {row}")
            key = (row["layer"], row["cell"], values["spacing_um"])
            if key in rows:
                fail(f"{path} line {line} repeats {key}")
            rows[key] = values
    expected = {(layer, cell, spacing) for layer in layers for cell in cells for spacing in spacings}
    missing = sorted(expected - rows.keys())
    if missing:
        fail(f"{path} lacks {len(missing)} chains, first {missing[0]}")
    extra = sorted(rows.keys() - expected)
    if extra:
        fail(f"{path} holds chains outside the study, first {extra[0]}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--sizes", required=True)
    parser.add_argument("--vts", required=True)
    parser.add_argument("--spacings", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--max-slew", type=float, required=True)
    parser.add_argument("--settle", type=float, required=True)
    parser.add_argument("--best", help="write the best spacing of each cell and layer here")
    args = parser.parse_args()

    layers = args.layers.split()
    cells = [f"{size}_ASAP7_75t_{vt}" for vt in args.vts.split() for size in args.sizes.split()]
    spacings = [float(value) for value in args.spacings.split()]
    rows = read_table(args.table, layers, cells, spacings)

    unsettled = [(key, row["settle_ps"]) for key, row in rows.items() if row["settle_ps"] > args.settle]
    if unsettled:
        key, settle = max(unsettled, key=lambda item: item[1])
        fail(f"{len(unsettled)} chains have not settled, worst {key} changes by {settle:.2f} ps a stage")
    for key, row in rows.items():
        if row["stage_ps"] <= 0 or row["slew_ps"] <= 0 or row["input_cap_ff"] <= 0 or row["leakage_nw"] <= 0:
            fail(f"chain {key} has a delay, slew, capacitance or leakage that is not positive")

    print("Delay of a repeated line at SS with the 5% late derate, ps/mm (* slew over "
          f"{args.max_slew:g} ps at the repeater input)")
    for layer in layers:
        print(f"\n{layer}")
        print(f"{'cell':24}" + "".join(f"{spacing:>8g}" for spacing in spacings))
        for cell in cells:
            line = f"{cell:24}"
            for spacing in spacings:
                row = rows[(layer, cell, spacing)]
                mark = "*" if row["slew_ps"] > args.max_slew else " "
                line += f"{row['ps_per_mm']:7.0f}{mark}"
            print(line)

    print("\nInput slew at each spacing, ps")
    for layer in layers:
        print(f"\n{layer}")
        print(f"{'cell':24}" + "".join(f"{spacing:>8g}" for spacing in spacings))
        for cell in cells:
            print(f"{cell:24}" + "".join(f"{rows[(layer, cell, spacing)]['slew_ps']:8.0f}" for spacing in spacings))

    best = []
    for layer in layers:
        for cell in cells:
            allowed = [spacing for spacing in spacings if rows[(layer, cell, spacing)]["slew_ps"] <= args.max_slew]
            if not allowed:
                fail(f"{cell} on {layer} meets the slew limit at no spacing")
            spacing = min(allowed, key=lambda value: rows[(layer, cell, value)]["ps_per_mm"])
            best.append((layer, cell, spacing, rows[(layer, cell, spacing)]))

    print("\nBest spacing of each cell (slew within the limit), with its cost per mm")
    print(f"{'layer':9}{'cell':24}{'um':>6}{'ps/mm':>8}{'stage':>8}{'slew':>7}{'Cin fF':>8}"
          f"{'Cin fF/mm':>11}{'leak nW/mm':>12}")
    for layer, cell, spacing, row in best:
        per_mm = 1000.0 / spacing
        print(f"{layer:9}{cell:24}{spacing:6g}{row['ps_per_mm']:8.0f}{row['stage_ps']:8.1f}{row['slew_ps']:7.0f}"
              f"{row['input_cap_ff']:8.3f}{row['input_cap_ff'] * per_mm:11.1f}{row['leakage_nw'] * per_mm:12.2f}")

    layer_rc = {layer: rows[(layer, cells[0], spacings[0])] for layer in layers}
    print("\nWire of each layer: " + ", ".join(
        f"{layer} {row['wire_ohm_per_um']:.4f} ohm/um {row['wire_ff_per_um']:.4f} fF/um"
        for layer, row in layer_rc.items()))

    if args.best:
        with open(args.best, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "cell", "spacing_um", "ps_per_mm", "stage_ps", "slew_ps"])
            for layer, cell, spacing, row in best:
                writer.writerow([layer, cell, f"{spacing:g}", f"{row['ps_per_mm']:.1f}", f"{row['stage_ps']:.2f}",
                                 f"{row['slew_ps']:.1f}"])


if __name__ == "__main__":
    main()
