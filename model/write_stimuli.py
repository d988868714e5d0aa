#!/usr/bin/env python3
# Stimulus files of the directed cases

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

LANE_RATE = 3015
BURST = 16


def lane_map(width, base):
    return 1 | (width.bit_length() - 1) << 1 | base << 3


def configure(ports, calendar=None, rates=None, inject=(0, 0, 0)):
    """Write every shadow register and swap. `ports` maps a port to (width, base)."""
    lines = ["# configuration: " + ", ".join(
        f"port {port} {width} lanes from {base}" for port, (width, base) in sorted(ports.items()))]
    calendar = calendar or [0xFF] * 64
    rates = rates or {}
    for slot, mask in enumerate(calendar):
        lines.append(f"W {slot:02x} {mask:x}")
    for port in range(8):
        width = ports.get(port, (0, 0))[0]
        rate = rates.get(port, width * LANE_RATE)
        lines.append(f"W {0x40 + port:02x} {rate | BURST << 16:x}")
    for port in range(8):
        value = lane_map(*ports[port]) if port in ports else 0
        lines.append(f"W {0x48 + port:02x} {value:x}")
    mask, position_a, position_b = inject
    lines.append(f"W 50 {mask | position_a << 8 | position_b << 16:x}")
    lines.append("SWAP")
    return lines


def cell(port, start, end, count, seed):
    return f"C {port} {start} {end} {count} {seed}"


def basic():
    lines = configure({0: (8, 0)})
    lines.append("# 8-lane port")
    sizes = [(1, 0, 128), (0, 1, 100), (1, 1, 64), (1, 1, 1), (1, 0, 128), (0, 1, 17)]
    for index, (start, end, count) in enumerate(sizes):
        lines.append(cell(0, start, end, count, 3 + index))
        lines.append("I 20")
    lines.append("DRAIN")

    # one port of each other width
    lines += configure({1: (4, 0), 2: (2, 4), 3: (1, 6), 4: (1, 7)})
    seed = 20
    for port in (1, 2, 3, 4):
        lines.append(f"# port {port}")
        for start, end, count in [(1, 0, 128), (0, 1, 33), (1, 1, 128), (1, 1, 15), (1, 0, 128), (0, 1, 96)]:
            lines.append(cell(port, start, end, count, seed))
            lines.append("I 12")
            seed += 1
    lines.append("DRAIN")
    return lines


def filler():
    lines = configure({0: (8, 0)})
    lines.append("# 8-lane port, 64-byte packets")
    for index in range(40):
        lines.append(cell(0, 1, 1, 64, index))
    lines.append("DRAIN")

    lines += configure({1: (4, 0), 2: (2, 4), 3: (2, 6)})
    lines.append("# 4-lane port with 40-byte last cells, 2-lane ports with 16 and 100 bytes")
    for index in range(24):
        lines.append(cell(1, 1, 0, 128, 100 + index))
        lines.append(cell(1, 0, 1, 40, 140 + index))
        lines.append(cell(2, 1, 1, 16, 180 + index))
        lines.append(cell(3, 1, 1, 100, 220 + index))
    lines.append("DRAIN")
    return lines


def mixed():
    lines = configure({0: (4, 0), 1: (2, 4), 2: (1, 6), 3: (1, 7)})
    lines.append("# consecutive cells to different ports")
    packets = [(1, 0, 128), (0, 1, 80), (1, 1, 7), (1, 0, 128), (0, 1, 49), (1, 1, 128)]
    for index in range(72):
        start, end, count = packets[index // 4 % len(packets)]
        lines.append(cell(index % 4, start, end, count, 7 * index % 256))
    lines.append("DRAIN")
    return lines


def swap_keep():
    lines = configure({0: (4, 0), 1: (2, 4), 2: (2, 6)})
    lines.append("# hold port 0 credits so its cells stay queued through the swap")
    for lane in range(4):
        lines.append(f"K {lane} 0")
    for index in range(12):
        last = index % 3 == 2
        lines.append(cell(0, int(index % 3 == 0), int(last), 72 if last else 128, 30 + index))
    lines.append(cell(1, 1, 1, 128, 60))
    lines.append("I 40")

    # keep port 0, rearrange lanes 4 to 7, halve the calendar of port 0
    calendar = [0xFF if slot % 2 == 0 else 0xFE for slot in range(64)]
    lines += configure({0: (4, 0), 1: (2, 4), 3: (1, 6), 4: (1, 7)}, calendar=calendar)
    for lane in range(4):
        lines.append(f"K {lane} 1")
    for index in range(6):
        lines.append(cell(0, int(index % 2 == 0), int(index % 2 == 1), 128 if index % 2 == 0 else 50, 80 + index))
        lines.append(cell(3 + index % 2, 1, 1, 33 + index, 90 + index))
    lines.append("DRAIN")
    return lines


def inject():
    lines = configure({0: (2, 0), 1: (1, 2)}, inject=(0x02, 132, 3))
    lines.append("# double flip in bytes[4] of a filler word on lane 1")
    lines.append(cell(0, 1, 1, 16, 1))
    lines.append(cell(0, 1, 1, 16, 2))
    lines.append("DRAIN")

    lines += configure({0: (2, 0), 1: (1, 2)}, inject=(0x05, 130, 200))
    lines.append("# single flip of bytes[2] on lanes 0 and 2, corrected")
    lines.append(cell(0, 1, 1, 128, 3))
    lines.append(cell(1, 1, 1, 128, 4))
    lines.append(cell(1, 1, 1, 128, 5))
    lines.append("DRAIN")

    lines += configure({0: (2, 0), 1: (1, 2)}, inject=(0x01, 132, 0))
    lines.append("# double flip that leaves a zero byte count, still data")
    lines.append(cell(0, 1, 1, 16, 6))
    lines.append("DRAIN")
    return lines


BUILDERS = {
    "basic": basic,
    "filler": filler,
    "mixed": mixed,
    "swap_keep": swap_keep,
    "inject": inject,
}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, build in BUILDERS.items():
        lines = ["# Generated by model/write_stimuli.py, do not edit"] + build()
        (CASES / f"{name}.stim").write_text("\n".join(lines) + "\n")
        print(f"wrote {name}.stim: {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
