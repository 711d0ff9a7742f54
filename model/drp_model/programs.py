# ============================================================================
# programs.py : header-rewrite and stress programs of the tile
# ============================================================================

import random

from . import records as rec


class Program:
    """Context table, bank preloads and operand registers of one program."""

    def __init__(self, name, entry, contexts, elements, banks=None, opregs=None):
        self.name = name
        self.entry = entry
        self.contexts = dict(contexts)
        self.elements = {key: dict(value) for key, value in elements.items()}
        self.banks = dict(banks or {})
        self.opregs = dict(opregs or {})

    @property
    def in_use(self):
        return sorted(self.contexts)

    def control_records(self):
        return [rec.control_record(context, rec.control_word(**fields))
                for context, fields in sorted(self.contexts.items())]

    def element_records(self):
        records = []
        for (context, element), fields in sorted(self.elements.items()):
            if rec.is_me(element):
                word = rec.me_word(**fields)
            else:
                word = rec.pe_word(**fields)
            records.append(rec.element_record(context, element, word))
        return records

    def bank_records(self):
        records = []
        for element, words in sorted(self.banks.items()):
            for address, value in enumerate(words):
                if value is not None:
                    records += rec.bank_records(element, address, value)
        return records

    def opreg_records(self):
        records = []
        for element, values in sorted(self.opregs.items()):
            for register, value in enumerate(values):
                if value is not None:
                    records.append(rec.opreg_record(element, register, value))
        return records

    def start(self):
        return rec.start_record(self.entry, self.in_use)

    def load(self, halt_first=True, preload=True):
        """Records that load the program into a halted tile and start it."""
        records = [rec.halt_record()] if halt_first else []
        records += self.control_records() + self.element_records()
        if preload:
            records += self.bank_records() + self.opreg_records()
        return records + [self.start()]


# ----------------------------------------------------------------------------
# Header rewrite
# ----------------------------------------------------------------------------

WAIT, STREAM = 0, 1
LAST_DETECTOR = 5
REWRITE_MASK = (0, 1, 2, 3, 4, LAST_DETECTOR, 6, 10)


def rewrite_program(dst_mac=0x0A1B2C3D4E5F, src_mac=0x02AABBCCDDEE):
    """Rewrites both MAC addresses, decrements the TTL and updates the checksum.

    The MAC addresses are given as they appear on the wire, first byte in the
    most significant position.
    """
    header = [(dst_mac >> (8 * (5 - k))) & 0xFF for k in range(6)]
    header += [(src_mac >> (8 * (5 - k))) & 0xFF for k in range(6)]
    word0 = sum(header[k] << (8 * k) for k in range(8))
    word1 = sum(header[8 + k] << (8 * k) for k in range(4))

    contexts = {
        WAIT: dict(flag_sel=rec.IN_AND_OUT, next_set=STREAM, next_clear=WAIT,
                   mask=0, feed=0, wait=1, start=1),
        STREAM: dict(flag_sel=LAST_DETECTOR, next_set=WAIT, next_clear=STREAM,
                     mask=rec.mask_of(REWRITE_MASK), feed=1),
    }
    elements = {
        # Row 0: MAC addresses from bank words 0 and 1, checksum high byte + 1
        (STREAM, 3): dict(mode=rec.INDEX, base=0, all=1),
        (STREAM, 0): dict(op=rec.PASSA, index=0, s_mask=0xFF),
        (STREAM, 1): dict(op=rec.PASSA, index=1, s_mask=0x0F),
        (STREAM, 2): dict(op=rec.ADD, index=3, a_byte=0, b_src=rec.B_REG, b_reg=0,
                          d_byte=0, alu_merge=1),
        # Row 1: TTL - 1, checksum low byte + carry, end of packet
        (STREAM, 4): dict(op=rec.SUB, index=2, a_byte=6, b_src=rec.B_REG, b_reg=0,
                          d_byte=6, alu_merge=1),
        (STREAM, LAST_DETECTOR): dict(op=rec.PASSA, all=1, flag_sel=rec.PE_LAST,
                                      count=1),
        (STREAM, 6): dict(op=rec.ADC, index=3, a_byte=1, b_src=rec.B_ZERO,
                          d_byte=1, alu_merge=1),
        # Row 2: end-around carry into the high byte
        (STREAM, 10): dict(op=rec.ADC, index=3, a_byte=0, b_src=rec.B_ZERO,
                           d_byte=0, alu_merge=1),
    }
    banks = {3: [word0, word1] + [None] * 6}
    opregs = {2: [1, None, None, None], 4: [1, None, None, None]}
    return Program("rewrite", WAIT, contexts, elements, banks, opregs)


