"""Record layout of the bench's case files (192-bit words, one a line, for $readmemh).

Bits 7:0 hold the opcode; the fields below are packed from bit 8 upward in the order
given, so that short records make short lines.  tb/pwfr_tb.sv unpacks the same layout.
"""

WORD_BITS = 192

LAYOUT = {
    "ahb_write": (0x01, [("data", 32), ("addr", 16)]),
    "ahb_read": (0x02, [("value", 32), ("addr", 16), ("mask", 32)]),
    "ahb_poll": (0x03, [("value", 32), ("addr", 16), ("mask", 32)]),
    "ahb_background": (0x04, [("on", 1)]),
    "ahb_background_addr": (0x05, [("value", 32), ("addr", 16), ("mask", 32)]),
    "ac_frame": (0x10, [("seed", 24), ("actual", 14), ("length", 14), ("pw", 10),
                        ("err", 1), ("exp_first", 16), ("exp_count", 16), ("open", 1)]),
    "psn_packet": (0x11, [("seed", 24), ("off", 14), ("plen", 14), ("seq", 16),
                          ("byte5", 8), ("byte4", 8), ("byte3", 8), ("byte2", 8),
                          ("byte0", 8), ("byte1", 8), ("err", 1), ("exp_ac", 16),
                          ("start_phase", 2)]),
    "expect_psn": (0x20, [("seed", 24), ("off", 14), ("plen", 14), ("seq", 16),
                          ("frg", 2), ("pw", 10), ("err", 1), ("flags", 8),
                          ("frame", 16)]),
    "expect_ac": (0x21, [("pw", 10), ("length", 14), ("err", 1), ("flags", 8),
                         ("segments", 8)]),
    "segment": (0x22, [("seed", 24), ("off", 14), ("length", 14)]),
    "wait": (0x30, [("cycles", 32)]),
    "drain": (0x31, [("idle", 16), ("limit", 32)]),
    "reset": (0x40, [("mask", 4), ("phase", 4), ("ahb_cycle", 8), ("core_cycles", 16),
                     ("hclk_cycles", 16), ("flags", 8), ("data", 32)]),
    "gaps": (0x41, [("psn_rx", 10), ("ac_rx", 10), ("psn_tx", 10), ("ac_tx", 10)]),
    "div_sync": (0x42, [("shift", 2)]),
    "measure": (0x43, [("on", 1), ("window", 16)]),
    "order": (0x44, [("global", 1)]),
    "latency": (0x45, [("report", 1)]),
    "rate": (0x46, [("on", 1), ("min_permille", 10), ("skip", 16)]),
    "note": (0x47, [("number", 32)]),
    "quiet_check": (0x48, [("cycles", 32)]),
    "mark": (0x49, [("which", 8)]),
    "ahb_pipeline": (0x4A, [("on", 1)]),
    "test_clock_read": (0x4B, [("value", 32), ("addr", 16), ("mask", 32)]),
    "psn_late": (0x50, [("beat", 8), ("edges", 8)]),
    "psn_tx_busy": (0x4E, [("on", 1)]),
    "end": (0xFF, []),
}

OPCODE_NAME = {op: name for name, (op, _) in LAYOUT.items()}

RESET_CORE = 1
RESET_PSN = 2
RESET_AC = 4
RESET_AHB = 8
RESET_DIV_SYNC_AFTER = 1
RESET_WINDOW = 2
RESET_AHB_WRITE = 4
ANY_PHASE = 0xF
NO_AHB_CYCLE = 0xFF
NO_FRAME = 0xFFFF


def pack(name, **fields):
    op, layout = LAYOUT[name]
    word = op
    pos = 8
    for fname, width in layout:
        value = int(fields.pop(fname, 0))
        if value < 0 or value >= 1 << width:
            raise ValueError("%s.%s = %d does not fit %d bits" % (name, fname, value, width))
        word |= value << pos
        pos += width
    if fields:
        raise ValueError("%s has no field %s" % (name, ", ".join(fields)))
    if pos > WORD_BITS:
        raise ValueError("%s is too wide" % name)
    return "%x" % word


def unpack(line):
    word = int(line, 16)
    op = word & 0xFF
    name = OPCODE_NAME[op]
    fields = {}
    pos = 8
    for fname, width in LAYOUT[name][1]:
        fields[fname] = (word >> pos) & ((1 << width) - 1)
        pos += width
    return name, fields


def describe(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            line = line.split("//")[0].strip()
            if not line:
                continue
            name, fields = unpack(line)
            text = " ".join("%s=%d" % item for item in fields.items())
            yield "%5d %-20s %s" % (number, name, text)
