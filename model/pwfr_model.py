#!/usr/bin/env python3
"""Frame-level reference model of the pseudowire fragmentation and reassembly engine.

The model follows the interface specification: the fragmenter turns an AC frame into
PSN fragments, and the reassembly turns the PSN packet sequence of each pseudowire
into delivered frames and counter events.  It knows nothing of cycles, so outcomes
that depend on timing (timeouts, buffer occupancy) are driven by the caller.
"""

import argparse
import sys
from dataclasses import dataclass, field

SEQ_MOD = 65536
WINDOW = 8
RUNT_BYTES = 60
CELL_BYTES = 64
DEFAULT_RESERVE = 24

COUNTERS = [
    "rx_frames", "rx_drop_hdr", "rx_drop_disabled", "rx_drop_runt", "rx_drop_late",
    "rx_drop_window", "rx_drop_dup", "rx_drop_frag", "rx_drop_err", "rx_drop_nobuf",
    "rx_resync", "rx_timeout", "tx_frames", "tx_fragments", "tx_drop_disabled",
    "tx_drop_length", "tx_err", "ac_tx_frames", "psn_rx_cut", "ac_rx_cut",
]
COUNTER_INDEX = {name: i for i, name in enumerate(COUNTERS)}

FRG_WHOLE = 0
FRG_FIRST = 1
FRG_LAST = 2
FRG_MIDDLE = 3

# delivered frame flags, as the bench reads them
OPTIONAL = 1
ERR_PREFIX = 2
CUT_CANDIDATE = 16
ALTERNATIVE = 32


