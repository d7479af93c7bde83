#!/usr/bin/env python3
"""Writes the bench's case files into tests/cases/ from the reference model.

Each file holds the commands of one bench run: configuration over AHB, the frames
for both ingress ports, the frames expected at both egress ports and the counter
values that the specification fixes.  Run from the repository root:

    python3 model/generate_cases.py [--out tests/cases] [--check] [case ...]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_format as cf
from pwfr_model import (COUNTERS, COUNTER_INDEX, OPTIONAL, FRG_FIRST,
                        FRG_LAST, FRG_MIDDLE, FRG_WHOLE, Engine, Packet,
                        rx_entry, seq_after, tx_entry)

GENERATOR = "model/generate_cases.py"
ID_VALUE = 0x50570001
STATUS = 0x0004
RESERVE = 0x0008


def counter_addr(i):
    return 0x0100 + 4 * i


def rx_addr(pw):
    return 0x1000 + 4 * pw


def tx_addr(pw):
    return 0x2000 + 4 * pw


class Case:
    def __init__(self, name, seed=1, release="1.0"):
        self.name = name
        self.seed = seed
        self.release = release
        self.rng = random.Random("%s-%d" % (name, seed))
        self.records = []
        self.engine = Engine(release)
        self.exp_psn = 0
        self.exp_ac = 0
        self.frame_seed = 1 + 1000 * seed
        self.ac_frames = 0
        self.psn_packets = 0
        self.touched_rx = set()
        self.touched_tx = set()

    # plain records
    def cmd(self, name, **fields):
        record = [name, fields]
        self.records.append(record)
        return record

    def note(self, number):
        self.cmd("note", number=number)

    def new_seed(self):
        self.frame_seed += 1
        return self.frame_seed & 0xFFFFFF

    # AHB
    def write(self, addr, data):
        self.cmd("ahb_write", addr=addr, data=data)
        self.engine.write(addr, data)

    def read(self, addr, value=None, mask=0xFFFFFFFF):
        if value is None:
            value = self.engine.read(addr)
        self.cmd("ahb_read", addr=addr, value=value & mask, mask=mask)

    def poll(self, addr, value, mask):
        self.cmd("ahb_poll", addr=addr, value=value, mask=mask)

    def wait_ready(self):
        self.poll(STATUS, 1, 1)

    def config_tx(self, pw, enable=1, f8=0, seq=0):
        self.write(tx_addr(pw), tx_entry(enable, f8, seq))

    def config_rx(self, pw, enable=1, t8=0, seq=0):
        self.write(rx_addr(pw), rx_entry(enable, t8, seq))

    def check_counters(self, clear=True):
        # table entries as the engine wrote them back, while no context hides the RX number
        reassembly = self.engine.reassembly
        for pw in sorted(self.touched_rx):
            hidden = pw in reassembly.contexts or pw in reassembly.uncertain
            mask = 0xFFFF0000 if hidden else 0xFFFFFFFF
            self.read(rx_addr(pw), reassembly.table[pw] & mask, mask)
        for pw in sorted(self.touched_tx):
            self.read(tx_addr(pw))
        self.touched_rx.clear()
        self.touched_tx.clear()
        counters = self.engine.counters
        for i in range(len(COUNTERS)):
            if not counters.tainted[i]:
                self.cmd("ahb_read", addr=counter_addr(i), value=counters.value[i],
                         mask=0xFFFFFFFF)
        if clear:
            for i in range(len(COUNTERS)):
                self.write(counter_addr(i), 0)

    def taint_all(self):
        for name in COUNTERS:
            self.engine.counters.taint(name)

    # AC ingress
    def ac_frame(self, pw, length, actual=None, err=False, cut=False):
        """cut: the frame's last beat has no eop, and the next frame's sop ends it."""
        if actual is None:
            actual = length
        seed = self.new_seed()
        self.touched_tx.add(pw)
        frags = self.engine.fragmenter.frame(pw, length, actual, err or cut, seed, cut)
        self.cmd("ac_frame", pw=pw, length=length, actual=actual, err=int(err), seed=seed,
                 exp_first=self.exp_psn, exp_count=len(frags), open=int(cut))
        for f in frags:
            self.cmd("expect_psn", pw=f.pw, frg=f.frg, seq=f.seq, seed=f.seed, off=f.off,
                     plen=f.plen, err=int(f.err), flags=0, frame=self.ac_frames & 0xFFFF)
            self.exp_psn += 1
        self.ac_frames += 1
        return frags

    # PSN ingress
    def psn(self, p, start_phase=0, outcome=None):
        # a frame of fewer than 8 bytes has plen 8 - bytes below 16,384
        record = self.cmd("psn_packet", seed=p.seed, off=p.off, plen=p.plen % 16384, seq=p.seq,
                          byte5=(p.frg << 6) | p.length6, byte4=(p.nibble << 4) | p.flags,
                          byte3=p.byte3, byte2=p.byte2, byte0=(p.pw >> 8) & 3,
                          byte1=p.pw & 0xFF, err=int(p.err), exp_ac=cf.NO_FRAME,
                          start_phase=start_phase)
        p.record = record
        self.psn_packets += 1
        self.touched_rx.add(p.pw)
        if outcome == "drop_nobuf_held":
            self.engine.counters.add("rx_drop_nobuf")
            frames = []
        else:
            frames = self.engine.reassembly.packet(p, outcome == "drop_nobuf_reserve")
        self.expect_frames(frames)
        return frames

    def expect_frames(self, frames, extra_flags=0):
        for fr in frames:
            for p in getattr(fr, "packets", []):
                p.record[1]["exp_ac"] = self.exp_ac
            self.cmd("expect_ac", pw=fr.pw, length=fr.length, err=int(fr.err),
                     flags=fr.flags | extra_flags, segments=len(fr.segments))
            for seed, off, n in fr.segments:
                self.cmd("segment", seed=seed, off=off, length=n)
            self.exp_ac += 1

    def frame_packets(self, pw, seq, total, sizes=None, seed=None, err_at=None):
        """Packets carrying one frame of `total` payload bytes cut into `sizes`."""
        if seed is None:
            seed = self.new_seed()
        if not sizes:
            sizes = [total]
        assert sum(sizes) == total, (sizes, total)
        packets = []
        off = 0
        for k, n in enumerate(sizes):
            if len(sizes) == 1:
                frg = FRG_WHOLE
            elif k == 0:
                frg = FRG_FIRST
            elif k == len(sizes) - 1:
                frg = FRG_LAST
            else:
                frg = FRG_MIDDLE
            packets.append(Packet(pw, frg, seq_after(seq, k, self.release), seed, off, n,
                                  err=(err_at == k)))
            off += n
        return packets

    def split(self, total, size):
        sizes = []
        while total > 0:
            sizes.append(min(size, total))
            total -= size
        return sizes

    def random_split(self, total, lo, hi):
        sizes = []
        while total > 0:
            n = min(total, self.rng.randint(lo, hi))
            sizes.append(n)
            total -= n
        return sizes

    def drain(self, idle=160, limit=30000):
        self.cmd("drain", idle=idle, limit=limit)
        self.engine.reassembly.settle()

    def text(self):
        lines = ["// generated by %s (case %s, seed %d); do not edit"
                 % (GENERATOR, self.name, self.seed)]
        for name, fields in self.records:
            lines.append(cf.pack(name, **fields))
        lines.append(cf.pack("end"))
        # the bench holds 16384 records, 8192 segments and 16383 expected packets of each kind
        assert len(lines) < 16384 and self.exp_psn < 16383 and self.exp_ac < 16383
        return "\n".join(lines) + "\n"

    def write_file(self, path):
        text = self.text()
        with open(path, "w") as handle:
            handle.write(text)
        return text.count("\n")


def prologue(case, order=True):
    case.wait_ready()
    case.read(0x0000, ID_VALUE)
    case.read(STATUS, 1, 1)
    case.read(RESERVE, 24)
    case.cmd("order", **{"global": int(order)})


def next_rx_seq(case, pw):
    return case.engine.reassembly.expected(pw)


def resync_frame(case, pw, seq, total):
    """A whole frame more than the window ahead, taken by resynchronisation."""
    return case.psn(case.frame_packets(pw, seq % 65536, total)[0])


def send_frame(case, pw, total, sizes=None, order=None, err_at=None, start_phase=0):
    seq = next_rx_seq(case, pw)
    packets = case.frame_packets(pw, seq, total, sizes, err_at=err_at)
    if order is not None:
        packets = [packets[i] for i in order]
    for p in packets:
        case.psn(p, start_phase=start_phase)
    return packets


def release_core(case, phase):
    # 32 cycles are whole clk_ac periods, so the release falls at the phase of the assertion
    case.cmd("reset", mask=cf.RESET_CORE, phase=phase, ahb_cycle=cf.NO_AHB_CYCLE,
             core_cycles=32, hclk_cycles=4, flags=0)
    case.engine.core_reset()
    case.wait_ready()


# workload: both directions at once, PSN ports at full rate
def workload_traffic(case, rng, beats):
    tx_sizes = [0, 56, 120, 248, 504, 1016, 184, 96, 1000, 0, 376, 632]
    tx_pws = list(range(16, 16 + len(tx_sizes)))
    for pw, size in zip(tx_pws, tx_sizes):
        case.config_tx(pw, 1, size // 8, rng.randrange(65536))
    rx_pws = list(range(40, 52))
    for pw in rx_pws:
        case.config_rx(pw, 1, 0, rng.randrange(65536))

    # AC ingress
    psn_tx_beats = 0
    while psn_tx_beats < beats:
        pw = rng.choice(tx_pws)
        k = rng.randint(1, 12)
        for f in case.ac_frame(pw, 128 * k - 8):
            psn_tx_beats += (f.plen + 8 + 63) // 64

    # PSN ingress: whole frames and frames fragmented at 64j-8 and other sizes
    rx_sizes = [56, 120, 248, 504, 1016, 200, 96, 440]
    psn_rx_beats = 0
    open_frames = []
    while psn_rx_beats < beats:
        if len(open_frames) < 3 and rng.random() < 0.6:
            pw = rng.choice([p for p in rx_pws if p not in [o[0] for o in open_frames]])
            k = rng.randint(1, 12)
            total = 128 * k - 8
            if rng.random() < 0.35:
                packets = case.frame_packets(pw, next_rx_seq(case, pw), total)
            else:
                size = rng.choice(rx_sizes)
                packets = case.frame_packets(pw, next_rx_seq(case, pw), total,
                                             case.split(total, size))
            open_frames.append([pw, packets])
        if not open_frames:
            continue
        index = rng.randrange(len(open_frames))
        pw, packets = open_frames[index]
        p = packets.pop(0)
        if not packets:
            open_frames.pop(index)
        psn_rx_beats += (p.plen + 8 + 63) // 64
        case.psn(p)
    for pw, packets in open_frames:
        for p in packets:
            case.psn(p)


def gen_workload(case):
    prologue(case)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)

    # the same traffic after a core release at each clk_core phase of a clk_ac period
    for phase in range(4):
        release_core(case, phase)
        workload_traffic(case, random.Random("workload"), 1700)
        case.cmd("wait", cycles=400)
        case.cmd("measure", on=1, window=1200)
        if phase == 3:
            case.cmd("measure", on=0)
        case.drain()
        case.check_counters()


def gen_latency(case):
    prologue(case)
    pw = 77
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    case.cmd("latency", report=0)
    for release in range(4):
        release_core(case, release)
        case.config_rx(pw, 1, 0, 0)
        case.drain(idle=32)
        for phase in (1, 2):
            for total in (60, 64, 100, 120, 128, 248, 504, 1016, 1400, 1528, 128 * 12 - 8):
                send_frame(case, pw, total, start_phase=phase)
                case.drain(idle=48)
        case.check_counters()
    case.cmd("latency", report=1)


def gen_idle(case):
    prologue(case)
    for pw in (1, 2, 3):
        case.config_rx(pw, 1, 0, 0)
        case.config_tx(pw, 1, 32, 0)
    case.drain(idle=32)
    for pw in (1, 2, 3, 4):
        case.read(rx_addr(pw))
        case.read(tx_addr(pw))
    case.cmd("mark", which=0)
    case.cmd("quiet_check", cycles=3000)
    case.cmd("mark", which=1)
    case.check_counters(clear=False)


def gen_fragments(case):
    prologue(case)
    rng = case.rng

    # R1: control words around multiples of the fragment size
    case.note(1)
    sizes = [64, 120, 504, 512, 200, 1016, 8, 16, 4000, 56, 1024]
    pws = {}
    for i, size in enumerate(sizes):
        pw = 100 + 7 * i
        pws[size] = pw
        case.config_tx(pw, 1, size // 8, 65530 + i)
    case.config_tx(99, 1, 0, 65535)
    case.config_tx(98, 0, 16, 5)
    case.config_tx(1023, 1, 31, 300)
    case.config_tx(0, 1, 4095, 0)
    for size in sizes:
        for n in (1, 2, 3):
            for delta in (-8, 0, 8):
                length = n * size + delta
                if 1 <= length <= 16383 and not (size <= 16 and n > 1):
                    case.ac_frame(pws[size], length)
    case.ac_frame(pws[512], 504)
    case.ac_frame(pws[512], 632)
    for length in (1, 2, 7, 8, 9, 63, 64, 65, 127, 128, 129, 16383, 9000):
        case.ac_frame(99, length)
    for length in (1, 100, 16383):
        case.ac_frame(1023, length)
        case.ac_frame(0, length)
    case.ac_frame(98, 300)
    case.ac_frame(pws[8], 40)
    case.drain()
    case.check_counters()

    # fragmenter errors: input err, frames shorter and longer than len
    case.note(2)
    case.ac_frame(pws[120], 500, err=True)
    case.ac_frame(pws[120], 500)
    case.ac_frame(pws[200], 1000, actual=1000 + 40)
    case.ac_frame(pws[200], 300)
    case.ac_frame(pws[504], 2000, actual=777)
    case.ac_frame(pws[504], 1000)
    case.ac_frame(99, 1000, actual=1003)
    case.ac_frame(99, 100, err=True)
    case.drain()
    case.check_counters()

    # reassembly: whole, fragmented, runts, header and sequence errors
    case.note(3)
    rx = [300 + i for i in range(8)]
    for i, pw in enumerate(rx):
        case.config_rx(pw, 1, 0, 65530 + i)
    case.config_rx(310, 0, 0, 0)
    for i in range(40):
        pw = rng.choice(rx)
        total = rng.choice([60, 61, 64, 65, 100, 127, 128, 129, 500, 1514, 2000, 9000])
        if rng.random() < 0.4:
            send_frame(case, pw, total)
        else:
            send_frame(case, pw, total, case.random_split(total, 1, 700))
    for pw in rx[:3]:
        for total in (1, 40, 59):
            send_frame(case, pw, total)
    for total in (63, 64, 96, 128, 192, 256):
        send_frame(case, rx[3], total, case.split(total, 32))
    case.drain()
    case.check_counters()

    case.note(4)
    pw = rx[0]
    # header error: first nibble of the control word set
    p = case.frame_packets(pw, next_rx_seq(case, pw), 200)[0]
    p.nibble = 1
    case.psn(p)
    p = case.frame_packets(pw, next_rx_seq(case, pw), 1)[0]
    p.plen = 0
    case.psn(p)
    # disabled pseudowire
    case.psn(case.frame_packets(310, 0, 200)[0])
    # ignored fields: flags, length, bytes 2 and 3
    p = case.frame_packets(pw, next_rx_seq(case, pw), 300)[0]
    p.flags, p.length6, p.byte2, p.byte3 = 0, 0x2A, 0x5A, 0xA5
    case.psn(p)
    # late duplicate of the last packet
    case.psn(case.frame_packets(pw, (next_rx_seq(case, pw) - 1) % 65536, 300)[0])
    # a new first fragment while a frame is open
    seq = next_rx_seq(case, pw)
    first = case.frame_packets(pw, seq, 400, [200, 200])
    case.psn(first[0])
    send_frame(case, pw, 300, [100, 100, 100])
    # a whole frame while a frame is open
    seq = next_rx_seq(case, pw)
    case.psn(case.frame_packets(pw, seq, 400, [200, 200])[0])
    send_frame(case, pw, 700)
    # last and middle fragments with no frame open
    seq = next_rx_seq(case, pw)
    case.psn(case.frame_packets(pw, seq, 400, [200, 200])[1])
    seq = next_rx_seq(case, pw)
    case.psn(case.frame_packets(pw, seq - 1, 600, [200, 200, 200])[1])
    send_frame(case, pw, 1000, [500, 500])
    case.drain()
    case.check_counters()

    # error at eop, then a jump of more than the window resynchronises
    case.note(5)
    for pw, total, sizes in ((rx[1], 1500, None), (rx[2], 200, None), (rx[4], 800, [400, 400]),
                             (rx[5], 90, None)):
        seq = next_rx_seq(case, pw)
        packets = case.frame_packets(pw, seq, total, sizes, err_at=0)
        case.psn(packets[0])
        case.drain()
        resync_frame(case, pw, seq + 20, 700)
        case.drain()
    # a whole frame right behind another packet of its pseudowire, ending in error: stored and
    # dropped, or in cut-through if the first has left the reassembly; a resynchronisation
    # then agrees with both
    for pw, first, total, pause in ((rx[6], 393, 369, 0), (rx[7], 200, 1500, 0), (rx[6], 1000, 300, 40),
                                    (rx[7], 64, 64, 0), (rx[6], 600, 100, 120)):
        send_frame(case, pw, first)
        if pause:
            case.cmd("wait", cycles=pause)
        seq = next_rx_seq(case, pw)
        case.psn(case.frame_packets(pw, seq, total, err_at=0)[0])
        case.drain()
        resync_frame(case, pw, seq + 20, 700)
        case.drain()
    case.check_counters()


def gen_reorder(case):
    prologue(case)
    rng = case.rng
    pws = [500 + i for i in range(12)]
    for i, pw in enumerate(pws):
        case.config_rx(pw, 1, 0, 65528 + i)

    # window: held packets, duplicates, late packets, beyond the window
    case.note(1)
    for pw in pws[:6]:
        for _ in range(4):
            seq = next_rx_seq(case, pw)
            nfrag = rng.randint(1, 6)
            total = rng.randint(max(60, nfrag), 1200)
            sizes = case.random_split(total, max(1, total // nfrag), total) if nfrag > 1 else None
            packets = case.frame_packets(pw, seq, total, sizes)
            order = list(range(len(packets)))
            rng.shuffle(order)
            for i in order:
                case.psn(packets[i])
    pw = pws[6]
    seq = next_rx_seq(case, pw)
    frames = [case.frame_packets(pw, (seq + k) % 65536, 100 + k)[0] for k in range(10)]
    for k in (8, 1, 1, 9, 3, 2, 5, 4, 7, 6):
        case.psn(frames[k])
    case.psn(frames[0])
    case.psn(frames[9])
    case.psn(frames[3])
    case.drain()
    case.check_counters()

    # resynchronisation after 9 or more lost packets with no context open
    case.note(2)
    pw = pws[7]
    seq = next_rx_seq(case, pw)
    case.engine.reassembly.set_expected(pw, seq)
    for k, jump in ((0, 9), (1, 12), (2, 32767)):
        seq = next_rx_seq(case, pw)
        case.psn(case.frame_packets(pw, (seq + jump) % 65536, 300 + k)[0])
    seq = next_rx_seq(case, pw)
    case.psn(case.frame_packets(pw, (seq + 32768) % 65536, 300)[0])
    send_frame(case, pw, 600, [300, 300])
    case.drain()
    case.check_counters()

    # timeout: held frames behind a gap, and a partial frame at the gap
    case.note(3)
    pw_a, pw_b = pws[8], pws[9]
    case.config_rx(pw_a, 1, 2, 1000)
    case.config_rx(pw_b, 1, 2, 2000)
    case.psn(case.frame_packets(pw_a, 1001, 300)[0])
    case.psn(case.frame_packets(pw_a, 1002, 400)[0])
    first = case.frame_packets(pw_b, 2000, 600, [300, 300])
    case.psn(first[0])
    case.psn(case.frame_packets(pw_b, 2002, 500)[0])
    # a held runt and a held packet ending in error leave their numbers missing
    pw_c, pw_d = pws[10], pws[11]
    case.config_rx(pw_c, 1, 2, 3000)
    case.config_rx(pw_d, 1, 2, 4000)
    case.psn(case.frame_packets(pw_c, 3001, 40)[0])
    case.psn(case.frame_packets(pw_c, 3002, 300)[0])
    case.psn(case.frame_packets(pw_d, 4001, 300, err_at=0)[0])
    case.psn(case.frame_packets(pw_d, 4002, 300)[0])
    case.psn(case.frame_packets(pw_c, 3000, 300)[0])
    case.psn(case.frame_packets(pw_d, 4000, 300)[0])
    # two gaps in one context take two expiries
    pw_e = pws[6]
    seq = next_rx_seq(case, pw_e)
    case.config_rx(pw_e, 1, 2, seq)
    case.psn(case.frame_packets(pw_e, seq + 2, 250)[0])
    case.psn(case.frame_packets(pw_e, seq + 4, 350)[0])
    case.cmd("order", **{"global": 0})
    for pw in (pw_a, pw_b, pw_c, pw_d, pw_e, pw_e):
        case.expect_frames(case.engine.reassembly.timeout(pw))
    case.cmd("wait", cycles=4600)
    for pw in (pw_a, pw_b, pw_c, pw_d, pw_e):
        send_frame(case, pw, 200)
    case.drain()
    case.cmd("order", **{"global": 1})
    case.check_counters()

    # reserve: out-of-order packets fill the buffer down to the reserve
    case.note(4)
    fill = [600 + i for i in range(7)]
    for pw in fill:
        case.config_rx(pw, 1, 0, 100)
    held = {}
    for pw in fill[:5]:
        held[pw] = [case.frame_packets(pw, 101 + k, 1472)[0] for k in range(4)]
    held[fill[5]] = [case.frame_packets(fill[5], 101, 768)[0]]
    for pw in fill[:6]:
        for p in held[pw]:
            case.psn(p)
    assert case.engine.reassembly.held_cells() == 472
    extra = case.frame_packets(fill[6], 101, 1472)[0]
    case.psn(extra, outcome="drop_nobuf_held")
    case.cmd("wait", cycles=300)
    for pw in fill[:6]:
        case.psn(case.frame_packets(pw, 100, 1472)[0])
    case.psn(case.frame_packets(fill[6], 100, 1472)[0])
    case.psn(case.frame_packets(fill[6], 101, 1472)[0])
    case.drain()
    case.check_counters()

    # a reserve of 512 or more drops every held packet
    case.note(5)
    pw = fill[0]
    case.write(RESERVE, 600)
    seq = next_rx_seq(case, pw)
    case.psn(case.frame_packets(pw, seq + 1, 300)[0], outcome="drop_nobuf_held")
    case.drain()
    case.write(RESERVE, 24)
    send_frame(case, pw, 300)
    send_frame(case, pw, 300)
    case.drain()
    case.check_counters()

    # 64 pseudowires fill the buffer with in-order first fragments
    case.note(6)
    many = [700 + i for i in range(64)]
    for pw in many:
        case.config_rx(pw, 1, 0, 0)
    case.drain(idle=16)
    frames = {pw: case.frame_packets(pw, 0, 448 + 128 + 64, [448, 128, 64]) for pw in many}
    for part in range(3):
        for pw in many:
            raw_packet(case, frames[pw][part])
    for pw in many:
        case.engine.reassembly.set_expected(pw, 3)
        expect_raw_frame(case, pw, frames[pw], OPTIONAL)
    case.taint_all()
    for pw in many:
        send_frame(case, pw, 100)
    case.drain(limit=60000)
    case.check_counters()

    # with all 64 contexts open a packet that needs one more is dropped
    case.note(7)
    for pw in many + [800, 801, 802]:
        case.config_rx(pw, 1, 0, 10)
    case.config_rx(many[0], 1, 0, 40000)
    case.config_rx(803, 1, 0, 5000)
    case.drain(idle=16)
    frames = {pw: case.frame_packets(pw, next_rx_seq(case, pw), 200, [100, 100]) for pw in many}
    for pw in many:
        case.psn(frames[pw][0])
    case.psn(case.frame_packets(800, 11, 300)[0], outcome="drop_nobuf_held")
    first = case.frame_packets(801, 10, 600, [300, 300])
    raw_packet(case, first[0])
    case.engine.counters.add("rx_drop_nobuf")
    case.engine.reassembly.set_expected(801, 11)
    send_frame(case, 802, 300)
    send_frame(case, 802, 300)

    # The first context closes while a packet of its own pseudowire waits behind one that
    # finds no context. It must stay allocated until that waiting packet has used it.
    case.psn(frames[many[0]][1])
    send_frame(case, 803, 64)
    send_frame(case, many[0], 1400)
    for pw in many[1:]:
        case.psn(frames[pw][1])
    send_frame(case, 800, 200)
    send_frame(case, 800, 200)
    case.psn(first[1])
    send_frame(case, 801, 200)
    case.drain()
    case.check_counters()

    # held packets in slot 2 (sequence numbers 2 mod 8) whose last cell has various fills,
    # joined after a pause, so that the context is read back, with packets linked behind them
    case.note(8)
    pw = 900
    joins = []
    for size in (65, 101, 130, 197, 2, 6, 33, 69):
        base = 8 * (100 + pw - 900) + 1
        for sizes, early in (([100, size, 150, 120], [1, 2]), ([100, size, 120], [1]),
                             ([200, size, 130, 90], [1, 2])):
            case.config_rx(pw, 1, 0, base)
            if len(sizes) == 4 and sizes[0] == 200:
                packets = case.frame_packets(pw, base, 200)
                packets += case.frame_packets(pw, base + 1, sum(sizes[1:]), sizes[1:])
            else:
                packets = case.frame_packets(pw, base, sum(sizes), sizes)
            for k in early:
                case.psn(packets[k])
            joins.append([p for k, p in enumerate(packets) if k not in early])
            pw += 1
    case.cmd("wait", cycles=400)
    for packets in joins:
        for p in packets:
            case.psn(p)
    case.drain()
    case.check_counters()

    # timeouts on many contexts at once
    case.note(9)
    late = list(range(930, 946))
    for k, pw in enumerate(late):
        seq = 1000 * k + 7 * pw
        case.config_rx(pw, 1, 2, seq)
        case.psn(case.frame_packets(pw, seq + 1, 200 + k)[0])
        case.psn(case.frame_packets(pw, seq + 2 + k % 3, 300 + k)[0])
    case.cmd("order", **{"global": 0})
    for pw in late:
        case.expect_frames(case.engine.reassembly.timeout(pw))
    for pw in late:
        if pw in case.engine.reassembly.contexts:
            case.expect_frames(case.engine.reassembly.timeout(pw))
    case.cmd("wait", cycles=7000)
    for pw in late:
        send_frame(case, pw, 150)
    case.drain()
    case.cmd("order", **{"global": 1})
    case.check_counters()

    # all 64 contexts hold a packet behind a gap and expire
    case.note(10)
    every = list(range(950, 1014))
    for k, pw in enumerate(every):
        case.config_rx(pw, 1, 3, 500 + 3 * k)
    case.drain(idle=16)
    for k, pw in enumerate(every):
        case.psn(case.frame_packets(pw, 501 + 3 * k, 60 + k % 5)[0])
    case.cmd("order", **{"global": 0})
    for pw in every:
        case.expect_frames(case.engine.reassembly.timeout(pw))
    case.cmd("wait", cycles=4500)
    for pw in every:
        send_frame(case, pw, 100)
    case.drain()
    case.cmd("order", **{"global": 1})
    case.check_counters()

    # A full buffer waits while expiries are pending, although none frees a cell until the
    # last delivers a frame. The marker's expiry ties the bench to the ager's tick, and the
    # wait places the target's last free cell early in the next tick's run of about 200 cycles
    # (23 contexts, each skipping seven numbers before it joins its first fragment).
    case.note(11)
    fillers, marker, target, last = (200, 203), 201, 202, 233
    skipping = list(range(210, 233))
    for pw in fillers + (target,):
        case.config_rx(pw, 1, 0, 0)
    for pw in [marker] + skipping + [last]:
        case.config_rx(pw, 1, 1, 0)
    case.drain(idle=16)
    for pw, sizes in zip(fillers, ([1472] * 9, [1472] * 8 + [512])):
        for p in case.frame_packets(pw, 0, sum(sizes) + 100, sizes + [100])[:-1]:
            case.psn(p)
    case.cmd("order", **{"global": 0})
    case.psn(case.frame_packets(marker, 1, 100)[0])
    case.expect_frames(case.engine.reassembly.timeout(marker))
    case.drain(idle=16)
    case.cmd("wait", cycles=750)
    for pw in skipping:
        case.psn(case.frame_packets(pw, 8, 128, [64, 64])[0])
    case.psn(case.frame_packets(last, 8, 1472)[0])
    send_frame(case, target, 3 * 1472 + 640, [1472, 1472, 1472, 640])
    for pw in skipping + [last]:
        case.expect_frames(case.engine.reassembly.timeout(pw))

    # the joined first fragments expire once more
    for pw in skipping:
        case.engine.reassembly.timeout(pw)
    case.cmd("wait", cycles=1600)
    for pw in fillers:
        send_frame(case, pw, 300)
    case.drain()
    case.cmd("order", **{"global": 1})
    case.check_counters()

    reorder_far_packets(case)
    reorder_gap_closer(case)


def middle_packet(case, pw, seq, length):
    return Packet(pw, FRG_MIDDLE, seq % 65536, case.new_seed(), 8, length)


def reorder_far_packets(case):
    # M1: the gap packet is lost behind eight held frames, and the far end goes round the
    # sequence space with packets beyond the window; the next lap's packet 0 comes last
    case.note(12)
    pw = 5
    case.config_rx(pw, 1, 0, 0)
    for seq in range(1, 9):
        case.psn(case.frame_packets(pw, seq, 64)[0])
    for seq in (9, 20000, 40000, 60000, 65535):
        case.psn(middle_packet(case, pw, seq, 8))
    case.psn(case.frame_packets(pw, 0, 64)[0])
    case.drain()
    case.check_counters()

    # far packets that end contexts with two gaps, a partial frame at the gap, a partial
    # frame alone, and a packet that ends in error
    case.note(13)
    for pw in (6, 7, 8, 9):
        case.config_rx(pw, 1, 0, 0)
    pair = case.frame_packets(6, 1, 200, [100, 100])
    case.psn(pair[1])
    case.psn(pair[0])
    case.psn(case.frame_packets(6, 4, 200, [100, 100])[0])
    case.psn(case.frame_packets(6, 6, 100)[0])
    send_frame(case, 7, 200, [100, 100], order=[0])
    case.psn(case.frame_packets(7, 2, 100)[0])
    send_frame(case, 8, 200, [100, 100], order=[0])
    case.psn(case.frame_packets(9, 1, 100)[0])
    for packet in case.frame_packets(6, 20, 200, [100, 100]):
        case.psn(packet)
    case.psn(case.frame_packets(7, 15, 100)[0])
    case.psn(case.frame_packets(8, 30, 100)[0])
    case.psn(case.frame_packets(9, 40, 100, err_at=0)[0])
    case.drain()
    send_frame(case, 9, 100)
    case.drain()
    case.check_counters()


def reorder_gap_closer(case):
    # M2: six pseudowires hold 472 cells behind their gaps, and an in-order first fragment of
    # another would take the cells that the first gap packet needs while the reader is idle
    case.note(14)
    holders = [1, 2, 3, 4, 10, 11]
    other = 12
    for pw in holders + [other]:
        case.config_rx(pw, 1, 0, 100)
    case.drain(idle=16)
    for pw in holders[:5]:
        for k in range(4):
            case.psn(case.frame_packets(pw, 101 + k, 1472)[0])
    case.psn(case.frame_packets(holders[5], 101, 768)[0])
    assert case.engine.reassembly.held_cells() == 472
    first = case.frame_packets(other, 100, 1572, [1472, 100])
    case.psn(first[0], outcome="drop_nobuf_reserve")
    for pw in holders:
        case.psn(case.frame_packets(pw, 100, 1472)[0])
    case.psn(first[1])
    send_frame(case, other, 300)
    case.drain()
    case.check_counters()


def raw_packet(case, p):
    """A packet sent without passing through the model, for outcomes it cannot time."""
    p.record = case.cmd("psn_packet", seed=p.seed, off=p.off, plen=p.plen, seq=p.seq,
                        byte5=p.frg << 6, byte4=0, byte3=0, byte2=0, byte0=(p.pw >> 8) & 3,
                        byte1=p.pw & 0xFF, err=int(p.err), exp_ac=cf.NO_FRAME, start_phase=0)
    case.psn_packets += 1


def expect_raw_frame(case, pw, packets, flags):
    total = sum(p.plen for p in packets)
    case.cmd("expect_ac", pw=pw, length=total, err=0, flags=flags, segments=1)
    case.cmd("segment", seed=packets[0].seed, off=packets[0].off, length=total)
    for p in packets:
        p.record[1]["exp_ac"] = case.exp_ac
    case.exp_ac += 1


def gen_gaps(case):
    prologue(case)
    rng = case.rng
    tx_pws = list(range(30, 38))
    for i, pw in enumerate(tx_pws):
        case.config_tx(pw, 1, [0, 7, 15, 25, 63, 127, 40, 0][i], rng.randrange(65536))
    rx_pws = list(range(130, 140))
    for pw in rx_pws:
        case.config_rx(pw, 1, 0, rng.randrange(65536))

    for phase, (g_rx, g_actx, g_psntx, g_acrx) in enumerate(
            ((300, 250, 300, 300), (500, 400, 100, 600), (150, 50, 500, 100), (600, 600, 600, 600))):
        case.note(phase + 1)
        case.cmd("gaps", psn_rx=g_rx, ac_rx=g_acrx, psn_tx=g_psntx, ac_tx=g_actx)
        for _ in range(30):
            case.ac_frame(rng.choice(tx_pws), rng.randint(1, 3000))
        for _ in range(40):
            pw = rng.choice(rx_pws)
            total = rng.choice([60, 64, 100, 200, 500, 1000, 1514, 3000, rng.randint(60, 4000)])
            kind = rng.random()
            if kind < 0.5:
                send_frame(case, pw, total)
            elif kind < 0.8:
                send_frame(case, pw, total, case.random_split(total, 1, 800))
            else:
                sizes = case.random_split(total, 50, 800)
                order = list(range(len(sizes)))
                if len(order) > 1:
                    order[0], order[1] = order[1], order[0]
                send_frame(case, pw, total, sizes, order=order)
            assert case.engine.reassembly.held_cells() < 300
        case.drain()
        case.check_counters()

    # both egress ports stopped: the completion queue fills and ingress stalls on both sides
    case.note(5)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=1000, ac_tx=1000)
    for k in range(100):
        send_frame(case, rx_pws[k % len(rx_pws)], rng.randint(60, 120))
    for _ in range(30):
        case.ac_frame(rng.choice(tx_pws), rng.randint(100, 1500))
    case.cmd("wait", cycles=3000)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    case.drain()
    case.check_counters()

    # the AC port stopped while long stored frames and a frame in cut-through fill the buffer
    case.note(6)
    for extra in range(3):
        case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=1000)
        for pw in rx_pws[:3]:
            send_frame(case, pw, 9000, case.split(9000, 1000))
        for k in range(extra):
            send_frame(case, rx_pws[4 + k], 100)
        send_frame(case, rx_pws[3], 9000)
        case.cmd("wait", cycles=3000)
        case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
        case.drain()
    case.check_counters()


def gen_tables(case):
    prologue(case)
    case.cmd("ahb_pipeline", on=1)

    # register map
    case.note(1)
    case.write(0x0000, 0x12345678)
    case.read(0x0000, ID_VALUE)
    case.write(RESERVE, 40)
    case.read(RESERVE, 40)
    case.write(RESERVE, 0x12345)
    case.read(RESERVE, 0x345)
    case.write(RESERVE, 24)
    case.read(RESERVE, 24)

    # in test_mode clk_core clocks the slave, and hclk is held high
    case.cmd("test_clock_read", addr=0x0000, value=ID_VALUE, mask=0xFFFFFFFF)
    case.cmd("test_clock_read", addr=RESERVE, value=24, mask=0xFFFFFFFF)
    case.read(RESERVE, 24)
    for i in range(32):
        case.read(counter_addr(i), 0)
    for addr in (0x000C, 0x0080, 0x0180, 0x3000, 0x3FFC, 0x6000, 0xFFFC):
        case.cmd("ahb_write", addr=addr, data=0xFFFFFFFF)
        case.read(addr, 0)
    case.read(STATUS, 1)
    for pw, value in ((0, rx_entry(1, 0x55, 0xFFFF)), (1, rx_entry(0, 0xAA, 0x1234)),
                      (511, rx_entry(1, 1, 7)), (512, rx_entry(1, 2, 8)), (1023, rx_entry(1, 3, 9))):
        case.write(rx_addr(pw), value)
    for pw, value in ((0, tx_entry(1, 0xFFF, 0xFFFF)), (1, tx_entry(0, 1, 0x4321)),
                      (511, tx_entry(1, 2, 7)), (512, tx_entry(1, 3, 8)), (1023, tx_entry(1, 4, 9))):
        case.write(tx_addr(pw), value)
    for pw in (0, 1, 511, 512, 1023, 2, 3):
        case.read(rx_addr(pw))
        case.read(tx_addr(pw))
    case.cmd("ahb_read", addr=0x4000, value=0, mask=0)
    case.cmd("ahb_read", addr=0x4000 + 32 * 63 + 28, value=0, mask=0)

    # counters count, read and clear
    case.note(2)
    case.config_rx(20, 1, 0, 0)
    for _ in range(3):
        send_frame(case, 20, 40)
    case.ac_frame(511, 20)
    case.drain()
    case.read(counter_addr(COUNTER_INDEX["rx_drop_runt"]), 3)
    case.check_counters()
    case.read(counter_addr(COUNTER_INDEX["rx_drop_runt"]), 0)

    # R9: one-beat fragments alternating between two rows of one RX macro
    case.note(3)
    pw_a, pw_b = 2, 4
    case.config_rx(pw_a, 1, 0, 100)
    case.config_rx(pw_b, 1, 0, 200)
    statics = [6, 8, 10, 3, 5, 200, 254]
    for pw in statics:
        case.config_rx(pw, 1, pw & 0xFF, pw * 3)
    case.drain(idle=16)
    for pw in statics:
        case.cmd("ahb_background_addr", addr=rx_addr(pw), value=rx_entry(1, pw & 0xFF, pw * 3),
                 mask=0xFFFFFFFF)
    for pw in (pw_a, pw_b):
        case.cmd("ahb_background_addr", addr=rx_addr(pw), value=rx_entry(1, 0, 0), mask=0xFFFF0000)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    frames_a = []
    frames_b = []
    for _ in range(12):
        frames_a.append(case.frame_packets(pw_a, next_rx_seq(case, pw_a) + 20 * len(frames_a), 960,
                                           [48] * 20))
        frames_b.append(case.frame_packets(pw_b, next_rx_seq(case, pw_b) + 20 * len(frames_b), 960,
                                           [48] * 20))
    case.cmd("ahb_background", on=1)
    case.cmd("rate", on=1, min_permille=1000, skip=24)
    for fa, fb in zip(frames_a, frames_b):
        for pa, pb in zip(fa, fb):
            case.psn(pa)
            case.psn(pb)
    case.cmd("wait", cycles=800)
    case.cmd("rate", on=0, min_permille=1000, skip=24)
    case.cmd("ahb_background", on=0)
    case.drain()
    case.check_counters()

    # writes to one entry of a row while traffic writes back the other entry
    case.note(4)
    case.config_tx(10, 1, 8, 0)
    case.config_rx(20, 1, 0, 0)
    for _ in range(40):
        case.ac_frame(10, case.rng.randint(100, 600))
    for _ in range(60):
        send_frame(case, 20, case.rng.randint(60, 300))
    for k in range(40):
        if k % 2:
            case.write(tx_addr(11), tx_entry((k >> 1) & 1, k, 1000 + k))
        else:
            case.write(rx_addr(21), rx_entry((k >> 1) & 1, k, 2000 + k))
    case.drain()
    case.check_counters()
    for pw in (10, 11):
        case.read(tx_addr(pw))
    for pw in (20, 21):
        case.read(rx_addr(pw))

    # entries of both tables that differ in one index bit each, in both macros
    case.note(5)
    pws = []
    for base in (300, 600):
        pws.append(base)
        pws.extend(base ^ (1 << bit) for bit in range(1, 9))
    for i, pw in enumerate(pws):
        case.config_tx(pw, 1, 5 + 3 * i, 40000 + 97 * i)
        case.config_rx(pw, 1, 0, 30000 + 89 * i)
    for pw in pws:
        case.read(tx_addr(pw))
        case.read(rx_addr(pw))
        case.read(tx_addr(pw ^ 1))
    for pw in pws:
        case.ac_frame(pw, case.rng.randint(60, 400))
        send_frame(case, pw, case.rng.randint(60, 300))
    case.drain()
    case.check_counters()


def traffic(case, pws_tx, pws_rx, frames, packets_frames, fragmented=True):
    rng = case.rng
    for _ in range(frames):
        case.ac_frame(rng.choice(pws_tx), rng.randint(1, 2500))
    for _ in range(packets_frames):
        pw = rng.choice(pws_rx)
        total = rng.randint(60, 2000)
        if fragmented and rng.random() < 0.5:
            send_frame(case, pw, total, case.random_split(total, 40, 600))
        else:
            send_frame(case, pw, total)


def gen_resets(case, bus=False):
    prologue(case, order=False)
    rng = case.rng
    pws_tx = [10, 11, 12, 13]
    pws_rx = [40, 41, 42, 43]

    def configure():
        for i, pw in enumerate(pws_tx):
            case.config_tx(pw, 1, [0, 13, 40, 127][i], rng.randrange(65536))
        for pw in pws_rx:
            case.config_rx(pw, 1, 0, rng.randrange(65536))

    configure()
    case.cmd("gaps", psn_rx=100, ac_rx=100, psn_tx=100, ac_tx=100)
    spare = [900]

    def after_reset(core, reserve=24):
        # an access in the first hclk cycle after the reset ends, then used by traffic
        pw = spare[0]
        spare[0] += 1
        f8 = rng.randint(1, 60)
        seq = rng.randrange(65536)
        case.write(tx_addr(pw), tx_entry(1, f8, seq))
        case.read(tx_addr(pw))
        if core:
            case.wait_ready()
            # rst_core_n clears the counters, RESERVE and both tables
            case.read(RESERVE, reserve)
            for i in range(len(COUNTERS)):
                case.read(counter_addr(i), 0)
            for pw in pws_rx[:2]:
                case.read(rx_addr(pw), 0)
            for pw in pws_tx[:2]:
                case.read(tx_addr(pw), 0)
            configure()
        case.ac_frame(pw, rng.randint(200, 1500))
        case.config_rx(pw, 1, 0, seq)
        send_frame(case, pw, rng.randint(60, 1500))

    def reset(mask, phase=cf.ANY_PHASE, ahb_cycle=cf.NO_AHB_CYCLE, flags=0):
        case.cmd("reset", mask=mask, phase=phase, ahb_cycle=ahb_cycle, core_cycles=32,
                 hclk_cycles=4, flags=flags)
        core = bool(mask & cf.RESET_CORE)
        if core:
            case.engine.core_reset()
        after_reset(core)
        case.drain()
        case.taint_all()

    note = 1
    # each reset alone in mid-traffic, then all together
    everything = cf.RESET_CORE | cf.RESET_PSN | cf.RESET_AC | cf.RESET_AHB
    if bus:
        masks = (cf.RESET_AHB, everything)
    else:
        masks = (cf.RESET_PSN, cf.RESET_AC, cf.RESET_CORE, everything & ~cf.RESET_AHB)
    for mask in masks:
        case.note(note)
        note += 1
        traffic(case, pws_tx, pws_rx, 12, 14)
        case.cmd("wait", cycles=rng.randint(200, 500))
        reset(mask, ahb_cycle=2 if mask & cf.RESET_AHB else cf.NO_AHB_CYCLE)

    if bus:
        # hresetn in each hclk cycle of an access crossing to the core
        for cycle in range(6):
            case.note(note)
            note += 1
            reset(cf.RESET_AHB, ahb_cycle=cycle)

        # rst_core_n in each hclk cycle of an access crossing to the core
        for cycle in range(0, 6, 2):
            case.note(note)
            note += 1
            reset(cf.RESET_CORE, ahb_cycle=cycle)

        # resets from random states
        for _ in range(3):
            case.note(note)
            note += 1
            traffic(case, pws_tx, pws_rx, 8, 10)
            case.cmd("wait", cycles=rng.randint(10, 800))
            reset(rng.choice([8, 9, 15]), phase=rng.randrange(4))

        # a RESERVE write that reaches the core side inside its reset, while the release
        # of rst_ac_n just before rst_core_n still opens the AC port
        for value in (100, 311, 7):
            case.note(note)
            note += 1
            case.cmd("wait", cycles=rng.randint(10, 200))
            case.cmd("reset", mask=cf.RESET_CORE | cf.RESET_PSN | cf.RESET_AC, phase=cf.ANY_PHASE,
                     ahb_cycle=cf.NO_AHB_CYCLE, core_cycles=32, hclk_cycles=4,
                     flags=cf.RESET_WINDOW, data=value)
            case.engine.core_reset()
            case.engine.write(RESERVE, value)
            after_reset(True, reserve=value)
            case.drain()
            case.write(RESERVE, 24)
            case.taint_all()
        return

    # rst_core_n at each divider phase, with a div_sync after it
    for phase in range(4):
        case.note(note)
        note += 1
        traffic(case, pws_tx, pws_rx, 6, 8)
        case.cmd("wait", cycles=rng.randint(100, 300))
        reset(cf.RESET_CORE, phase=phase, flags=cf.RESET_DIV_SYNC_AFTER)

    # port resets at each core cycle of a clk_ac period
    for mask in (cf.RESET_PSN, cf.RESET_AC):
        for phase in range(4):
            case.note(note)
            note += 1
            traffic(case, pws_tx, pws_rx, 6, 8)
            case.cmd("wait", cycles=rng.randint(100, 300))
            reset(mask, phase=phase)

    # div_sync moving the phase in mid-traffic
    for shift in (1, 2, 3):
        case.note(note)
        note += 1
        traffic(case, pws_tx, pws_rx, 8, 10)
        case.cmd("wait", cycles=rng.randint(100, 300))
        case.cmd("div_sync", shift=shift)
        case.drain()

    # a frame cut by each port reset is counted
    case.note(note)
    note += 1
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    case.drain()
    for i in range(len(COUNTERS)):
        case.write(counter_addr(i), 0)
    send_frame(case, pws_rx[0], 9000)
    case.cmd("wait", cycles=150)
    reset(cf.RESET_PSN)
    for name, value in (("psn_rx_cut", 1), ("rx_drop_err", 1), ("rx_drop_late", 1), ("ac_rx_cut", 0)):
        case.read(counter_addr(COUNTER_INDEX[name]), value)
    case.ac_frame(pws_tx[1], 16000)
    case.cmd("wait", cycles=200)
    reset(cf.RESET_AC)
    for name, value in (("ac_rx_cut", 1), ("tx_err", 1), ("psn_rx_cut", 1)):
        case.read(counter_addr(COUNTER_INDEX[name]), value)

    # rst_psn_n while a long frame leaves in fragments: only the packet at the port is lost
    case.ac_frame(pws_tx[1], 16000)
    case.cmd("wait", cycles=300)
    reset(cf.RESET_PSN)
    case.cmd("gaps", psn_rx=100, ac_rx=100, psn_tx=100, ac_tx=100)

    # resets from random states
    for _ in range(4):
        case.note(note)
        note += 1
        traffic(case, pws_tx, pws_rx, 8, 10)
        case.cmd("wait", cycles=rng.randint(10, 800))
        reset(rng.choice([1, 2, 4, 6, 7]), phase=rng.randrange(4))


def gen_stress(case):
    prologue(case)
    case.cmd("ahb_pipeline", on=1)
    rng = case.rng
    pws_tx = rng.sample(range(1024), 16)
    pws_rx = rng.sample(range(1024), 24)
    for pw in pws_tx:
        case.config_tx(pw, rng.random() < 0.9, rng.choice([0, 0, 2, 7, 8, 15, 31, 63, 64, 100, 255]),
                       rng.randrange(65536))
    for pw in pws_rx:
        case.config_rx(pw, rng.random() < 0.9, 0, rng.randrange(65536))
    statics = [pw for pw in range(1024) if pw not in pws_rx and pw not in pws_tx][:6]
    for pw in statics:
        case.config_rx(pw, 1, 0x11, pw)
        case.config_tx(pw, 0, 0x22, pw)
        case.cmd("ahb_background_addr", addr=rx_addr(pw), value=rx_entry(1, 0x11, pw),
                 mask=0xFFFFFFFF)
        case.cmd("ahb_background_addr", addr=tx_addr(pw), value=tx_entry(0, 0x22, pw),
                 mask=0xFFFFFFFF)
    # counters and context words change under traffic, so only the access is checked
    for addr in (counter_addr(0), counter_addr(13), 0x4000, 0x4000 + 32 * 5 + 4, 0x4000 + 32 * 63 + 28):
        case.cmd("ahb_background_addr", addr=addr, value=0, mask=0)

    for phase in range(3):
        case.note(phase + 1)
        case.cmd("gaps", psn_rx=rng.choice([0, 100, 300]), ac_rx=rng.choice([0, 200, 400]),
                 psn_tx=rng.choice([0, 100, 400]), ac_tx=rng.choice([0, 50, 200]))
        case.cmd("ahb_background", on=1)
        for _ in range(40):
            length = rng.choice([rng.randint(1, 300), rng.randint(1, 3000), 128 * rng.randint(1, 12) - 8])
            kind = rng.random()
            pw = rng.choice(pws_tx)
            if kind < 0.05:
                case.ac_frame(pw, length, err=True)
            elif kind < 0.08:
                case.ac_frame(pw, length, actual=length + rng.randint(1, 200))
            elif kind < 0.1 and length > 2:
                case.ac_frame(pw, length, actual=rng.randint(1, length - 1))
            else:
                case.ac_frame(pw, length)
        for _ in range(60):
            pw = rng.choice(pws_rx)
            total = rng.choice([rng.randint(60, 400), rng.randint(60, 3000), 1514])
            kind = rng.random()
            exp = next_rx_seq(case, pw)
            if kind < 0.45:
                send_frame(case, pw, total)
            elif kind < 0.75:
                send_frame(case, pw, total, case.random_split(total, 1, 700))
            elif kind < 0.85:
                sizes = case.random_split(total, max(100, total // 7 + 1), 700)
                order = list(range(len(sizes)))
                rng.shuffle(order)
                send_frame(case, pw, total, sizes, order=order)
            elif kind < 0.88:
                send_frame(case, pw, rng.randint(1, 59))
            elif kind < 0.91:
                p = case.frame_packets(pw, (exp - rng.randint(1, 100)) % 65536, 200)[0]
                case.psn(p)
            elif kind < 0.93:
                p = case.frame_packets(pw, exp, 300)[0]
                p.nibble = rng.randint(1, 15)
                case.psn(p)
            elif kind < 0.96 and pw not in case.engine.reassembly.contexts:
                packets = case.frame_packets(pw, exp, total, err_at=0)
                case.psn(packets[0])
                resync_frame(case, pw, exp + rng.randint(20, 30000), 500)
            else:
                sizes = case.random_split(total, max(40, total // 7 + 1), 500)
                if 2 < len(sizes) <= 8:
                    send_frame(case, pw, total, sizes, order=[0] + list(range(2, len(sizes))) + [1])
                else:
                    send_frame(case, pw, total, sizes)
            assert case.engine.reassembly.held_cells() < 300
            assert len(case.engine.reassembly.contexts) < 64
        case.drain()
        case.cmd("ahb_background", on=0)
        case.check_counters()


CASES = [
    ("workload", gen_workload, 1),
    ("latency", gen_latency, 1),
    ("idle", gen_idle, 1),
    ("fragments", gen_fragments, 1),
    ("reorder", gen_reorder, 1),
    ("gaps", gen_gaps, 1),
    ("resets", gen_resets, 1),
    ("ahb_resets", lambda case: gen_resets(case, bus=True), 1),
    ("tables", gen_tables, 1),
    ("stress_1", gen_stress, 1),
    ("stress_2", gen_stress, 2),
]


def late_beat(case, beat, edges):
    """Holds back beat `beat` of the next PSN packet by `edges` clk_psn edges."""
    if edges:
        case.cmd("psn_late", beat=beat, edges=edges)


def bad_header_packet(case, pw):
    """A one-beat packet of 47 payload bytes with byte 4 = 0x60."""
    p = case.frame_packets(pw, 0, 47)[0]
    p.nibble = 6
    return p


def gen_header_drop(case):
    prologue(case)
    victim_pw, other_pw = 60, 61
    case.config_rx(victim_pw, 1, 0, 1000)

    # a header drop right behind a whole frame whose last beat came late
    case.note(1)
    for edges in range(4):
        for victim_len in (65, 96, 120):
            send_frame(case, victim_pw, 200)
            late_beat(case, 1, edges)
            send_frame(case, victim_pw, victim_len)
            case.psn(bad_header_packet(case, other_pw))
            case.drain(idle=32)
        case.check_counters()

    # the same behind a middle fragment
    case.note(2)
    for edges in range(4):
        for middle_len in (65, 120):
            seq = next_rx_seq(case, victim_pw)
            packets = case.frame_packets(victim_pw, seq, 200 + middle_len, [100, middle_len, 100])
            case.psn(packets[0])
            late_beat(case, 1, edges)
            case.psn(packets[1])
            case.psn(bad_header_packet(case, other_pw))
            case.psn(packets[2])
            case.drain(idle=32)
        case.check_counters()


def gen_table_reserved(case):
    prologue(case)

    # reserved bits of RX entries in both halves of a row and in both macros
    case.note(1)
    pws = (70, 71, 600, 601)
    values = (0x7F120034, 0xFF000000 | rx_entry(1, 0x5A, 0xFFF0), 0x40000000 | rx_entry(0, 3, 7),
              0x81000000 | rx_entry(1, 0, 2000))
    for pw, value in zip(pws, values):
        case.write(rx_addr(pw), value)
    for pw in pws:
        case.read(rx_addr(pw))

    # traffic on entries written with reserved bits set, then the write-backs read back
    case.note(2)
    for pw in (71, 601):
        for total in (100, 300):
            send_frame(case, pw, total)
    case.drain()
    for pw in pws:
        case.read(rx_addr(pw))
    case.check_counters()


def gen_close_rate(case):
    prologue(case)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)

    # one-beat fragment pairs: every last fragment closes a context
    case.note(1)
    pws = list(range(80, 88))
    for i, pw in enumerate(pws):
        case.config_rx(pw, 1, 0, 5000 * i)
    case.drain(idle=16)
    rounds = []
    for _ in range(20):
        rounds.append([case.frame_packets(pw, next_rx_seq(case, pw) + 2 * len(rounds), 112, [56, 56])
                       for pw in pws])
    case.cmd("rate", on=1, min_permille=1000, skip=0)
    for frames in rounds:
        for packets in frames:
            case.psn(packets[0])
        for packets in frames:
            case.psn(packets[1])
    case.cmd("wait", cycles=1000)
    case.cmd("rate", on=0, min_permille=1000, skip=0)
    case.drain()
    case.check_counters()


def gen_tx_entry_reserved(case):
    prologue(case)
    for pw, value in ((7, 0x70560078), (600, 0xF0561234), (1023, 0x7FFFFFFF)):
        case.write(tx_addr(pw), value)
        case.read(tx_addr(pw))

    # the stored entry still sends and writes back its number
    case.ac_frame(600, 300)
    case.ac_frame(7, 200)
    case.drain()
    case.check_counters()


def gen_tx_err_dropped(case):
    prologue(case)
    disabled, enabled = 30, 31
    case.config_tx(disabled, 0, 0, 5)
    case.config_tx(enabled, 1, 0, 9)
    case.ac_frame(disabled, 100, err=True)
    case.ac_frame(enabled, 0, actual=40, err=True)
    case.drain()
    case.check_counters()

    # the same drops without err, between frames that are sent
    case.ac_frame(enabled, 300)
    case.ac_frame(disabled, 700)
    case.ac_frame(enabled, 0, actual=300)
    case.ac_frame(disabled, 500, err=True)
    case.ac_frame(enabled, 100, err=True)
    case.drain()
    case.check_counters()


def gen_ac_frame_cut(case):
    prologue(case)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    whole, disabled = 40, 43
    case.config_tx(whole, 1, 0, 100)
    case.config_tx(disabled, 0, 0, 7)

    # a frame that a new sop ends short of len, then past len, and after exactly len
    case.note(1)
    for length, actual in ((274, 256), (270, 256), (1000, 128), (200, 256), (256, 256), (640, 640)):
        case.ac_frame(whole, length, actual=actual, cut=True)
        case.ac_frame(whole, 300)
    case.ac_frame(disabled, 300, actual=256, cut=True)
    case.ac_frame(whole, 0, actual=128, cut=True)
    case.ac_frame(whole, 100)
    case.drain()
    case.check_counters()

    # fragment sizes that put the cut inside a fragment and at its end
    case.note(2)
    sizes = (1, 2, 3, 4, 5, 7, 8, 12, 16, 31, 32, 48)
    for i, f8 in enumerate(sizes):
        pw = 60 + i
        case.config_tx(pw, 1, f8, 1000 * i)
        for actual in (128, 384, 768):
            case.ac_frame(pw, 853, actual=actual, cut=True)
            case.ac_frame(pw, 8 * f8 + 40)
        case.ac_frame(pw, 768, actual=768, cut=True)
        case.ac_frame(pw, 64)
    case.drain()
    case.check_counters()


def gen_ac_reset_cut(case):
    prologue(case, order=False)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    small, whole = 70, 71
    case.config_tx(small, 1, 1, 500)
    case.config_tx(whole, 1, 0, 900)

    # rst_ac_n at steps through an 853-byte frame, until its last core beat has left the
    # AC gearbox; the frame's packets are checked byte for byte up to the cut
    note = 1
    for pw, waits in ((small, range(100, 232, 6)), (whole, range(4, 40, 2))):
        for wait in waits:
            case.note(note)
            note += 1
            case.ac_frame(pw, 853)
            case.cmd("wait", cycles=wait)
            case.cmd("reset", mask=cf.RESET_AC, phase=cf.ANY_PHASE, ahb_cycle=cf.NO_AHB_CYCLE,
                     core_cycles=32, hclk_cycles=4, flags=0)
            case.ac_frame(pw, 200)
            case.drain()
            case.touched_tx.clear()
            case.taint_all()

    # a cut well inside the frame is counted once in each of its counters
    case.note(note)
    for i in range(len(COUNTERS)):
        case.write(counter_addr(i), 0)
    case.ac_frame(small, 853)
    case.cmd("wait", cycles=130)
    case.cmd("reset", mask=cf.RESET_AC, phase=cf.ANY_PHASE, ahb_cycle=cf.NO_AHB_CYCLE,
             core_cycles=32, hclk_cycles=4, flags=0)
    case.ac_frame(small, 200)
    case.drain()
    case.touched_tx.clear()
    for name in ("tx_frames", "tx_drop_length", "tx_err", "ac_rx_cut"):
        case.read(counter_addr(COUNTER_INDEX[name]), 2 if name == "tx_frames" else 1)


def gen_two_fragment_rate(case):
    prologue(case)
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)
    rng = case.rng

    # frames of one AC beat sent as two one-beat packets, to four random pseudowires
    # and to four neighbours, which share a TX macro
    groups = (rng.sample(range(1024), 4), [200, 201, 202, 203])
    for note, pws in enumerate(groups, 1):
        case.note(note)
        for pw in pws:
            case.config_tx(pw, 1, 7, rng.randrange(65536))
        case.drain(idle=16)
        case.cmd("psn_tx_busy", on=1)
        for _ in range(200):
            case.ac_frame(rng.choice(pws), rng.randint(57, 112))
        case.drain()
        case.cmd("psn_tx_busy", on=0)
        case.check_counters()


def gen_give_up_error(case):
    # A first fragment is held behind a gap, and a whole frame far beyond the window gives the
    # context up and ends in error. The drain joins the first fragment, and the give-up must
    # free it, so the last fragment with the error frame's number finds no frame open.
    prologue(case)
    pw = 300
    expected = 7000
    case.config_rx(pw, 1, 0, expected)
    first = case.frame_packets(pw, expected + 2, 130, [100, 30])
    case.psn(first[0])
    case.cmd("wait", cycles=40)
    case.psn(case.frame_packets(pw, expected + 50, 300, err_at=0)[0])
    case.cmd("wait", cycles=40)
    case.psn(Packet(pw, FRG_LAST, expected + 50, first[1].seed, first[1].off, first[1].plen))
    case.drain()
    case.check_counters()


def gen_expiry_behind_packet(case):
    # The gap packet of a context reaches the event pipeline around the cycle at which the
    # context's expiry is taken, one cycle later in each trial. A packet that comes first
    # restarts the timer and every frame is delivered. An expiry that comes first gives up
    # the gap, and the gap packet is dropped as late. The packet behind it is delivered either
    # way.
    prologue(case)
    trials = 161
    pws = list(range(400, 400 + trials))
    for k, pw in enumerate(pws):
        case.config_rx(pw, 1, 2, 100 * k)

    # the marker's expiry ties the bench to the ager's tick
    marker = 399
    case.config_rx(marker, 1, 1, 0)
    case.psn(case.frame_packets(marker, 1, 100)[0])
    case.expect_frames(case.engine.reassembly.timeout(marker))
    case.drain(idle=16)

    # A trial starts every 1,025 cycles, so that a context is always open, the reassembly's
    # clock is never gated and the ticks stay 1,024 cycles apart. The gap packet follows the
    # held packets by 1,922 cycles, near their second tick. The frames are expected from the
    # start of the trial because an expiry delivers them before the gap packet is sent.
    period = 1025
    lead = 1922
    due = []
    for k in range(trials + 1):
        if k < trials:
            pw = pws[k]
            packets = [case.frame_packets(pw, 100 * k + n, 150)[0] for n in range(4)]
            case.psn(packets[1])
            case.psn(packets[3])
            mark = len(case.records)
            case.psn(packets[0])
            case.psn(packets[2])
            later = case.records[mark:]
            del case.records[mark:]
            expected = [record for record in later if record[0] != "psn_packet"]
            expected[0][1]["flags"] |= OPTIONAL
            case.records.extend(expected)
            due.append([record for record in later if record[0] == "psn_packet"])
        if k == 0:
            case.cmd("wait", cycles=period)
            continue
        case.cmd("wait", cycles=lead - period)
        case.records.extend(due.pop(0))
        case.cmd("wait", cycles=2 * period - lead)

    # which trials expired is not known to the model
    for name in ("rx_frames", "ac_tx_frames", "rx_timeout", "rx_drop_late"):
        case.engine.counters.taint(name)
    case.drain()
    case.check_counters()


def gen_sequence_wrap(case):
    prologue(case)

    # fragments across the wrap, and the numbers written back
    case.note(1)
    case.config_tx(600, 1, 1, 65534)
    case.config_tx(601, 1, 0, 65535)
    case.config_tx(602, 1, 0, 0)
    case.ac_frame(600, 24)
    case.ac_frame(600, 24)
    case.ac_frame(601, 100)
    case.ac_frame(601, 100)
    case.ac_frame(602, 100)
    case.drain()
    case.check_counters()

    # whole frames across the wrap, in order, and with 1 and 2 held until 65535 arrives
    case.note(2)
    for pw in (610, 611):
        case.config_rx(pw, 1, 0, 65535)
    for seq in (65535, 1, 2):
        case.psn(case.frame_packets(610, seq, 100)[0])
    for seq in (1, 2, 65535, 3):
        case.psn(case.frame_packets(611, seq, 100)[0])
    case.drain()
    case.check_counters()

    # a fragmented frame across the wrap, with its first fragment last
    case.note(3)
    case.config_rx(612, 1, 0, 65534)
    packets = case.frame_packets(612, 65534, 400, [100, 100, 100, 100])
    assert [p.seq for p in packets] == [65534, 65535, 1, 2]
    for p in packets[1:] + packets[:1]:
        case.psn(p)
    send_frame(case, 612, 100)
    case.drain()
    case.check_counters()

    # a packet beyond the window gives up a context across the wrap
    case.note(4)
    case.config_rx(613, 1, 0, 65535)
    case.psn(case.frame_packets(613, 2, 100)[0])
    case.psn(case.frame_packets(613, 20, 100)[0])
    send_frame(case, 613, 100)
    case.drain()
    case.check_counters()

    # a packet numbered 0 is taken in order and leaves a nonzero expected number alone
    case.note(5)
    case.config_rx(620, 1, 0, 500)
    case.config_rx(621, 1, 0, 700)
    case.config_rx(622, 1, 0, 900)
    case.config_rx(623, 1, 0, 0)
    case.config_rx(624, 1, 0, 0)
    case.psn(case.frame_packets(620, 0, 100)[0])
    send_frame(case, 620, 100)
    case.psn(case.frame_packets(621, 702, 100)[0])
    case.psn(case.frame_packets(621, 0, 100)[0])
    case.psn(case.frame_packets(621, 700, 100)[0])
    case.psn(case.frame_packets(621, 701, 100)[0])
    pair = case.frame_packets(622, 0, 200, [100, 100])
    pair[1].seq = 0
    for p in pair:
        case.psn(p)
    send_frame(case, 622, 100)
    send_frame(case, 623, 100)
    send_frame(case, 623, 100)
    case.psn(case.frame_packets(624, 1, 100)[0])
    case.psn(case.frame_packets(624, 0, 100)[0])
    case.drain()
    case.check_counters()


def gen_window_wrap(case):
    # The window holds the eight numbers after the expected one where it crosses 65535, which
    # the far end follows with 1.
    prologue(case)
    rng = case.rng
    last = 65535

    def frame(pw, seq):
        return case.frame_packets(pw, seq, rng.randint(60, 200))[0]

    def numbers(start, count):
        return [seq_after(start, k, case.release) for k in range(count)]

    # the eighth number first, then the eight before it in order
    case.note(1)
    for pw, expected in enumerate(range(last - 7, last + 1), 700):
        case.config_rx(pw, 1, 0, expected)
        run = numbers(expected, 9)
        case.psn(frame(pw, run[8]))
        for seq in run[:8]:
            case.psn(frame(pw, seq))
        case.drain()
    case.check_counters()

    # with a context open: the next number held, then the eighth, then the rest
    case.note(2)
    for pw, expected in enumerate(range(last - 7, last + 1), 710):
        case.config_rx(pw, 1, 0, expected)
        run = numbers(expected, 9)
        for seq in [run[1], run[8], run[0]] + run[2:8]:
            case.psn(frame(pw, seq))
        case.drain()
    case.check_counters()

    # held numbers on both sides of the crossing, a duplicate of each, and every order of
    # arrival of the gap
    case.note(3)
    for pw, expected in enumerate(range(last - 5, last + 1), 720):
        case.config_rx(pw, 1, 0, expected)
        run = numbers(expected, 9)
        held = [run[8], run[3], run[6]]
        for seq in held + held[:2]:
            case.psn(frame(pw, seq))
        gap = [seq for seq in run[:8] if seq not in held]
        rng.shuffle(gap)
        for seq in gap:
            case.psn(frame(pw, seq))
        case.drain()
    case.check_counters()

    # a packet beyond the window gives up a context that holds numbers past the crossing
    case.note(4)
    for pw, expected in enumerate(range(last - 6, last + 1, 2), 730):
        case.config_rx(pw, 1, 0, expected)
        run = numbers(expected, 9)
        for seq in (run[8], run[2], run[5]):
            case.psn(frame(pw, seq))
        case.psn(frame(pw, seq_after(expected, 40, case.release)))
        case.drain()
    case.check_counters()

    # expiries skip gaps across the crossing to the lowest held number
    case.note(5)
    skipping = []
    for pw, expected in enumerate(range(last - 7, last + 1), 740):
        case.config_rx(pw, 1, 2, expected)
        run = numbers(expected, 9)
        for seq in (run[8], run[4]):
            case.psn(frame(pw, seq))
        skipping.append(pw)
    case.cmd("order", **{"global": 0})
    for pw in skipping:
        case.expect_frames(case.engine.reassembly.timeout(pw))
    for pw in skipping:
        case.expect_frames(case.engine.reassembly.timeout(pw))
    case.cmd("wait", cycles=7000)
    for pw in skipping:
        send_frame(case, pw, 100)
    case.drain()
    case.cmd("order", **{"global": 1})
    case.check_counters()

    # random order within the window across the crossing, with duplicates
    case.note(7)
    for pw in range(760, 772):
        expected = rng.randint(last - 15, last)
        case.config_rx(pw, 1, 0, expected)
        keys = [k + rng.uniform(0, 8.5) for k in range(24)]
        run = [seq for key, seq in sorted(zip(keys, numbers(expected, 24)))]
        for seq in run:
            case.psn(frame(pw, seq))
            if rng.random() < 0.15:
                case.psn(frame(pw, seq))
        case.drain()
    case.check_counters()

    # late and resynchronising numbers half a lap away, across the crossing
    case.note(6)
    for pw, (expected, seq) in enumerate([(40000, 7232), (40000, 7233), (65535, 32767), (65535, 32768),
                                          (20000, 52768), (20000, 52767)], 750):
        case.config_rx(pw, 1, 0, expected)
        case.psn(frame(pw, seq))
        send_frame(case, pw, 100)
        case.drain()
    case.check_counters()


def gen_bus_reset_ready(case):
    # hresetn in the data phase of a write that crosses to the core, held 4 to 8 hclk cycles;
    # the write goes to the entry of a pseudowire left at 0, so it may or may not take effect
    prologue(case)
    rng = case.rng
    for cycle in range(1, 5):
        for hclk_cycles in (4, 6, 8):
            case.note(cycle * 10 + hclk_cycles)
            case.cmd("reset", mask=cf.RESET_AHB, phase=cf.ANY_PHASE, ahb_cycle=cycle, core_cycles=32,
                     hclk_cycles=hclk_cycles, flags=cf.RESET_AHB_WRITE)
            case.read(rx_addr(40), 0)
            case.read(RESERVE, 24)
            case.cmd("wait", cycles=rng.randint(20, 60))


def gen_reclaim_after_links(case):
    # a context given up by a middle fragment: the drain links and delivers a held frame,
    # then frees the partial frame behind it, while stored frames of other pseudowires are read
    prologue(case)
    rng = case.rng
    pw = 60
    others = [61, 62, 63]
    for other in others:
        case.config_rx(other, 1, 0, rng.randrange(65536))
    for round_number in range(12):
        case.note(round_number + 1)
        seq = rng.randrange(65536)
        case.config_rx(pw, 1, 0, seq)
        size = rng.choice([64, 100, 200, 300])
        held = case.frame_packets(pw, (seq + 1) % 65536, 6 * size, [size] * 6)
        partial = case.frame_packets(pw, (seq + 7) % 65536, 4 * size, [size] * 4)
        for other in others:
            send_frame(case, other, rng.randint(800, 1500))
        for p in held + partial[:2]:
            case.psn(p)
        for other in others[:1 + round_number % 3]:
            send_frame(case, other, rng.randint(800, 1500))
        case.psn(partial[2])
        case.drain()
        case.check_counters()


def step1_drop(case, pw, kind, k):
    """A packet of pw that step 1 drops: a one-beat packet whose byte 4 has bits 7 to 4 set
    (kind "nibble"), or a frame of 2 to 8 bytes (kind "short")."""
    p = case.frame_packets(pw, 0, 47)[0]
    if kind == "nibble":
        p.nibble = 1 + k % 15
    else:
        p.plen = -(k % 7)
    return p


def gen_closing_drop(case):
    # A context emptied by a last fragment, with packets of its pseudowire that step 1 drops
    # right behind it, closes: the engine sleeps, and the RX entry written afterwards decides
    # the next packets of the pseudowire.
    prologue(case)
    rng = case.rng
    case.cmd("gaps", psn_rx=0, ac_rx=0, psn_tx=0, ac_tx=0)

    def emptied(pw, expected, last_len, kind, drops, runt_pw=None, edges=0):
        case.config_rx(pw, 1, rng.randrange(4), expected)
        case.drain(idle=16)
        for p in case.frame_packets(pw, expected, 100 + last_len, [100, last_len]):
            case.psn(p)
        if runt_pw is not None:
            case.psn(case.frame_packets(runt_pw, next_rx_seq(case, runt_pw), rng.randint(20, 59))[0])
        late_beat(case, 0, edges)
        for k in range(drops):
            case.psn(step1_drop(case, pw, kind, k))

    def restart(pw, frames):
        # the far end starts again 100 to 20,000 numbers behind
        behind = rng.randint(100, 20000)
        case.config_rx(pw, 1, rng.randrange(4), (next_rx_seq(case, pw) - behind) % 65536)
        for _ in range(frames):
            send_frame(case, pw, 100)

    # 24 packets dropped at step 1 behind the last fragment, then 3,000 quiet cycles
    case.note(1)
    for pw, kind in ((800, "nibble"), (801, "short")):
        emptied(pw, rng.randint(30000, 60000), 56, kind, 24)
        case.drain()
        case.cmd("quiet_check", cycles=3000)
        restart(pw, 3)
        case.drain()
        case.check_counters()

    # the enable written after such drops applies to the next packet
    case.note(2)
    pw = 802
    emptied(pw, rng.randint(30000, 60000), 56, "nibble", 24)
    case.drain()
    case.config_rx(pw, 0, 0, next_rx_seq(case, pw))
    send_frame(case, pw, 100)
    case.drain()
    case.config_rx(pw, 1, 0, next_rx_seq(case, pw))
    send_frame(case, pw, 100)
    case.drain()
    case.check_counters()

    # the write-back moved against the drops: last fragments of 56 to 120 bytes, a runt of
    # another pseudowire between, the drops starting 0 to 2 clk_psn cycles later
    case.note(3)
    case.config_rx(899, 1, 0, 100)
    pw = 810
    for last_len in (56, 88, 120):
        for runt in (False, True):
            for edges in range(3):
                for kind in ("nibble", "short"):
                    emptied(pw, rng.randint(30000, 60000), last_len, kind, 8,
                            899 if runt else None, edges)
                    case.drain(idle=32)
                    case.cmd("quiet_check", cycles=200)
                    restart(pw, 1)
                    pw += 1
    case.drain()
    case.check_counters()

    # 80 pseudowires left so, then a frame of two fragments of another one
    case.note(4)
    for pw in range(860, 940):
        emptied(pw, rng.randint(30000, 60000), 56, "nibble" if pw % 2 else "short", 24)
    case.drain()
    case.cmd("quiet_check", cycles=200)
    case.config_rx(950, 1, 0, rng.randint(1000, 60000))
    send_frame(case, 950, 200, [100, 100])
    case.drain()
    for pw in range(860, 940, 7):
        restart(pw, 1)
    case.drain()
    case.check_counters()


# release 1.4's own cases, run after the cases above
REPAIR_CASES = [
    ("header_drop", gen_header_drop, 1),
    ("table_reserved", gen_table_reserved, 1),
    ("close_rate", gen_close_rate, 1),
    ("tx_entry_reserved", gen_tx_entry_reserved, 1),
    ("tx_err_dropped", gen_tx_err_dropped, 1),
    ("ac_frame_cut", gen_ac_frame_cut, 1),
    ("ac_reset_cut", gen_ac_reset_cut, 1),
    ("two_fragment_rate", gen_two_fragment_rate, 1),
    ("give_up_error", gen_give_up_error, 1),
    ("expiry_behind_packet", gen_expiry_behind_packet, 1),
    ("sequence_wrap", gen_sequence_wrap, 1),
    ("bus_reset_ready", gen_bus_reset_ready, 1),
    ("reclaim_after_links", gen_reclaim_after_links, 1),
]

# release 1.5's own case
WINDOW_CASES = [
    ("window_wrap", gen_window_wrap, 1),
]

# release 1.6's own case
CLOSING_CASES = [
    ("closing_drop", gen_closing_drop, 1),
]


# The sign-off bench takes at most 12 runs, so release 1.4's repair cases also run at the end of
# three of the runs above (the corners run takes its share in tests/corner_cases.py).
APPENDED = {
    "latency": [gen_header_drop, gen_table_reserved, gen_close_rate, gen_tx_entry_reserved,
                gen_tx_err_dropped, gen_give_up_error, gen_sequence_wrap, gen_bus_reset_ready],
    "resets": [gen_ac_reset_cut],
}
CORNERS_APPENDED = [gen_ac_frame_cut, gen_two_fragment_rate, gen_reclaim_after_links,
                    gen_expiry_behind_packet]


def followed(function, appended):
    def run(case):
        function(case)
        for more in appended:
            more(case)
    return run


# release 1.5 runs its case at the end of the latency run too
APPENDED_1_5 = dict(APPENDED, latency=APPENDED["latency"] + [gen_window_wrap])

# and release 1.6 its own after that
APPENDED_1_6 = dict(APPENDED, latency=APPENDED_1_5["latency"] + [gen_closing_drop])

RELEASE_CASES = {
    "1.0": CASES,
    "1.4": [(name, followed(function, APPENDED.get(name, [])), seed) for name, function, seed in CASES]
    + REPAIR_CASES,
    "1.5": [(name, followed(function, APPENDED_1_5.get(name, [])), seed) for name, function, seed in CASES]
    + REPAIR_CASES + WINDOW_CASES,
    "1.6": [(name, followed(function, APPENDED_1_6.get(name, [])), seed) for name, function, seed in CASES]
    + REPAIR_CASES + WINDOW_CASES + CLOSING_CASES,
}
RELEASE_OUT = {"1.0": "tests/cases", "1.4": "tests/cases/release_1.4", "1.5": "tests/cases/release_1.5",
               "1.6": "tests/cases/release_1.6"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", choices=sorted(RELEASE_CASES), default="1.0",
                        help="the rules of this release: 1.0 for releases 1.0 to 1.3")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with what would be written")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if args.out is None:
        args.out = RELEASE_OUT[args.release]
    os.makedirs(args.out, exist_ok=True)
    stale = 0
    for name, function, seed in RELEASE_CASES[args.release]:
        if args.cases and name not in args.cases:
            continue
        case = Case(name, seed, args.release)
        function(case)
        path = os.path.join(args.out, name + ".hex")
        if args.check:
            with open(path) as handle:
                same = handle.read() == case.text()
            print("%-10s %s" % (name, "up to date" if same else "differs from the generator"))
            stale += not same
            continue
        lines = case.write_file(path)
        print("%-10s %6d records, %4d AC frames, %4d PSN packets, %4d + %4d expected"
              % (name, lines, case.ac_frames, case.psn_packets, case.exp_psn, case.exp_ac))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
