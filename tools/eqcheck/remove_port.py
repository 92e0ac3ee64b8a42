#!/usr/bin/env python3
# Output port removal from a netlist copy
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: remove_port.py MODULE PORT NETLIST_IN NETLIST_OUT")
module, port, source, target = sys.argv[1:]
text = open(source).read()

# Find the module
start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
if not start:
    sys.exit(f"remove_port: no module {module} in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

# Take the port out of the header and keep it as a wire
header_end = body.index(";") + 1
header = body[:header_end]
names = re.sub(r"\s+", " ", header[header.index("(") + 1:header.rindex(")")]).split(",")
kept = [name.strip() for name in names if name.strip() != port]
if len(kept) == len(names):
    sys.exit(f"remove_port: {module} has no port {port}")
header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"
declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
rest, count = declaration.subn(rf"\1wire\2{port};", body[header_end:])
if count != 1:
    sys.exit(f"remove_port: found {count} declarations of output {port} in {module}")

open(target, "w").write(text[:start.start()] + header + rest + text[end:])
print(f"remove_port: {port} taken off {module} in {target}")
