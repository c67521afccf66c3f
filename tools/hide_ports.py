import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: hide_ports.py PORT.. < netlist.v > copy.v")
ports = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\\?\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("hide_ports: no module header")
names = [name.strip() for name in header[1].split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"hide_ports: not ports of the top: {' '.join(sorted(missing))}")
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if not count:
        sys.exit(f"hide_ports: no output declaration of {port}")

sys.stdout.write(text)
