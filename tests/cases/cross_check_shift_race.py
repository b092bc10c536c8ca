#!/usr/bin/env python3
import pathlib

FOLDER = pathlib.Path(__file__).parent
HEADER = "# written by tests/cases/cross_check_shift_race.py"
BUCKET_SHIFT = 0x01
FIRST = 652
SECOND = 653
WORD = FIRST // 32


# PACKET WORDS
def request(opcode, ident, old, new):
    return f"{(opcode << 92) | (ident << 86) | (old << 32) | new:024x}"


def response(ident, status, data):
    return f"{(ident << 34) | (status << 32) | data:010x}"


def count_packet(kind, superblock, count=0):
    return f"{(kind << 124) | (superblock << 96) | count:032x}"


def bit(superblock):
    return 1 << (superblock % 32)


# TWO RACES OF A BUCKET_SHIFT WRITE AND A COUNT_LOAD
# Superblock 652 is loaded to 1,000,000 one edge after a write of shift 0 over 17. The write goes first: it is
# accepted with data 17 and the load files 652 in bucket 31. A second load to 5 moves it to bucket 5. Superblock 653
# is then loaded one edge ahead of a write of shift 0, which is refused, and the load files 653 in bucket 7 under
# shift 17. In the bad trace 652 stays in bucket 31 after the second load as well.
def trace(left_in_bucket_31):
    lines = [HEADER, "T 0 BANKS 8"] + [f"T {edge} RST" for edge in (2, 3, 4, 5)]
    lines += [
        f"T 270 HQ {request(7, 0, BUCKET_SHIFT, 0)}",
        f"T 271 SI {count_packet(6, FIRST, 1_000_000)}",
        f"T 276 HS {response(0, 0, 17)}",
        f"T 280 SO {count_packet(6, FIRST)}",
        f"T 290 HQ {request(6, 1, BUCKET_SHIFT, 0)}",
        f"T 300 HS {response(1, 0, 0)}",
        f"T 310 HQ {request(5, 2, 0, 31 * 32 + WORD)}",
        f"T 320 HS {response(2, 0, bit(FIRST))}",
        f"T 330 HQ {request(5, 3, 0, 7 * 32 + WORD)}",
        f"T 340 HS {response(3, 0, 0)}",
        f"T 350 SI {count_packet(6, FIRST, 5)}",
        f"T 359 SO {count_packet(6, FIRST)}",
        f"T 370 HQ {request(5, 4, 0, 5 * 32 + WORD)}",
        f"T 380 HS {response(4, 0, bit(FIRST))}",
        f"T 390 HQ {request(5, 5, 0, 31 * 32 + WORD)}",
        f"T 400 HS {response(5, 0, bit(FIRST) if left_in_bucket_31 else 0)}",
        f"T 410 SI {count_packet(6, FIRST, 0)}",
        f"T 418 SO {count_packet(4, FIRST)}",
        f"T 419 SO {count_packet(6, FIRST)}",
        f"T 430 HQ {request(7, 6, BUCKET_SHIFT, 17)}",
        f"T 440 HS {response(6, 0, 0)}",
        f"T 450 SI {count_packet(6, SECOND, 1_000_000)}",
        f"T 451 HQ {request(7, 7, BUCKET_SHIFT, 0)}",
        f"T 458 HS {response(7, 3, 0)}",
        f"T 459 SO {count_packet(6, SECOND)}",
        f"T 470 HQ {request(6, 8, BUCKET_SHIFT, 0)}",
        f"T 480 HS {response(8, 0, 17)}",
        f"T 490 HQ {request(5, 9, 0, 7 * 32 + WORD)}",
        f"T 500 HS {response(9, 0, bit(SECOND))}",
        f"T 510 HQ {request(5, 10, 0, 31 * 32 + WORD)}",
        f"T 520 HS {response(10, 0, 0)}",
    ]
    return "\n".join(lines) + "\n"


# The cross check passes the first trace and fails the second.
TRACES = {
    "cross_check_shift_race.trace": trace(False),
    "cross_check_shift_race_two_buckets.trace": trace(True),
}

for name, text in TRACES.items():
    (FOLDER / name).write_text(text)
