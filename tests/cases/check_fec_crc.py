#!/usr/bin/env python3
# ============================================================================
# check_fec_crc.py
# Known-answer FEC and CRC vectors, computed independently
# ============================================================================
"""Recompute the known-answer vectors of the flit FEC and CRC.

The vectors are compared with fec_crc_vectors.txt beside this script and with
the copy held in the reference model (model/rxtl_ref_pkg.sv).  Run with
--write to regenerate the text file.  Exit 0 only when every value agrees.
"""

import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
VECTORS = HERE / "fec_crc_vectors.txt"
MODEL = HERE.parent.parent / "model" / "rxtl_ref_pkg.sv"

POLY = 0x42F0E1EBA9EA3693


# GF(2^8) with x^8+x^4+x^3+x^2+1, built from log tables
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def crc64(data):
    crc = (1 << 64) - 1
    for byte in data:
        crc ^= byte << 56
        for _ in range(8):
            if crc >> 63:
                crc = ((crc << 1) ^ POLY) & ((1 << 64) - 1)
            else:
                crc = (crc << 1) & ((1 << 64) - 1)
    return crc


def interleave_positions(k):
    return [i for i in range(256) if i % 3 == k]


def syndromes(flit, k):
    s0 = 0
    s1 = 0
    for j, i in enumerate(interleave_positions(k)):
        s0 ^= flit[i]
        s1 ^= gf_mul(flit[i], EXP[j])
    return s0, s1


def seal(first_242):
    flit = list(first_242) + [0] * 14
    crc = crc64(flit[:242])
    for n in range(8):
        flit[242 + n] = (crc >> (56 - 8 * n)) & 0xFF
    # The two check bytes of an interleave are its last two positions.
    for k in range(3):
        positions = interleave_positions(k)
        a, b = len(positions) - 2, len(positions) - 1
        s0, s1 = syndromes(flit, k)
        ca = gf_div(s1 ^ gf_mul(s0, EXP[b]), EXP[a] ^ EXP[b])
        flit[positions[a]] = ca
        flit[positions[b]] = s0 ^ ca
    for k in range(3):
        assert syndromes(flit, k) == (0, 0)
    return flit, crc


def vectors():
    rows = []
    patterns = {
        "ramp": [(i * 7 + 3) & 0xFF for i in range(242)],
        "zeros": [0] * 242,
        "ones": [0xFF] * 242,
    }
    for name, data in patterns.items():
        flit, crc = seal(data)
        rows.append((name, f"{crc:016x}", bytes(flit[250:256]).hex()))
    # Syndromes of the ramp flit after byte 100 ^= 0x5A (interleave 1)
    flit, _ = seal(patterns["ramp"])
    flit[100] ^= 0x5A
    s0, s1 = syndromes(flit, 1)
    rows.append(("ramp_err100", f"{s0:02x}", f"{s1:02x}"))
    return rows


def main():
    # Catalogue check value of CRC-64/WE, which is this CRC with a final XOR
    if crc64(b"123456789") ^ ((1 << 64) - 1) != 0x62EC59E3F1A4F00A:
        print("FAIL: CRC-64 does not give the CRC-64/WE check value")
        return 1
    rows = vectors()
    text = "".join(f"{n} {a} {b}\n" for n, a, b in rows)
    if "--write" in sys.argv:
        VECTORS.write_text(text)
        print(f"wrote {VECTORS}")
        return 0
    failures = 0
    if VECTORS.read_text() != text:
        print("FAIL: fec_crc_vectors.txt differs from the recomputed vectors")
        failures += 1
    model = MODEL.read_text()
    for name, a, b in rows:
        found = re.search(rf'"{name}"\s*,\s*\S*\'h([0-9a-fA-F_]+)\s*,\s*\S*\'h([0-9a-fA-F_]+)', model)
        if not found:
            print(f"FAIL: vector {name} not found in the reference model")
            failures += 1
            continue
        got_a = found.group(1).replace("_", "").lower()
        got_b = found.group(2).replace("_", "").lower()
        if (got_a, got_b) != (a, b):
            print(f"FAIL: vector {name}: model {got_a} {got_b}, expected {a} {b}")
            failures += 1
    checked = len(rows) * 2
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
