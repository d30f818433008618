import argparse
import hashlib
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
LAST_RECORD_TYPE = 0x3B
LAST_DATA_TYPE = 0x06
DATES_LENGTH = 24

parser = argparse.ArgumentParser(
    description="SHA-256 of a GDSII stream with the dates of its library and structures set to zero.")
parser.add_argument("gds")
options = parser.parse_args()


def fail(message):
    sys.exit(f"gds digest: {options.gds}: {message}")


try:
    with open(options.gds, "rb") as stream:
        data = stream.read()
except OSError as error:
    fail(error.strerror)

view = memoryview(data)
size = len(data)
digest = hashlib.sha256()
hashed_to = 0
offset = 0
records = 0
record_type = None

# records up to ENDLIB
while record_type != ENDLIB:
    if offset + 4 > size:
        fail(f"cut short at byte {offset} after {records} records, no ENDLIB")
    length, record_type, data_type = struct.unpack_from(">HBB", data, offset)
    if length < 4 or length % 2:
        fail(f"bad record length {length} at byte {offset}")
    if offset + length > size:
        fail(f"cut short in a record of {length} bytes at byte {offset}")
    if record_type > LAST_RECORD_TYPE or data_type > LAST_DATA_TYPE:
        fail(f"unknown record type {record_type:#04x}/{data_type} at byte {offset}")
    if records == 0 and record_type != HEADER:
        fail("no HEADER record at the start")
    if record_type in (BGNLIB, BGNSTR):
        if length != 4 + DATES_LENGTH:
            fail(f"{'BGNLIB' if record_type == BGNLIB else 'BGNSTR'} of {length} bytes at byte {offset}")
        digest.update(view[hashed_to:offset + 4])
        digest.update(bytes(DATES_LENGTH))
        hashed_to = offset + length
    offset += length
    records += 1

digest.update(view[hashed_to:offset])

# Only zero bytes may follow ENDLIB, as padding to a tape block, and they
# are left out of the digest.
if data[offset:].strip(b"\0"):
    fail(f"{size - offset} bytes after ENDLIB at byte {offset} that are not padding")

print(f"{digest.hexdigest()}  {options.gds}")
