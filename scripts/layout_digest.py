#!/usr/bin/env python3
"""SHA-256 digests of final DEF and GDS files, with the GDS time stamps left out.

usage: layout_digest.py FILE...

A DEF is hashed as written.  In a GDS the BGNLIB and BGNSTR records carry the modification and access
times, which are zeroed before hashing; every other record is hashed as it stands.  Exits 1 on a missing
file, an unknown suffix or a GDS that does not parse to its ENDLIB record.
"""

import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def fail(message):
    print(f"layout_digest FAIL {message}")
    sys.exit(1)


def gds_digest(data):
    digest = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            fail(f"bad record at byte {position}")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"time stamp record of {length} bytes at byte {position}")
            body = body[:4] + bytes(24)
        digest.update(body)
        position += length
        if record == ENDLIB:
            return digest.hexdigest()
    fail("no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        fail("no file given")
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            fail(f"missing {path}")
        data = path.read_bytes()
        if path.suffix == ".def":
            value = hashlib.sha256(data).hexdigest()
        elif path.suffix == ".gds":
            value = gds_digest(data)
        else:
            fail(f"{path} is neither .def nor .gds")
        print(f"{value}  {path}")


if __name__ == "__main__":
    main()
