#!/usr/bin/env python3
import argparse
import math
import sys

CORE_HZ = 90e6
LANES = 8
DEVICES = 2
PIN_WORDS_PER_DEVICE = 125e6
COMMAND_WORDS_PER_DEVICE = min(CORE_HZ, PIN_WORDS_PER_DEVICE)
PIN_WORDS = DEVICES * PIN_WORDS_PER_DEVICE
TARGET_RATE = 6e6
SHARE_LIMIT = 0.70
MAX_SEGMENT = 11
GROUP_WORDS = 1024
GROUP_BITS = 32 * GROUP_WORDS


def log_length(n, m):
    return max(0, math.ceil(math.log2(n + m - 1))) if n + m - 1 > 1 else 0


def slot_words(bits):
    return math.ceil(bits / 32)


def passes(n, m):
    """Each pass as (name, log segment, SRAM commands, segments of the pass)."""
    L = log_length(n, m)
    N = 1 << L
    key = slot_words(n)
    seed = slot_words(n + m - 1)
    if L <= MAX_SEGMENT:
        return [
            ("ingest", None, key + seed, 0),
            ("step 1", L, key + N, 1),
            ("step 2", L, seed + 2 * N, 1),
            ("step 3", L, N, 1),
        ]
    rows = (L + 1) // 2
    columns = L // 2

    # the corner turn writes whole groups, and the column passes read them back
    key_group_words = GROUP_WORDS * math.ceil(n / GROUP_BITS)
    seed_group_words = GROUP_WORDS * math.ceil((n + m - 1) / GROUP_BITS)
    return [
        ("ingest", None, key + seed, 0),
        ("transpose", None, key + seed + key_group_words + seed_group_words, 0),
        ("X forward 1", rows, key_group_words + N, N >> rows),
        ("X forward 2", columns, 2 * N, N >> columns),
        ("S forward 1", rows, seed_group_words + N, N >> rows),
        ("S forward 2", columns, 3 * N, N >> columns),
        ("inverse 1", columns, 2 * N, N >> columns),
        ("inverse 2", rows, N, N >> rows),
    ]


def segment_clocks(l):
    return l * (1 << l) / 2 / LANES


def block(n, m, lane_factor=1.0):
    L = log_length(n, m)
    N = 1 << L
    words = 0
    lane_clocks = 0
    seconds = 0.0
    for name, l, commands, segments in passes(n, m):
        words += commands
        lanes = segments * segment_clocks(l) if l is not None else 0
        stream = segments * max(1, (1 << l) // 2) if l is not None else 0
        lane_clocks += lanes
        seconds += max(lane_factor * lanes / CORE_HZ, stream / CORE_HZ, commands / (DEVICES * COMMAND_WORDS_PER_DEVICE))
    share = words * (TARGET_RATE / n) / PIN_WORDS
    return {
        "n": n,
        "m": m,
        "L": L,
        "N": N,
        "words": words,
        "share": share,
        "lane_clocks": lane_clocks,
        "lane_ms": 1e3 * lane_clocks / CORE_HZ,
        "block_ms": 1e3 * seconds,
        "rate": n / seconds,
    }


def lane_margin(n, m):
    """Largest factor on the lane clocks at which the block still runs at 6 Mb/s."""
    target = n / TARGET_RATE
    low, high = 1.0, 64.0
    if block(n, m, low)["block_ms"] / 1e3 > target:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if block(n, m, middle)["block_ms"] / 1e3 <= target:
            low = middle
        else:
            high = middle
    return low


SHAPES = [
    (1 << 20, 1 << 20),
    (1 << 20, 1 << 18),
    ((1 << 19) + 1, (1 << 19) + 1),
    (1 << 16, 1 << 14),
    (2048, 2048),
    (1024, 1024),
    (9, 8),
    (1, 1),
]


def power(value):
    if value & (value - 1) == 0:
        return f"2^{value.bit_length() - 1}"
    if (value - 1) & (value - 2) == 0:
        return f"2^{(value - 1).bit_length() - 1}+1"
    return str(value)


def table():
    header = ["n", "m", "N", "SRAM words", "share at 6 Mb/s", "lane clocks", "lane ms", "block ms", "rate Mb/s"]
    rows = []
    for n, m in SHAPES:
        b = block(n, m)
        rows.append([
            power(n), power(m), power(b["N"]), f"{b['words']:,}", f"{100 * b['share']:.1f}%",
            f"{b['lane_clocks']:,.0f}", f"{b['lane_ms']:.2f}", f"{b['block_ms']:.2f}", f"{b['rate'] / 1e6:.2f}",
        ])
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def check(target_rate):
    problems = []
    for m in (1 << 20, 1 << 18):
        b = block(1 << 20, m)
        if b["share"] > SHARE_LIMIT:
            problems.append(f"SRAM share {100 * b['share']:.1f}% above 70% at m = {m}")
        if b["rate"] < target_rate:
            problems.append(f"rate {b['rate'] / 1e6:.2f} Mb/s below {target_rate / 1e6:g} Mb/s at m = {m}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="SRAM and lane budget of one block")
    parser.add_argument("--n", type=int)
    parser.add_argument("--m", type=int)
    parser.add_argument("--check", action="store_true", help="exit 1 unless n = 2^20 meets the rate and 70%%")
    parser.add_argument("--target-rate", type=float, default=TARGET_RATE / 1e6, metavar="MBPS",
                        help="rate that --check requires, 6 Mb/s unless raised to plant a miss")
    parser.add_argument("--segment-limit", type=int, metavar="L",
                        help="print the most clocks a 2^L-point segment may take at n = m = 2^20")
    args = parser.parse_args()

    if args.segment_limit is not None:
        factor = lane_margin(1 << 20, 1 << 20)
        print(int(segment_clocks(args.segment_limit) * factor))
        return 0

    if args.n is not None:
        b = block(args.n, args.m if args.m is not None else args.n)
        for key, value in b.items():
            print(f"{key} {value}")
        return 0

    print(table())
    factor = lane_margin(1 << 20, 1 << 20)
    print(f"lane clocks may grow by {factor:.3f} before n = m = 2^20 falls below 6 Mb/s")
    if args.check:
        problems = check(args.target_rate * 1e6)
        for problem in problems:
            print(problem)
        print("model-budget: " + ("passed" if not problems else f"failed ({len(problems)} limits missed)"))
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
