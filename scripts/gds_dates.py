"""Copy a GDS stream with the dates of the library and of every structure set to zero."""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def clear_dates(data):
    position = 0
    cleared = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            sys.exit(f"gds_dates: record of {length} bytes at offset {position}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    return cleared


def main():
    source, target = sys.argv[1:3]
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    cleared = clear_dates(data)
    if cleared == 0:
        sys.exit(f"gds_dates: {source} has no library or structure header")
    with open(target, "wb") as stream:
        stream.write(data)
    print(f"gds_dates: {cleared} headers cleared, {target}")


if __name__ == "__main__":
    main()
