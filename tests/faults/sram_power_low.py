# deliberate test bug: halves the power of one grid SRAM in a copy of the SRAM power report
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "tests/faults/sram_power_report.tsv"
with open(path) as handle:
    lines = handle.read().splitlines()
for number, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == 6 and fields[1] == "fakeram7_256x256":
        fields[2:] = [repr(float(value) / 2) for value in fields[2:]]
        lines[number] = "\t".join(fields)
        print(f"power of {fields[0]} halved")
        break
else:
    sys.exit(f"no grid SRAM in {path}")
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
