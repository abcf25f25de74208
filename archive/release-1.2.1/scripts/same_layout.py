#!/usr/bin/env python3
"""Compare a level's rebuilt layout files with those of an earlier build.

Every file must be equal byte for byte, except a GDS, whose library and
structure records carry the time they were written: those time stamps are
skipped and every other record must be equal.
"""
import argparse
import hashlib
import struct
import sys

# GDS record types whose data are time stamps
STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_records(path):
    """Yields (type, data) of each record, time stamps blanked."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in STAMPED:
            body = b""
        yield offset, kind, body
        offset += length
        if kind == 0x04:
            break


def same_gds(reference, candidate):
    digests = []
    counts = []
    for path in (reference, candidate):
        digest = hashlib.sha256()
        count = 0
        for offset, kind, body in gds_records(path):
            digest.update(bytes([kind]) + len(body).to_bytes(4, "big") + body)
            count += 1
        digests.append(digest.hexdigest())
        counts.append(count)
    if counts[0] == 0:
        return False, f"no records in {reference}"
    if digests[0] != digests[1]:
        return False, f"records differ ({counts[0]} against {counts[1]} records)"
    return True, f"{counts[0]} records equal, time stamps aside"


def same_bytes(reference, candidate):
    with open(reference, "rb") as handle:
        first = hashlib.sha256(handle.read()).hexdigest()
    with open(candidate, "rb") as handle:
        second = hashlib.sha256(handle.read()).hexdigest()
    if first != second:
        return False, f"sha256 {first[:12]} against {second[:12]}"
    return True, f"sha256 {first[:12]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="folder of the earlier build")
    parser.add_argument("--candidate", required=True, help="folder of the rebuild")
    parser.add_argument("files", nargs="+", help="file names relative to both folders")
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        reference = f"{args.reference}/{name}"
        candidate = f"{args.candidate}/{name}"
        try:
            if name.endswith(".gds"):
                equal, text = same_gds(reference, candidate)
            else:
                equal, text = same_bytes(reference, candidate)
        except (OSError, ValueError) as error:
            equal, text = False, str(error)
        print(f"{'equal' if equal else 'DIFFERS'}  {name}: {text}")
        failed += not equal
    if failed:
        print(f"same layout: FAIL ({failed} of {len(args.files)} files differ)")
        return 1
    print(f"same layout: PASS ({len(args.files)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
