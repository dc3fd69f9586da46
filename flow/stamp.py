# Stage key from the content of its inputs

import hashlib
import os
import sys


SECTIONS = ("Synthesis", "Floorplan", "Scan", "Power grid", "Placement", "Views",
            "Spare cells", "Scan chains", "Clock tree", "Routing", "Repair", "Timing ECO", "Finish")


def section(path, title):
    """Lines of one stage's section of a settings file."""
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("# ") and line[2:].strip() in SECTIONS:
            inside = line[2:].strip() == title
        if inside:
            lines.append(line)
    if not lines:
        raise SystemExit(f"{path} has no section '{title}'")
    return "".join(lines).encode()


key_file, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in inputs:
    # Count an environment variable in only when it is set, so that keys stay as they were without it
    if item.startswith("env:"):
        value = os.environ.get(item[4:])
        if value is not None:
            digest.update(item.encode() + b"=" + value.encode() + b"\0")
        continue
    path, _, title = item.partition(":")
    data = section(path, title) if title else open(path, "rb").read()
    digest.update(item.encode() + b"\0" + hashlib.sha256(data).digest())
key = digest.hexdigest() + "\n"

# Rewrite the key only when it changed, so that make sees the change by date
try:
    old = open(key_file).read()
except FileNotFoundError:
    old = ""
if key != old:
    open(key_file, "w").write(key)
    print(f"{key_file}: inputs changed")