def rewrite_reference(frame, program):
    """Expected frame after the rewrite, computed on bytes."""
    out = bytearray(frame)
    header = []
    for word in program.banks[3][:2]:
        header += [(word >> (8 * k)) & 0xFF for k in range(8)]
    for k in range(min(12, len(out))):
        out[k] = header[k]
    if len(out) > 22:
        out[22] = (out[22] - 1) & 0xFF
    if len(out) > 25:
        high = out[24] + 1
        low = out[25] + (high >> 8)
        out[24] = (high + (low >> 8)) & 0xFF
        out[25] = low & 0xFF
    return bytes(out)


def ipv4_frame(rng, length):
    """An Ethernet frame carrying IPv4 with random addresses and payload."""
    frame = bytearray(rng.getrandbits(8) for _ in range(length))
    if length >= 34:
        frame[12:14] = b"\x08\x00"
        frame[14] = 0x45
    return bytes(frame)


# ----------------------------------------------------------------------------
# Stress
# ----------------------------------------------------------------------------

STRESS_CONTEXTS = 4
STRESS_UNTOUCHED_BYTE = 7


def stress_program(seed=7):
    """Four contexts in rotation, one a cycle, every element enabled.

    Byte 7 of every word passes untouched, so a result can be checked there.
    """
    rng = random.Random(seed)
    everything = rec.mask_of(range(rec.ELEMENTS))
    contexts = {}
    for context in range(STRESS_CONTEXTS):
        contexts[context] = dict(flag_sel=rec.ALWAYS,
                                 next_set=(context + 1) % STRESS_CONTEXTS,
                                 next_clear=context, mask=everything,
                                 feed=1, start=1)
    me_modes = {
        3:  [(rec.RANDOM, 0), (rec.STRIDE, 1), (rec.RANDOM, 0), (rec.INDEX, 1)],
        7:  [(rec.FIFO, 1), (rec.RANDOM, 0), (rec.FIFO, 0), (rec.RANDOM, 0)],
        11: [(rec.RANDOM, 0), (rec.RANDOM, 1), (rec.STRIDE, 0), (rec.RANDOM, 0)],
    }
    elements = {}
    for context in range(STRESS_CONTEXTS):
        for element, modes in me_modes.items():
            mode, write = modes[context]
            elements[(context, element)] = dict(
                mode=mode, base=rng.randrange(8), stride=rng.randrange(1, 8),
                write=write, all=1, flag_sel=rng.randrange(4),
                count=rng.randrange(16))
        for element in rec.PE_ELEMENTS:
            op = rng.choice([rec.ADD, rec.ADC, rec.SUB, rec.XOR, rec.AND, rec.OR,
                             rec.SHL, rec.SHR, rec.MIN, rec.MAX])
            elements[(context, element)] = dict(
                op=op, a_byte=rng.randrange(8), b_src=rng.randrange(3),
                b_reg=rng.randrange(4), b_byte=rng.randrange(8),
                d_byte=rng.randrange(7), alu_merge=1,
                s_mask=rng.randrange(128), s_src=rng.randrange(2), all=1,
                reg_write=rng.randrange(2), w_reg=rng.randrange(4),
                flag_sel=rng.randrange(4), count=rng.randrange(16))
    banks = {me: [rng.getrandbits(64) for _ in range(8)] for me in rec.ME_ELEMENTS}
    opregs = {pe: [rng.getrandbits(8) for _ in range(4)] for pe in rec.PE_ELEMENTS}
    return Program("stress", 0, contexts, elements, banks, opregs)
