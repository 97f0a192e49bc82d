#!/usr/bin/env python3
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header, rest = text.split(");", 1)
module, ports = header.split("(", 1)
kept = [port for port in ports.split(",") if port.strip() not in names]
rest = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+(\w+)\s*;",
              lambda match: match.group(0).replace("output", "wire", 1) if match.group(2) in names else match.group(0),
              rest)
sys.stdout.write(module + "(" + ",".join(kept) + ");" + rest)
