# deliberate test bug: lowers the front end's VDD terminal voltage by 5% in a sign-off ir folder
import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/mookaite_chip/ir")
path = folder / "VDD.voltage.csv"
lines = path.read_text().splitlines(keepends=True)
changed = 0
for index, line in enumerate(lines):
    fields = line.rstrip("\n").split(",")
    if fields[0] == "u_frontend":
        fields[5] = f"{float(fields[5]) * 0.95:.6f}"
        lines[index] = ",".join(fields) + "\n"
        changed += 1
if changed == 0:
    sys.exit(f"no u_frontend row in {path}")
path.write_text("".join(lines))
