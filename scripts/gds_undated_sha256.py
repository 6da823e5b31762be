import hashlib
import sys

# A GDS file records when its library and each structure were written, in
# the BGNLIB and BGNSTR records. Those 24 bytes are zeroed before hashing, so
# that two writes of the same layout give the same checksum.
DATED_RECORDS = (0x01, 0x05)

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise SystemExit("%s: broken record at byte %d" % (path, offset))
        if data[offset + 2] in DATED_RECORDS:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    print("%s  %s (dates zeroed)" % (hashlib.sha256(data).hexdigest(), path))
