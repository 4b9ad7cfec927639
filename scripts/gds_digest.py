# -----------------------------------------------------------------------------
# gds_digest.py  sha256 of a GDS stream without its dates
# -----------------------------------------------------------------------------

import argparse
import hashlib
import sys

CHUNK   = 1 << 22
HEADER  = 0x00
BGNLIB  = 0x01
BGNSTR  = 0x05
ENDLIB  = 0x04
DATED   = (BGNLIB, BGNSTR)


class StreamError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    records = 0
    ended = False
    carry = b""

    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(CHUNK)
            if not chunk:
                break
            data = carry + chunk if carry else chunk
            if ended:
                sha.update(data)
                carry = b""
                continue

            position = 0
            start = 0
            size = len(data)
            while position + 4 <= size:
                length = data[position] << 8 | data[position + 1]
                kind = data[position + 2]
                if records == 0 and kind != HEADER:
                    raise StreamError("does not begin with a HEADER record")
                if length < 4 or length % 2:
                    raise StreamError(f"record of length {length} at byte {stream.tell() - size + position}")
                if position + length > size:
                    break
                records += 1

                # The modification and access times are the whole body of
                # BGNLIB and BGNSTR: hash the header, then zeros.
                if kind in DATED:
                    sha.update(data[start:position + 4])
                    sha.update(bytes(length - 4))
                    start = position + length
                position += length

                if kind == ENDLIB:
                    ended = True
                    break

            if ended:
                sha.update(data[start:])
                carry = b""
            else:
                sha.update(data[start:position])
                carry = data[position:]

    if not ended:
        raise StreamError(f"ends after {records} records without ENDLIB")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="sha256 of a GDS file with the dates of BGNLIB and BGNSTR zeroed")
    parser.add_argument("gds")
    parser.add_argument("--check", metavar="DIGEST", help="exit 1 unless the file has this digest")
    args = parser.parse_args()

    try:
        value = digest(args.gds)
    except (OSError, StreamError) as error:
        print(f"gds_digest: {args.gds}: {error}", file=sys.stderr)
        return 2

    print(f"{value}  {args.gds}")
    if args.check is not None and args.check.strip().lower() != value:
        print(f"gds_digest: {args.gds} differs: digest {value}, expected {args.check.strip()}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
