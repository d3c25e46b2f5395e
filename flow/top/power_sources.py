import csv
import sys

# Prints the sign-off [power] sources: one point on M9 at each core bump of
# the bump list that the power grid step writes. The monitor's bump is no
# core source.
sources = {"VDD": [], "VSS": []}
with open(sys.argv[1], newline="") as file:
    for row in csv.DictReader(file):
        if row["net"] in sources:
            sources[row["net"]].append(f'["M9", {float(row["x_um"]):.3f}, {float(row["y_um"]):.3f}]')
if not all(sources.values()):
    sys.exit(f"{sys.argv[1]} lacks the bumps of a supply")
for net, points in sources.items():
    print(f"sources.{net} = [")
    for point in points:
        print(f"  {point},")
    print("]")
