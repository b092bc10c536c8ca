#!/usr/bin/env python3
import pathlib

FOLDER = pathlib.Path(__file__).parent
UNMAPPED = 0xFFFFFFFF
HEADER = "# written by tests/cases/cross_check_four_banks.py"


# PACKET WORDS
def request(opcode, ident, slot, old, new):
    return f"{(opcode << 92) | (ident << 86) | (slot << 74) | (old << 32) | new:024x}"


def response(ident, status, data):
    return f"{(ident << 34) | (status << 32) | data:010x}"


def segment(kind, slot=0, entry=0):
    return f"{(kind << 124) | (slot << 112) | entry:032x}"


def miss_log(records):
    word = (1 << 124) | (len(records) << 122)
    for k, (unit, set_bit) in enumerate(records):
        word |= ((set_bit << 32) | unit) << (33 * k)
    return f"{word:032x}"


def entry_of(address):
    low = bin(address & 0xFFFF).count("1") & 1
    high = bin(address >> 16).count("1") & 1
    return (high << 33) | (low << 32) | address


# A FOUR-BANK TRACE
# Units 0x01234561, 0x01234565 and 0x01234569 lie in bitmap bank 1, the second on the other index half, so one
# miss-log beat packs the last two. A write to map bank 5 and a relocation to map bank 7 are rejected. A map fill and a
# write-back request to map bank 6 answer with nothing written and an entry of zero. IDENTITY reads 0x4C325014 and
# superblock 4 holds the three new units.
def trace(absent_answer, identity):
    lines = [HEADER, "T 0 BANKS 4"] + [f"T {edge} RST" for edge in (2, 3, 4, 5)]
    lines += [
        f"T 270 HQ {request(0, 0, 0x210, 0, 0x01234561)}",
        f"T 271 HQ {request(0, 1, 0x211, 0, 0x01234565)}",
        f"T 271 RQ {request(0, 0, 0x212, 0, 0x01234569)}",
        f"T 277 HS {response(0, 0, UNMAPPED)}",
        f"T 278 HS {response(1, 0, UNMAPPED)}",
        f"T 278 RS {response(0, 0, UNMAPPED)}",
        f"T 281 SO {miss_log([(0x01234561, 1)])}",
        f"T 283 SO {miss_log([(0x01234565, 1), (0x01234569, 1)])}",
        f"T 290 HQ {request(0, 2, 0xA10, 0, 0x01234571)}",
        f"T 290 RQ {request(2, 1, 0xE05, 0x01234569, 0x01234575)}",
        f"T 297 HS {absent_answer}",
        f"T 297 RS {response(1, 3, 0)}",
        f"T 300 SI {segment(1, 0xC20, entry_of(0x00400105))}",
        f"T 301 SI {segment(2, 0xC20)}",
        f"T 309 SO {segment(5, 0xC20)}",
        f"T 310 SO {segment(3, 0xC20)}",
        f"T 320 HQ {request(6, 3, 0, 0, 0)}",
        f"T 331 HS {response(3, 0, identity)}",
        f"T 340 HQ {request(4, 4, 0, 0, 4)}",
        f"T 351 HS {response(4, 0, 3)}",
    ]
    return "\n".join(lines) + "\n"


# The cross check passes the first trace and fails the other two.
TRACES = {
    "cross_check_four_banks.trace": trace(response(2, 3, 0), 0x4C325014),
    "cross_check_four_banks_absent_bank_served.trace": trace(response(2, 0, UNMAPPED), 0x4C325014),
    "cross_check_four_banks_identity_eight.trace": trace(response(2, 3, 0), 0x4C325018),
}

for name, text in TRACES.items():
    (FOLDER / name).write_text(text)
