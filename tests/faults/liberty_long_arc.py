# deliberate test bug: makes the clock-to-output arc of m_axis_tvalid 600 ps longer in a copy of the slow timing model
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/gunsan_ogd_slow.lib"
with open(path) as handle:
    lines = handle.read().splitlines()
heading = '    pin("m_axis_tvalid") {'
if heading not in lines:
    sys.exit(f"no m_axis_tvalid in {path}")


def longer(match):
    values = ",".join(f"{float(value) + 600:.5f}" for value in match[2].split(","))
    return f'{match[1]}values("{values}");'


changed = 0
table = False
for number in range(lines.index(heading) + 1, len(lines)):
    if re.match(r"    (pin|bus)\(", lines[number]):
        break
    if re.match(r"\s*cell_(rise|fall)\(", lines[number]):
        table = True
    elif table and re.match(r'\s*values\(', lines[number]):
        lines[number] = re.sub(r'^(\s*)values\("([^"]*)"\);$', longer, lines[number])
        changed += 1
        table = False
if not changed:
    sys.exit(f"no delay table for m_axis_tvalid in {path}")
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{changed} delay tables of m_axis_tvalid made 600 ps longer in {path}")
