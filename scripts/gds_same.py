"""Whether two GDS files hold the same records but for the dates of their library and structure headers.

usage: gds_same.py A.gds B.gds

The stream writer dates BGNLIB and BGNSTR, so two streams of one database differ in those bytes alone. Each record is
read in turn, the 24 date bytes of those two kinds are set to zero, and the rest is compared. Exit 0 when equal.
"""
import hashlib
import struct
import sys


def digest(path):
    data = open(path, "rb").read()
    total = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: record of length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (0x0102, 0x0502):
            record[4:28] = bytes(24)
            dated += 1
        total.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return total.hexdigest(), dated


first, second = (digest(path) for path in sys.argv[1:3])
same = first[0] == second[0]
print(f"{'SAME' if same else 'DIFFERENT'}: {sys.argv[1]} and {sys.argv[2]} with the dates of {first[1]} and {second[1]} "
      f"headers set aside ({first[0][:16]}, {second[0][:16]})")
sys.exit(0 if same else 1)
