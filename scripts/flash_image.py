#!/usr/bin/env python3
"""Dual-boot flash image: checks the layout that ecpmulti wrote and cuts the
primary region out of it as the update file."""

import argparse
import sys
import zlib
from pathlib import Path

FLASH_BYTES = 16 * 1024 * 1024
REGION_BYTES = 4 * 1024 * 1024
SECTOR = 65536
PAGE = 256
PREAMBLE = bytes.fromhex("ffffbdb3")
REGIONS = {"primary": 0x000000, "golden": 0x400000, "alternate": 0x800000}
JUMP_TABLE = FLASH_BYTES - PAGE
GOLDEN = REGIONS["golden"]


class ImageError(Exception):
    pass


def image_end(data, name, start):
    """End of the image of one region, after checking its pad, comment and preamble."""
    region = data[start:start + REGION_BYTES]
    if region[:PAGE] != b"\xff" * PAGE:
        raise ImageError(f"{name}: the first page of the region is not a pad of 0xFF")
    if region[PAGE:PAGE + 2] != b"\xff\x00":
        raise ImageError(f"{name}: no comment block at {start + PAGE:#08x}")
    preamble = region.find(PREAMBLE, PAGE, PAGE + 4096)
    if preamble < 0:
        raise ImageError(f"{name}: no preamble in the first 4 KB of the image")
    end = len(region.rstrip(b"\xff"))
    if end >= REGION_BYTES - PAGE:
        raise ImageError(f"{name}: the image fills its region")
    return preamble, end


def check_jump(data):
    table = data[JUMP_TABLE:JUMP_TABLE + PAGE].ljust(PAGE, b"\xff")
    at = table.find(PREAMBLE)
    if at < 0:
        raise ImageError("jump table: no preamble in the last 256 bytes")
    jump = table.find(b"\x7e", at + 4)
    if jump < 0 or table[jump + 4] != 0x03:
        raise ImageError("jump table: no jump command with a read opcode")
    target = int.from_bytes(table[jump + 5:jump + 8], "big")
    if target != GOLDEN:
        raise ImageError(f"jump table: jumps to {target:#08x}, expected the golden image at {GOLDEN:#08x}")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="flash image written by ecpmulti")
    parser.add_argument("--update", help="write the primary region up to its last page here")
    args = parser.parse_args()

    print(f"flash_image: checking {args.image}")
    try:
        data = Path(args.image).read_bytes()
        if len(data) > FLASH_BYTES:
            raise ImageError(f"{len(data)} bytes, more than the 16 MB flash")
        if len(data) < JUMP_TABLE + 32:
            raise ImageError(f"{len(data)} bytes, the file ends before the jump table")
        ends = {}
        for name, start in REGIONS.items():
            preamble, end = image_end(data, name, start)
            ends[name] = end
            print(f"flash_image: {name} image at {start + PAGE:#08x}, preamble at {start + preamble:#08x}, "
                  f"{end - PAGE} bytes, {REGION_BYTES - end} bytes free in the region")
        unused = data[REGIONS["alternate"] + REGION_BYTES:JUMP_TABLE]
        if unused.rstrip(b"\xff"):
            raise ImageError("the unused region below the jump table is not erased")
        print(f"flash_image: jump table at {JUMP_TABLE:#08x} jumps to {check_jump(data):#08x}")
    except (ImageError, OSError) as error:
        print(f"flash_image: FAIL {error}")
        return 1

    if args.update:
        length = -(-ends["primary"] // PAGE) * PAGE
        update = data[:length]
        Path(args.update).write_bytes(update)
        print(f"flash_image: wrote {args.update}, {length} bytes in {length // PAGE} pages and "
              f"{-(-length // SECTOR)} sectors, CRC-32 {zlib.crc32(update):08x}")
    print("flash_image: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
