#!/usr/bin/env python3
"""Writes the bench's corners case into tests/cases/ from the reference model.

Run from the repository root:

    python3 tests/corner_cases.py [--out tests/cases] [--check]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import generate_cases
from generate_cases import Case, prologue, rx_addr, send_frame, tx_addr
from pwfr_model import rx_entry, tx_entry

generate_cases.GENERATOR = "tests/corner_cases.py"

NAME = "corners"


def stop_psn_tx(case):
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=1000, ac_tx=0)


def run_free(case):
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)


def gen_corners(case):
    prologue(case)
    run_free(case)

    # table write beside a lookup held behind the planner
    # The PSN egress port is stopped, so that the planner stays on the first frame while
    # the second frame's entry waits; the write goes to another entry of the waiting row,
    # or to the same row of the other macro.
    case.note(1)
    planned = 200
    case.config_tx(planned, 1, 1, 65000)
    trials = ((300, 1, 40, 0), (433, 1, 80, 3), (700, 512, 96, 12), (811, 1, 120, 0),
              (64, 512, 24, 1), (965, 1, 56, 2))
    for k, (waiting, flip, first_len, f8) in enumerate(trials):
        other = waiting ^ flip
        case.config_tx(waiting, 1, f8, 1000 * k + 17)
        case.config_tx(other, 1, 5, 3000 + k)
        case.drain(idle=16)
        stop_psn_tx(case)
        case.ac_frame(planned, first_len)
        case.ac_frame(waiting, 100 + 50 * k)
        case.cmd("wait", cycles=300)
        case.write(tx_addr(other), tx_entry(1, 9 + k, 40000 + 7 * k))
        run_free(case)
        case.ac_frame(waiting, 64)
        case.ac_frame(other, 64)
        case.drain()
        case.read(tx_addr(other))
        case.check_counters()

    # a context that holds only a partial frame expires
    case.note(2)
    lone = 320
    pair = 321
    case.config_rx(lone, 1, 2, 700)
    case.config_rx(pair, 1, 2, 65534)
    lone_frame = case.frame_packets(lone, 700, 400, [200, 200])
    pair_frame = case.frame_packets(pair, 65534, 600, [200, 200, 200])
    case.psn(lone_frame[0])
    case.psn(pair_frame[0])
    case.psn(pair_frame[1])
    for pw in (lone, pair):
        case.expect_frames(case.engine.reassembly.timeout(pw))
    case.cmd("wait", cycles=4600)
    case.psn(lone_frame[1])
    case.psn(pair_frame[2])
    for pw in (lone, pair):
        send_frame(case, pw, 300)
        send_frame(case, pw, 500, [250, 250])
    case.drain()
    case.check_counters()

    # short packets back to back on one pseudowire, then round robin over four
    case.note(3)
    rng = case.rng
    short = [330, 331, 332, 333]
    for i, pw in enumerate(short):
        case.config_rx(pw, 1, 0, 65520 + 3 * i)
    case.drain(idle=16)
    sizes = [1, 8, 24, 25, 40, 56, 59, 60, 64, 88]
    for _ in range(48):
        send_frame(case, short[0], rng.choice(sizes))
    for _ in range(6):
        send_frame(case, short[0], 48, [24, 24])
        send_frame(case, short[0], rng.choice(sizes))
    for k in range(64):
        send_frame(case, short[k % 4], rng.choice(sizes))
    for _ in range(48):
        pw = short[rng.randrange(3)]
        if rng.random() < 0.2:
            send_frame(case, pw, 70, [20, 50])
        else:
            send_frame(case, pw, rng.choice(sizes))
    case.drain()
    case.check_counters()

    # a runt, then a frame of its pseudowire after a growing pause
    case.note(4)
    pw = short[3]
    for pause in range(0, 40):
        send_frame(case, pw, [1, 24, 40][pause % 3])
        if pause:
            case.cmd("wait", cycles=pause)
        send_frame(case, pw, 60 + pause)
    case.drain()
    case.check_counters()

    # the AC port stopped under short frames of one pseudowire, until ingress stalls
    case.note(5)
    pw = short[1]
    for sizes in ([60], [60, 64, 88], [96, 100, 120], [60, 1, 24, 120]):
        case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=1000)
        for _ in range(96):
            send_frame(case, pw, rng.choice(sizes))
        case.cmd("wait", cycles=1500)
        run_free(case)
        case.drain()
    case.check_counters()

    # short packets back to back while every context holds an open frame
    case.note(6)
    many = [700 + i for i in range(64)]
    for pw in many:
        case.config_rx(pw, 1, 0, 10)
    spare = [334, 335]
    for pw in spare:
        case.config_rx(pw, 1, 0, 65530)
    case.drain(idle=16)
    frames = {pw: case.frame_packets(pw, 10, 200, [100, 100]) for pw in many}
    for pw in many:
        case.psn(frames[pw][0])
    case.cmd("wait", cycles=300)
    for _ in range(64):
        send_frame(case, spare[0], rng.choice([1, 8, 24, 40, 59, 60, 64]))
    for _ in range(64):
        send_frame(case, spare[rng.random() < 0.3], rng.choice([1, 8, 24, 40, 59, 60, 64, 100]))
    for k in range(96):
        send_frame(case, spare[(k // 3) % 2], rng.choice([1, 8, 24]))
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=1000)
    for k in range(96):
        send_frame(case, spare[k % 5 == 4], rng.choice([1, 24, 60, 64, 88]))
    case.cmd("wait", cycles=1500)
    run_free(case)
    case.config_rx(336, 1, 0x36, 336)
    case.cmd("ahb_background_addr", addr=rx_addr(336), value=rx_entry(1, 0x36, 336),
             mask=0xFFFFFFFF)
    case.cmd("ahb_background", on=1)
    for _ in range(160):
        send_frame(case, spare[rng.random() < 0.5], rng.choice([1, 8, 24, 40]))
        if rng.random() < 0.5:
            case.cmd("wait", cycles=rng.randint(1, 8))
    case.drain()
    case.cmd("ahb_background", on=0)
    for pw in many:
        case.psn(frames[pw][1])
    case.drain()
    case.check_counters()

    # table reads while the fragmenter works off a backlog of one-beat frames
    case.note(7)
    tiny = [40, 41, 552, 553]
    for pw in tiny:
        case.config_tx(pw, 1, 0, 100 * pw)
    case.config_tx(42, 1, 0x42, 4242)
    case.cmd("ahb_background_addr", addr=tx_addr(42), value=tx_entry(1, 0x42, 4242),
             mask=0xFFFFFFFF)
    case.drain(idle=16)
    case.cmd("ahb_background", on=1)
    for trial in range(12):
        stop_psn_tx(case)
        for k in range(12):
            case.ac_frame(tiny[(k + trial) % 4], rng.randint(1, 32))
        case.cmd("wait", cycles=150 + 7 * trial)
        run_free(case)
        case.cmd("wait", cycles=60)
    case.drain()
    case.cmd("ahb_background", on=0)
    case.check_counters()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", choices=["1.0", "1.4", "1.5", "1.6"], default="1.0",
                        help="the rules of this release: 1.0 for releases 1.0 to 1.3")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true",
                        help="compare the file in --out with what would be written")
    args = parser.parse_args()
    if args.out is None:
        args.out = generate_cases.RELEASE_OUT[args.release]
    case = Case(NAME, 1, args.release)
    gen_corners(case)
    if args.release != "1.0":
        for more in generate_cases.CORNERS_APPENDED:
            more(case)
    path = os.path.join(args.out, NAME + ".hex")
    if args.check:
        with open(path) as handle:
            same = handle.read() == case.text()
        print("%-10s %s" % (NAME, "up to date" if same else "differs from the generator"))
        return 0 if same else 1
    os.makedirs(args.out, exist_ok=True)
    lines = case.write_file(path)
    print("%-10s %6d records, %4d AC frames, %4d PSN packets, %4d + %4d expected"
          % (NAME, lines, case.ac_frames, case.psn_packets, case.exp_psn, case.exp_ac))
    return 0


if __name__ == "__main__":
    sys.exit(main())
