#!/usr/bin/env python3
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(";")
header = text[:header_end]
names = re.sub(r"\s+", "", header[header.index("(") + 1:header.rindex(")")]).split(",")
if port not in names:
    sys.exit(f"drop_output: port {port} is not in the module header")
kept = [name for name in names if name != port]
module = header[:header.index("(")]
text = module + "(" + ",\n    ".join(kept) + ")" + text[header_end:]
declaration = re.compile(r"^(\s*)output(\s+\[[^]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
if not declaration.search(text):
    sys.exit(f"drop_output: no output declaration of {port}")
text = declaration.sub(lambda match: f"{match[1]}wire{match[2] or ''} {port};", text, count=1)
sys.stdout.write(text)