def data_byte(seed, index):
    """Payload byte `index` of the frame with `seed`; the bench computes the same."""
    h = (seed * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0xFF


def cells(nbytes):
    return max(1, (nbytes + CELL_BYTES - 1) // CELL_BYTES)


# TX entry bits 30 to 28 are reserved
TX_WRITABLE = 0x8FFFFFFF


def seq_after(seq, k, release):
    """The number k packets after seq.  From release 1.4, 65535 is followed by 1 (RFC 4385)."""
    if release == "1.0" or k == 0:
        return (seq + k) % SEQ_MOD
    start = seq if seq else SEQ_MOD - 1
    return (start - 1 + k) % (SEQ_MOD - 1) + 1


def tx_entry(enable, f8, seq):
    return (int(enable) << 31) | ((f8 & 0xFFF) << 16) | (seq & 0xFFFF)


def rx_entry(enable, t8, seq):
    return (int(enable) << 31) | ((t8 & 0xFF) << 16) | (seq & 0xFFFF)


class Counters:
    def __init__(self):
        self.value = [0] * len(COUNTERS)
        self.tainted = [False] * len(COUNTERS)

    def add(self, name, n=1):
        self.value[COUNTER_INDEX[name]] += n

    def taint(self, name):
        self.tainted[COUNTER_INDEX[name]] = True

    def clear(self):
        self.value = [0] * len(COUNTERS)
        self.tainted = [False] * len(COUNTERS)


@dataclass
class Fragment:
    pw: int
    frg: int
    seq: int
    seed: int
    off: int
    plen: int
    err: bool = False


@dataclass
class Packet:
    pw: int
    frg: int
    seq: int
    seed: int
    off: int
    plen: int
    err: bool = False
    nibble: int = 0
    flags: int = 0
    length6: int = 0
    byte2: int = 0
    byte3: int = 0


@dataclass
class Frame:
    pw: int
    segments: list
    err: bool = False
    flags: int = 0
    packets: list = field(default_factory=list)

    @property
    def length(self):
        return sum(s[2] for s in self.segments)


def merge_segments(packets):
    segs = []
    for p in packets:
        if p.plen == 0:
            continue
        if segs and segs[-1][0] == p.seed and segs[-1][1] + segs[-1][2] == p.off:
            seed, off, n = segs[-1]
            segs[-1] = (seed, off, n + p.plen)
        else:
            segs.append((p.seed, p.off, p.plen))
    return segs


class Fragmenter:
    """AC to PSN direction."""

    def __init__(self, counters):
        self.counters = counters
        self.table = [0] * 1024

    def reset(self):
        self.table = [0] * 1024

    def frame(self, pw, length, actual, err, seed, cut=False):
        """cut: a new sop or rst_ac_n ended the frame, which counts as err on its last beat."""
        assert not cut or (self.release != "1.0" and err), (cut, err)
        entry = self.table[pw]
        if not entry >> 31:
            self.counters.add("tx_drop_disabled")
            self._dropped_err(err)
            return []
        if length == 0:
            self.counters.add("tx_drop_length")
            self._dropped_err(err)
            return []
        f8 = (entry >> 16) & 0xFFF
        seq = entry & 0xFFFF
        size = 8 * f8
        whole = f8 == 0 or length <= size
        count = 1 if whole else (length + size - 1) // size
        if whole:
            size = length
        out = []
        for k in range(count):
            first = k * size
            last = min((k + 1) * size, length)
            if whole:
                frg = FRG_WHOLE
            elif k == 0:
                frg = FRG_FIRST
            elif k == count - 1:
                frg = FRG_LAST
            else:
                frg = FRG_MIDDLE
            frag = Fragment(pw, frg, seq_after(seq, k, self.release), seed, first, last - first)
            if actual < length and first < actual <= last:
                # frame ended inside this fragment: cut it, send nothing more
                frag.plen = actual - first
                frag.err = True
                out.append(frag)
                break
            out.append(frag)
        # all len bytes came, so the last packet left before the end was known
        late = cut and actual == length
        if out and err and actual <= length and not late:
            out[-1].err = True
        self.counters.add("tx_frames")
        self.counters.add("tx_fragments", sum(1 for f in out if f.frg != FRG_WHOLE))
        if err:
            self.counters.add("tx_err")
        if actual != length or late:
            self.counters.add("tx_drop_length")
        self.table[pw] = (entry & 0xFFFF0000) | seq_after(seq, count, self.release)
        return out


    def _dropped_err(self, err):
        # a dropped frame with err on its eop beat is still counted in tx_err
        if err and self.release != "1.0":
            self.counters.add("tx_err")


class Context:
    def __init__(self):
        self.held = {}
        self.partial = None

    def empty(self):
        return not self.held and self.partial is None

    def cells(self):
        n = sum(cells(p.plen) for p in self.held.values())
        if self.partial:
            n += sum(cells(p.plen) for p in self.partial)
        return n


class Reassembly:
    """PSN to AC direction."""

    def __init__(self, counters):
        self.counters = counters
        self.reset()

    def reset(self):
        self.table = [0] * 1024
        self.contexts = {}
        self.recent = set()
        self.uncertain = set()

    def write_entry(self, pw, data):
        if self.release != "1.0":
            # reserved bits 30 to 24 are not stored
            data &= ~0x7F000000
        self.table[pw] = data

    def settle(self):
        """The engine has gone idle: no packet or delivery is still being processed."""
        self.recent.clear()

    def expected(self, pw):
        return self.table[pw] & 0xFFFF

    def set_expected(self, pw, seq):
        self.table[pw] = (self.table[pw] & 0xFFFF0000) | (seq % SEQ_MOD)

    def unnumbered(self, p):
        """From release 1.4 a packet numbered 0 carries no sequence number (RFC 4385).  It
        is taken in order and leaves the expected number unchanged, unless that is 0."""
        return self.release != "1.0" and p.seq == 0 and self.expected(p.pw) != 0

    def distance(self, pw, seq):
        """How many numbers seq lies after the expected one.  From release 1.5 the count
        leaves out 0, which the far end never sends in sequence, where it crosses 65535."""
        exp = self.expected(pw)
        if self.release in ("1.5", "1.6") and exp != 0 and seq != 0:
            return (seq - exp) % (SEQ_MOD - 1)
        return (seq - exp) % SEQ_MOD

    def advance(self, p):
        """The expected number after in-order packet p."""
        if not self.unnumbered(p):
            self.set_expected(p.pw, seq_after(p.seq, 1, self.release))

    def held_cells(self):
        return sum(c.cells() for c in self.contexts.values())

    def _deliver(self, pw, packets, out, err=False, flags=0):
        frame = Frame(pw, merge_segments(packets), err, flags, list(packets))
        out.append(frame)
        if flags & OPTIONAL:
            self.counters.taint("rx_frames")
            self.counters.taint("ac_tx_frames")
        else:
            self.counters.add("rx_frames")
            self.counters.add("ac_tx_frames")

    def _close_if_empty(self, pw):
        ctx = self.contexts.get(pw)
        if ctx is not None and ctx.empty():
            del self.contexts[pw]

    def _in_order(self, p, out):
        ctx = self.contexts.get(p.pw)
        frame_open = ctx is not None and ctx.partial is not None
        if p.frg in (FRG_WHOLE, FRG_FIRST) and frame_open:
            self.counters.add("rx_drop_frag")
            ctx.partial = None
            frame_open = False
        if p.frg == FRG_WHOLE:
            if p.plen < RUNT_BYTES:
                self.counters.add("rx_drop_runt")
            else:
                self._deliver(p.pw, [p], out)
        elif p.frg == FRG_FIRST:
            if ctx is None:
                ctx = self.contexts.setdefault(p.pw, Context())
            ctx.partial = [p]
        elif not frame_open:
            self.counters.add("rx_drop_frag")
        else:
            ctx.partial.append(p)
            if p.frg == FRG_LAST:
                self._deliver(p.pw, ctx.partial, out)
                ctx.partial = None
        self.advance(p)
        self._join(p.pw, out)

    def _join(self, pw, out):
        ctx = self.contexts.get(pw)
        while ctx is not None:
            seq = self.expected(pw)
            if seq not in ctx.held:
                break
            self._in_order(ctx.held.pop(seq), out)
            ctx = self.contexts.get(pw)
        self._close_if_empty(pw)

    def _give_up(self, pw, out):
        """Ends the context of pw as repeated expiries would, until it holds nothing."""
        ctx = self.contexts.get(pw)
        while ctx is not None and ctx.held:
            ctx.partial = None
            nxt = min(ctx.held, key=lambda s: self.distance(pw, s))
            self.set_expected(pw, nxt)
            self._join(pw, out)
            ctx = self.contexts.get(pw)
        self.contexts.pop(pw, None)

    def _starved(self, p, out):
        """An in-order packet dropped for lack of cells: its number is consumed."""
        self.counters.add("rx_drop_nobuf")
        ctx = self.contexts.get(p.pw)
        if ctx is not None:
            ctx.partial = None
        self.advance(p)
        self._join(p.pw, out)

    def packet(self, p, reserve_drop=False):
        """reserve_drop: the packet met the reserve while it was written (the caller times it)."""
        out = self._packet(p, reserve_drop)
        self.recent.add(p.pw)
        return out

    def _packet(self, p, reserve_drop=False):
        out = []
        if p.plen < 1 or p.nibble != 0:
            self.counters.add("rx_drop_hdr")
            return out
        ctx = self.contexts.get(p.pw)
        if ctx is None and not self.table[p.pw] >> 31:
            self.counters.add("rx_drop_disabled")
            return out
        unnumbered = self.unnumbered(p)
        d = 0 if unnumbered else self.distance(p.pw, p.seq)
        if p.pw in self.uncertain:
            # the number may or may not have been consumed: only a resynchronisation is
            # decided the same way for both
            assert ctx is None and WINDOW < d < SEQ_MOD // 2 - 1, (p.pw, p.seq, d)
            self.uncertain.discard(p.pw)
        if d >= SEQ_MOD // 2:
            self.counters.add("rx_drop_late")
            return out
        if d > WINDOW and ctx is not None:
            self.counters.add("rx_drop_window")
            self._give_up(p.pw, out)
        if d > WINDOW:
            self.counters.add("rx_resync")
            self.set_expected(p.pw, p.seq)
            d = 0
        if d > 0:
            if ctx is not None and p.seq in ctx.held:
                self.counters.add("rx_drop_dup")
            elif p.err:
                self.counters.add("rx_drop_err")
            elif p.frg == FRG_WHOLE and p.plen < RUNT_BYTES:
                self.counters.add("rx_drop_runt")
            else:
                if ctx is None:
                    ctx = self.contexts.setdefault(p.pw, Context())
                ctx.held[p.seq] = p
            return out
        candidate = ctx is None and p.frg == FRG_WHOLE and p.plen >= RUNT_BYTES and not unnumbered
        if p.err:
            self.counters.add("rx_drop_err")
            if candidate:
                # In cut-through the frame is queued at its first cell and ends with
                # ac_tx_err, and its number is consumed.  Right behind another packet of
                # its pseudowire it is stored instead, dropped, and its number stays
                # missing.  A frame whose error arrives with the beat that completes its
                # first cell is stored too; the bench does not time beats, so every frame
                # shorter than two cells may go either way.
                flags = ERR_PREFIX | CUT_CANDIDATE
                if p.pw in self.recent or p.plen < 2 * CELL_BYTES:
                    flags |= OPTIONAL | ALTERNATIVE
                    self.uncertain.add(p.pw)
                else:
                    self.counters.add("ac_tx_frames")
                out.append(Frame(p.pw, merge_segments([p]), True, flags, [p]))
                self.advance(p)
            return out
        if reserve_drop:
            # first and middle fragments stay out of the reserve while packets are held
            assert p.frg in (FRG_FIRST, FRG_MIDDLE), p
            assert any(c.held for c in self.contexts.values()), p
            self._starved(p, out)
            return out
        self._in_order(p, out)
        if candidate and out:
            out[0].flags |= CUT_CANDIDATE
        return out

    def timeout(self, pw):
        """The context of pw expires: give up the gap."""
        out = []
        ctx = self.contexts.get(pw)
        if ctx is None:
            return out
        self.counters.add("rx_timeout")
        ctx.partial = None
        if ctx.held:
            nxt = min(ctx.held, key=lambda s: self.distance(pw, s))
            self.set_expected(pw, nxt)
            self._join(pw, out)
        self._close_if_empty(pw)
        return out


RELEASES = ("1.0", "1.4", "1.5", "1.6")


class Engine:
    def __init__(self, release="1.0"):
        assert release in RELEASES, release
        self.release = release
        self.counters = Counters()
        self.fragmenter = Fragmenter(self.counters)
        self.reassembly = Reassembly(self.counters)
        self.fragmenter.release = release
        self.reassembly.release = release
        self.reserve = DEFAULT_RESERVE

    def core_reset(self):
        self.fragmenter.reset()
        self.reassembly.reset()
        self.counters.clear()
        self.reserve = DEFAULT_RESERVE

    def write(self, addr, data):
        if addr == 0x0008:
            self.reserve = data & 0x3FF
        elif 0x0100 <= addr < 0x0180:
            i = (addr - 0x0100) // 4
            if i < len(COUNTERS):
                self.counters.value[i] = 0
                self.counters.tainted[i] = False
        elif 0x1000 <= addr < 0x2000:
            self.reassembly.write_entry((addr - 0x1000) // 4, data)
        elif 0x2000 <= addr < 0x3000:
            if self.release != "1.0":
                data &= TX_WRITABLE
            self.fragmenter.table[(addr - 0x2000) // 4] = data

    def read(self, addr):
        if addr == 0x0000:
            return 0x50570001
        if addr == 0x0004:
            return 1
        if addr == 0x0008:
            return self.reserve
        if 0x0100 <= addr < 0x0180:
            i = (addr - 0x0100) // 4
            return self.counters.value[i] if i < len(COUNTERS) else 0
        if 0x1000 <= addr < 0x2000:
            return self.reassembly.table[(addr - 0x1000) // 4]
        if 0x2000 <= addr < 0x3000:
            return self.fragmenter.table[(addr - 0x2000) // 4]
        raise ValueError("no model value at 0x%04x" % addr)


def _cli():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    frag = sub.add_parser("fragment", help="print the PSN fragments of one AC frame")
    frag.add_argument("--pw", type=int, default=1)
    frag.add_argument("--len", type=int, required=True, dest="length")
    frag.add_argument("--actual", type=int)
    frag.add_argument("--f8", type=int, default=0)
    frag.add_argument("--seq", type=int, default=0)
    frag.add_argument("--err", action="store_true")
    dec = sub.add_parser("decode", help="list the records of a generated case file")
    dec.add_argument("file")
    args = parser.parse_args()

    if args.command == "fragment":
        engine = Engine()
        engine.fragmenter.table[args.pw] = tx_entry(1, args.f8, args.seq)
        actual = args.actual if args.actual is not None else args.length
        for f in engine.fragmenter.frame(args.pw, args.length, actual, args.err, 1):
            print("pw %d frg %d%d seq %5d bytes %5d..%5d err %d"
                  % (f.pw, f.frg >> 1, f.frg & 1, f.seq, f.off, f.off + f.plen - 1, f.err))
        return 0

    import case_format
    for line in case_format.describe(args.file):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(_cli())
