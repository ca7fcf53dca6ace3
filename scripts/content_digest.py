import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing in twelve 16-bit fields, which are hashed as zeros.
GDS_DATED_RECORDS = {0x0102, 0x0502}


def gds_without_dates(data):
    out = bytearray()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} does not fit the file")
        record = data[position:position + length]
        if kind in GDS_DATED_RECORDS:
            if length != 28:
                raise ValueError(f"dated record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
        out += record
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(out)


def spef_without_date(data):
    lines = data.split(b"\n")
    dated = [index for index, line in enumerate(lines[:20]) if line.startswith(b"*DATE")]
    if len(dated) != 1:
        raise ValueError("no single *DATE line in the SPEF header")
    del lines[dated[0]]
    return b"\n".join(lines)


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gds"):
        data = gds_without_dates(data)
    elif path.endswith(".spef"):
        data = spef_without_date(data)
    return hashlib.sha256(data).hexdigest()


def main(paths):
    if not paths:
        print("content_digest: no file named", file=sys.stderr)
        return 1
    for path in paths:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"content_digest: {path}: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
