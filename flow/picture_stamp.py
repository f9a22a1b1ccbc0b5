#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_stamp.py    Layout picture: generator and layout sum
# ----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"
GENERATOR = "make picture (flow/picture.tcl, flow/picture_stamp.py)"


def sha256(path):
    try:
        handle = open(path, "rb")
    except OSError as error:
        sys.exit(f"FAIL picture: layout {path} can't be read ({error.strerror})")
    digest = hashlib.sha256()
    with handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_chunks(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        sys.exit(f"{path}: not a PNG file")
    chunks = []
    offset = len(SIGNATURE)
    while offset < len(data):
        if offset + 8 > len(data):
            sys.exit(f"{path}: truncated chunk at byte {offset}")
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if len(body) != length:
            sys.exit(f"{path}: truncated chunk {kind!r}")
        chunks.append((kind, body))
        offset += 12 + length
    return chunks


def text_fields(chunks):
    fields = {}
    for kind, body in chunks:
        if kind == b"tEXt" and b"\0" in body:
            key, value = body.split(b"\0", 1)
            fields[key.decode("latin-1")] = value.decode("latin-1")
    return fields


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


# Text chunks go right after the header, replacing any earlier stamp.
def stamp(path, layout):
    chunks = [item for item in read_chunks(path) if item[0] != b"tEXt"]
    if not chunks or chunks[0][0] != b"IHDR":
        sys.exit(f"{path}: first chunk is not IHDR")
    fields = {
        "Software": GENERATOR,
        "Source": layout,
        "Source-SHA256": sha256(layout),
    }
    text = [chunk(b"tEXt", f"{key}\0{value}".encode("latin-1")) for key, value in fields.items()]
    output = SIGNATURE + chunk(*chunks[0]) + b"".join(text) + b"".join(chunk(*item) for item in chunks[1:])
    with open(path, "wb") as handle:
        handle.write(output)
    print(f"{path}: drawn from {layout} ({fields['Source-SHA256'][:16]})")


def check(path, layout):
    fields = text_fields(read_chunks(path))
    recorded = fields.get("Source-SHA256")
    if recorded is None:
        sys.exit(f"FAIL picture: {path} names no layout; draw it with make picture")
    actual = sha256(layout)
    if recorded != actual:
        sys.exit(f"FAIL picture: {path} was drawn from another layout ({recorded[:16]}), "
                 f"not from {layout} ({actual[:16]}); draw it with make picture and commit it")
    print(f"PASS picture: {path} drawn from {layout} ({actual[:16]})")


def main():
    parser = argparse.ArgumentParser(description="Stamp or check the layout picture")
    parser.add_argument("action", choices=("stamp", "check"))
    parser.add_argument("picture")
    parser.add_argument("layout", help="DEF that the picture shows")
    args = parser.parse_args()
    if args.action == "stamp":
        stamp(args.picture, args.layout)
    else:
        check(args.picture, args.layout)


if __name__ == "__main__":
    main()
