"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_port: no module header in {path}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {port} is not a port of {path}")
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
if count != 1:
    sys.exit(f"drop_port: {port} has {count} output declarations in {path}")
sys.stdout.write(text)
