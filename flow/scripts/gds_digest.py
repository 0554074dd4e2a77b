#!/usr/bin/env python3
import hashlib
import sys

# A stream holds the time it was written in BGNLIB and in every BGNSTR, so two writes of one layout differ there
# alone. Those dates are set to zero before hashing, and every other byte counts.
DATED = {0x01, 0x05}


def digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            if length == 0 and not any(data[at:]):
                break
            sys.exit(f"{path}: record of length {length} at byte {at}")
        if data[at + 2] in DATED:
            data[at + 4:at + length] = bytes(length - 4)
        at += length
    if at > len(data):
        sys.exit(f"{path}: the last record runs past the end")
    return hashlib.sha256(data).hexdigest()


for name in sys.argv[1:]:
    print(f"{digest(name)}  {name}")
