# A copy of a final layout with one byte changed (byte), or of a GDS with new library time stamps alone (time).
import re
import struct
import sys
from pathlib import Path

mode, source, target = sys.argv[1:4]
data = bytearray(Path(source).read_bytes())
if source.endswith(".def") and mode == "byte":
    found = re.search(rb"\+ PLACED \( (-?\d+) ", data)
    if not found:
        sys.exit(f"no placed component in {source}")
    position = found.end(1) - 1
    data[position] = ord("0") + (data[position] - ord("0") + 1) % 10
elif source.endswith(".gds"):
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        # The digest leaves out the BGNLIB time stamps, so a copy with new ones must keep its digest.
        if mode == "time" and record == 0x01:
            for stamp in (position + 4, position + 16):
                data[stamp:stamp + 2] = struct.pack(">H", struct.unpack(">H", data[stamp:stamp + 2])[0] + 1)
            break
        if mode == "byte" and record == 0x10:
            data[position + length - 1] ^= 0x01
            break
        position += length
    else:
        sys.exit(f"no record to change in {source}")
else:
    sys.exit(f"no {mode} edit for {source}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_bytes(data)
