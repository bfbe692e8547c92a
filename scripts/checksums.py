#!/usr/bin/env python3
"""SHA-256 of layout files, with a GDS taken without the time stamps that each stream carries."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records that carry modification and access times: BGNLIB and BGNSTR
TIMED_RECORDS = (0x01, 0x05)


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sum(path):
    """Every record as written, with the twelve date words of BGNLIB and BGNSTR cleared."""
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = bytearray(data[position:position + length])
        if record in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            chunk[4:28] = bytes(24)
        digest.update(chunk)
        position += length
        if record == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def checksum(path, kind):
    return gds_sum(path) if kind == "gds-content" else file_sum(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="LIST",
                        help="compare with a list of lines 'SUM PATH [gds-content]'; fail on any difference")
    parser.add_argument("files", nargs="*", help="files to sum; a .gds is summed without time stamps")
    args = parser.parse_args()

    if args.check:
        expected = []
        for number, line in enumerate(Path(args.check).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (2, 3) or len(fields[0]) != 64 or (len(fields) == 3 and fields[2] != "gds-content"):
                print(f"CHECKSUMS FAIL: {args.check}:{number}: cannot read '{line}'")
                return 1
            expected.append((fields[0], fields[1], fields[2] if len(fields) == 3 else "file"))
        if not expected:
            print(f"CHECKSUMS FAIL: {args.check} lists no file")
            return 1
        failed = 0
        for value, path, kind in expected:
            try:
                actual = checksum(path, kind)
            except (OSError, ValueError) as error:
                print(f"{path}: FAIL ({error})")
                failed += 1
                continue
            status = "PASS" if actual == value else "FAIL"
            failed += status == "FAIL"
            print(f"{path}: {status} {kind} {actual[:16]}" + ("" if status == "PASS" else f", recorded {value[:16]}"))
        if failed:
            print(f"CHECKSUMS FAIL: {failed} of {len(expected)} files differ from {args.check}")
            return 1
        print(f"CHECKSUMS PASS: {len(expected)} files equal {args.check}")
        return 0

    for path in args.files:
        kind = "gds-content" if path.endswith(".gds") else "file"
        try:
            print(f"{checksum(path, kind)}  {path}" + ("  gds-content" if kind == "gds-content" else ""))
        except (OSError, ValueError) as error:
            print(f"CHECKSUMS FAIL: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
