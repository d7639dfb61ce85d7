# deliberate test bug: adds an M8 obstruction to a copy of the block's LEF abstract
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/gunsan_ogd.lef"
with open(path) as handle:
    lines = handle.read().splitlines()
if "  OBS" not in lines:
    sys.exit(f"no OBS in {path}")
at = lines.index("  OBS") + 1
lines[at:at] = ["    LAYER M8 ;", "     RECT  2.16 2.16 10.0 10.0 ;"]
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"M8 obstruction added to {path}")
