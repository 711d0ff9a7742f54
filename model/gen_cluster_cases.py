#!/usr/bin/env python3
# ============================================================================
# gen_cluster_cases.py : writes the cluster testbench case files
# ============================================================================

import argparse
import contextlib
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from drp_model import records as rec                                  # noqa: E402
from drp_model.cluster import (Cluster, descriptor, packet_beats,     # noqa: E402
                               reset_tile, words_of_bytes, KIND_DATA, KIND_CONFIG)
from drp_model.programs import (Program, rewrite_program,             # noqa: E402
                                rewrite_reference, stress_program, ipv4_frame,
                                STRESS_UNTOUCHED_BYTE, LAST_DETECTOR)
from drp_model.tile import Tile, Undefined                            # noqa: E402
from drp_model import tile as tile_model                              # noqa: E402

# ----------------------------------------------------------------------------
# Script steps, as the testbench reads them
# ----------------------------------------------------------------------------

OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_SYNC = 3
OP_CFG_CHECK = 4
OP_CORE_RESET = 5
OP_FAB_RESET = 6
OP_TX_MODE = 7
OP_RX_GAPS = 8
OP_TX_INSIDE = 9
OP_WINDOW = 10
OP_FIGURE = 11
OP_TIMEOUT = 12
OP_TX_PAUSE = 13
OP_RESET_PAIR = 14
OP_TWINS = 15

TX_ALWAYS = 0
TX_RANDOM = 1

PIN_CORE = 0
PIN_FABRIC = 1

CORE_PERIOD_PS = 1176
FAB_PERIOD_PS = 2000
SYNC_LIMIT = 10000
SEGMENTS = 255

ALL_TILES = 0xFF

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "tests", "cases", "cluster")


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    """A script for the testbench, with the model run alongside it."""

    def __init__(self, name, title, seed, tile_options=None):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.cluster = Cluster(tile_options)
        self.steps = []
        self.running = {}
        self.program = rewrite_program()

    def step(self, op, a=0, b=0, beat=(0, 0, False)):
        if not 0 <= a < (1 << 24) or not 0 <= b < (1 << 32):
            raise ValueError(f"argument out of range in step {op}")
        self.steps.append((op, a, b, beat))

    # Packets

    def beats(self, beats, gap=0):
        for number, beat in enumerate(beats):
            self.step(OP_BEAT, gap if number == 0 else 0, 0, beat)
            self.cluster.rx_beat(*beat)

    def data(self, payload, gap=0, length=None, reserved=0):
        head = descriptor(KIND_DATA, 0, len(payload) if length is None else length, reserved)
        before = self.cluster.result_packets
        tile = self.cluster.rotation
        self.beats(packet_beats(head, payload), gap)
        self.check_rewrite(tile, payload, before)

    def frame(self, length, gap=0, reserved=None):
        payload = ipv4_frame(self.rng, length)
        if reserved is None:
            reserved = self.rng.getrandbits(60) if self.rng.random() < 0.3 else 0
        self.data(payload, gap, reserved=reserved)

    def config(self, tiles, records, gap=0, length=None):
        payload = b"".join(record.to_bytes(8, "little") for record in records)
        head = descriptor(KIND_CONFIG, tiles, len(payload) if length is None else length)
        self.beats(packet_beats(head, payload), gap)

    def other(self, kind, payload, tiles=0):
        self.beats(packet_beats(descriptor(kind, tiles, len(payload)), payload))

    # Cross-check of the tile model against the byte-level rewrite

    def check_rewrite(self, tile, payload, before):
        if self.running.get(tile) != "rewrite" or self.cluster.result_packets == before:
            return
        expected = rewrite_reference(payload, self.program)
        got = bytearray()
        for beat in self.cluster.results:
            if beat.packet != before:
                continue
            for lane in range(4):
                for k in range(8):
                    if (beat.keep >> (8 * lane + k)) & 1:
                        got.append((beat.data >> (64 * lane + 8 * k)) & 0xFF)
        # The byte-level reference leaves a lone checksum byte alone, where
        # the tile edits byte 24 of a 25-byte frame.
        if len(payload) == 25:
            return
        if len(payload) and bytes(got) != expected:
            raise AssertionError(f"{self.name}: tile model and rewrite reference differ "
                                 f"on a {len(payload)}-byte frame")

    # Programs

    def load(self, program, tiles, records=None):
        self.config(tiles, records if records is not None else program.load())
        for tile in range(8):
            if (tiles >> tile) & 1:
                self.running[tile] = program.name
                mask = 1 << STRESS_UNTOUCHED_BYTE if program.name == "stress" else 0xFF
                self.cluster.compare_mask(tile, mask)

    def start(self, tiles, program=None):
        program = program or self.program
        self.config(tiles, [program.start()])
        for tile in range(8):
            if (tiles >> tile) & 1:
                self.running[tile] = program.name

    def halt(self, tiles):
        self.config(tiles, [rec.halt_record()])
        for tile in range(8):
            if (tiles >> tile) & 1:
                self.running[tile] = "halted"

    def after_reset(self):
        for tile in range(8):
            self.running[tile] = "halted"

    # Testbench controls

    def sync(self, limit=SYNC_LIMIT):
        self.step(OP_SYNC, len(self.cluster.results), limit)

    def cfg_check(self, delay=400):
        self.step(OP_CFG_CHECK, self.cluster.cfg_error(), delay)

    def idle(self, cycles):
        self.step(OP_IDLE, cycles)

    def core_reset(self, delay_ps, width_ps):
        self.step(OP_CORE_RESET, delay_ps, width_ps)
        self.cluster.core_reset()
        self.after_reset()

    def fab_reset(self, delay_ps, width_ps):
        self.step(OP_FAB_RESET, delay_ps, width_ps)
        self.cluster.fab_reset()
        self.after_reset()

    def reset_pair(self, first, second, delay_ps, first_width_ps, offset_ps=0,
                   second_width_ps=0, calibrate=False, after_release=False):
        """Two reset pulses, the second placed against the close of the
        first one's sequence, followed by the packet held at rx across them.

        With second None there is one pulse. A calibrating step measures the
        close for pulses of the first kind, and later steps place their
        second pulse offset_ps from it. With after_release the offset counts
        from the first pulse's release instead. The packet's beats follow
        this step, and the model sees them after both resets.
        """
        flags = first | (int(second or 0) << 1) | (int(second is not None) << 2) \
            | (int(calibrate) << 3) | (int(after_release) << 4)
        fields = flags | (delay_ps << 32) | (first_width_ps << 64) \
            | ((offset_ps & 0xFFFFFFFF) << 96) | (second_width_ps << 128)
        self.step(OP_RESET_PAIR, 0, 0, (fields, 0, False))
        self.pair_step = len(self.steps) - 1
        for kind in (first, second):
            if kind == PIN_CORE:
                self.cluster.core_reset()
            elif kind == PIN_FABRIC:
                self.cluster.fab_reset()
        self.after_reset()

    def held_packet(self, payload):
        """The packet of the last reset pair, its beat count in that step."""
        head = descriptor(KIND_DATA, 0, len(payload))
        beats = packet_beats(head, payload)
        op, _, b, beat = self.steps[self.pair_step]
        self.steps[self.pair_step] = (op, len(beats), b, beat)
        before = self.cluster.result_packets
        tile = self.cluster.rotation
        self.beats(beats)
        self.check_rewrite(tile, payload, before)

    def twins(self, first, second):
        """Results first and second must leave tx with equal data."""
        self.step(OP_TWINS, first, second)

    def tx_mode(self, mode, probability=256):
        self.step(OP_TX_MODE, mode, probability)

    def tx_pause(self, cycles):
        self.step(OP_TX_PAUSE, cycles)

    def rx_gaps(self, probability):
        self.step(OP_RX_GAPS, probability)

    def tx_inside(self, limit=20000):
        self.step(OP_TX_INSIDE, limit)

    def window(self):
        self.step(OP_WINDOW)

    def figure(self, frame_bytes=0):
        self.step(OP_FIGURE, 0, frame_bytes)

    def timeout(self, microseconds):
        self.step(OP_TIMEOUT, microseconds)

    # Files

    def write(self, folder):
        if self.cluster.segment >= SEGMENTS:
            raise ValueError("more resets in one case than the testbench keeps")
        os.makedirs(folder, exist_ok=True)
        script = os.path.join(folder, f"{self.name}.script.hex")
        expect = os.path.join(folder, f"{self.name}.expect.hex")
        with open(script, "w") as handle:
            handle.write(banner(f"{self.name}.script.hex", "rx script, generated by "
                                "model/gen_cluster_cases.py"))
            for op, a, b, (data, keep, last) in self.steps + [(OP_END, 0, 0, (0, 0, False))]:
                value = (op << 376) | (a << 352) | (b << 320) | (int(last) << 288) \
                    | (keep << 256) | data
                handle.write(f"{value:096x}\n")
        with open(expect, "w") as handle:
            handle.write(banner(f"{self.name}.expect.hex", "tx results, generated by "
                                "model/gen_cluster_cases.py"))
            for beat in self.cluster.results:
                if beat.segment >= 0xFF:
                    raise ValueError("too many resets in one case")
                value = ((beat.packet & 0xFFFF) << 336) | (beat.segment << 328) \
                    | (int(beat.error) << 321) | (int(beat.last) << 320) \
                    | (beat.compare << 288) | (beat.keep << 256) | beat.data
                handle.write(f"{value:088x}\n")
        beats = sum(1 for step in self.steps if step[0] == OP_BEAT)
        return beats, len(self.cluster.results)


def banner(name, description):
    rule = "// " + "=" * 76 + "\n"
    return f"{rule}// {name} : {description}\n{rule}"


# ----------------------------------------------------------------------------
# Common sequences
# ----------------------------------------------------------------------------

def load_rewrite(case, tiles=ALL_TILES):
    """Loads the rewrite program and waits for one result from every tile."""
    case.load(case.program, tiles)
    for _ in range(8):
        case.frame(64)
    case.sync()


def frames(case, count, lengths, gap=0):
    for _ in range(count):
        case.frame(case.rng.choice(lengths), gap)


def restart(case, errors=9):
    """Data ahead of the start packet, then the program resumes."""
    for _ in range(errors):
        case.frame(case.rng.choice((64, 64, 110, 8)))
    case.start(ALL_TILES)
    frames(case, 10, (64, 72, 110, 200))
    case.sync()
    case.cfg_check()


# ----------------------------------------------------------------------------
# Random programs whose results do not depend on timing
# ----------------------------------------------------------------------------

PAIRS = 2
PHASES = 11
CHAIN_PACKETS = 12


def random_stream(rng, stream, accumulators, exit_element, words):
    """Control fields and element words of one random streaming context.

    The context ends on the last word, seen by the link (exit_element None)
    or by an element that counts last words, or counts every word of
    packets that are all words long.
    """
    # Half the contexts use one row alone, so its edits reach the output
    if rng.random() < 0.5:
        mask = rng.choice((0x00F, 0x0F0, 0xF00)) & (rng.getrandbits(4) * 0x111 | 0x888)
    else:
        mask = rng.getrandbits(rec.ELEMENTS) | rng.choice((0xFFF, 0x777, 0x888, 0))
    loop = rng.random() < 0.15 and (exit_element is None or exit_element < 4)
    if loop:
        mask &= 0x00F
    if exit_element is not None:
        mask |= 1 << exit_element
    elements = {}
    for element in range(rec.ELEMENTS):
        if rec.is_me(element):
            elements[(stream, element)] = dict(
                mode=rng.randrange(8), base=rng.randrange(8), stride=rng.randrange(8),
                write=int(rng.random() < 0.4), all=int(rng.random() < 0.6),
                index=rng.randrange(6), flag_sel=rng.randrange(4), count=rng.randrange(3))
            continue
        elements[(stream, element)] = dict(
            op=rng.randrange(16), a_byte=rng.randrange(8),
            a_src=int(accumulators and rng.random() < 0.3),
            b_src=rng.randrange(4), b_reg=rng.randrange(4), b_byte=rng.randrange(8),
            d_byte=rng.randrange(8), alu_merge=int(rng.random() < 0.8),
            s_mask=rng.getrandbits(8) if rng.random() < 0.5 else 0,
            s_src=rng.randrange(2), index=rng.choice((0, 1, 2, 3, 4, 8, 15)),
            all=int(rng.random() < 0.5), reg_write=rng.randrange(2), w_reg=rng.randrange(4),
            flag_sel=rng.randrange(4), count=rng.randrange(4))

    exit_flag = rec.IN_LAST_TAKEN
    if exit_element is not None:
        fields = elements[(stream, exit_element)]
        if rng.random() < 0.5 or words > 15:
            fields.update(all=1, flag_sel=3, count=rng.randrange(2))
        elif rec.is_me(exit_element):
            fields.update(all=1, write=1, mode=rng.choice((rec.FIXED, rec.INDEX, rec.STRIDE)),
                          flag_sel=2, count=words)
        else:
            fields.update(all=1, flag_sel=2, count=words)
        exit_flag = exit_element
    control = dict(flag_sel=exit_flag, next_clear=stream, mask=mask, feed=1, loop=int(loop))
    return control, elements


def passing_stream(stream):
    """A streaming context with every element off."""
    return dict(flag_sel=rec.IN_LAST_TAKEN, next_clear=stream, mask=0, feed=1), {}


def ring_program(order, streams, wait_flags, banks, opregs):
    """Wait and streaming pairs in a ring, so packet k runs in pair k % PAIRS."""
    contexts = {}
    elements = {}
    for pair in range(PAIRS):
        wait, stream = order[2 * pair], order[2 * pair + 1]
        control, words = streams[pair]
        contexts[wait] = dict(flag_sel=wait_flags[pair], next_set=stream, next_clear=wait,
                              mask=0, feed=0, wait=1, start=1)
        contexts[stream] = dict(control, next_set=order[(2 * pair + 2) % len(order)])
        elements.update(words)
    return Program("random", order[0], contexts, elements, banks, opregs)


def tile_results(tile, items, rng=None, limit=200000):
    """Results of a tile fed whole packets, each when the tile is idle.

    With rng, words arrive with random gaps, the output is back-pressured and
    the tile waits a random time after each packet.
    """
    results = []
    cycles = 0
    for payload, cfg in items:
        words = [(word, keep, int(number == len(payload) - 1))
                 for number, (word, keep) in enumerate(payload)]
        current = []
        settle = None
        while settle is None or settle > 0:
            cycles += 1
            if cycles > limit:
                return None
            offer = words[0] if words and (rng is None or rng.random() < 0.6) else None
            ready = 1 if rng is None or rng.random() < 0.6 else 0
            taken_in, taken_out = tile.edge(
                in_valid=int(offer is not None), in_data=offer[0] if offer else 0,
                in_keep=offer[1] if offer else 0, in_last=offer[2] if offer else 0,
                in_cfg=cfg, out_ready=ready)
            if taken_in:
                words.pop(0)
            if taken_out is not None:
                current.append(taken_out)
            if settle is not None:
                settle -= 1
            elif (current and current[-1][2]) or (cfg and not words and not tile.in_buf
                                                   and not tile.in_pipe):
                settle = 8 + (rng.randrange(8) if rng else 0)
        if not cfg:
            results.append(current)
    return results


def program_items(program, payloads, first):
    records = program.load(halt_first=first, preload=first)
    items = [([(record, 0xFF) for record in records], 1)]
    return items + [(payload, 0) for payload in payloads]


def lasting_state(tile):
    """State that a start command leaves alone."""
    return (tile.bank, tile.opreg, tile.acc)


def defined(tile):
    """False when an undefined byte, never seen at the output, has reached a
    bank or an operand register, where a later program would find it."""
    for bank in tile.bank:
        for word in bank:
            if None in word:
                return False
    return all(None not in tile.opreg[element] for element in rec.PE_ELEMENTS)


def stable(tile, items):
    """True when the results, and the state that later programs find, do not
    change with the timing inside a packet.

    The tile is idle, so buffer depths and latencies can be changed on copies.
    """
    try:
        reference_tile = copy.deepcopy(tile)
        reference = tile_results(reference_tile, items)
        if reference is None or not defined(reference_tile):
            return False
        for seed in range(4):
            rng = random.Random(seed)
            trial = copy.deepcopy(tile)
            trial.in_depth = rng.choice((2, 4, 8))
            trial.out_depth = rng.choice((4, 8, 16))
            trial.in_latency = rng.choice((1, 2))
            trial.out_latency = rng.choice((1, 2))
            if tile_results(trial, items, rng) != reference:
                return False
            if lasting_state(trial) != lasting_state(reference_tile):
                return False
    except Undefined:
        return False
    return True


def random_payloads(rng, count):
    """Payloads for a ring program, with one word count in each pair."""
    words = [rng.choice((1, 1, 2, 3, 5, 8, 9, 12, 15, 17, 25)) for _ in range(PAIRS)]
    payloads = []
    for number in range(count):
        size = words[number % PAIRS]
        length = 8 * (size - 1) + rng.randrange(1, 9)
        payloads.append(bytes(rng.getrandbits(8) for _ in range(length)))
    return payloads, words


def bank_chain_program(order, bases, column, lane):
    """Every word passes the three banks: each ME writes the row's input word
    under its keep bits at index + base, and one PE of one row puts out the
    old word it read there, with its own inverted byte in one lane. Pair k
    shows the bank of row k. The last pair has every element off, so a
    packet in it must leave the banks alone.
    """
    contexts = {}
    elements = {}
    for pair in range(4):
        wait, stream = order[2 * pair], order[2 * pair + 1]
        contexts[wait] = dict(flag_sel=rec.IN_AND_OUT, next_set=stream, next_clear=wait,
                              mask=0, wait=1, start=1)
        contexts[stream] = dict(flag_sel=rec.IN_LAST_TAKEN, next_set=order[(2 * pair + 2) % 8],
                                next_clear=stream, mask=0, feed=1)
        if pair == 3:
            continue
        shown = 4 * pair + column
        contexts[stream]["mask"] = 0x888 | (1 << shown)
        for row in range(3):
            elements[(stream, 4 * row + 3)] = dict(mode=rec.INDEX, base=bases[row], write=1,
                                                   all=1)
        elements[(stream, shown)] = dict(op=rec.NOTA, a_byte=(lane + pair) % 8,
                                         d_byte=(lane + pair) % 8, alu_merge=1, s_mask=0xFF,
                                         all=1)
    return Program("chain", order[0], contexts, elements)


def stable_program(rng, tile, order, accumulators, payloads, first, exits, words):
    """A ring program built one streaming context at a time.

    The first program halts the tile and preloads banks and operand
    registers. Later ones load beside the running program and replace it.
    """
    wait_flags = [rng.choice((rec.IN_AND_OUT, rec.IN_AVAIL, rec.IN_AND_OUT))
                  for _ in range(PAIRS)]
    banks = opregs = None
    if first:
        banks = {me: [rng.getrandbits(64) for _ in range(8)] for me in rec.ME_ELEMENTS}
        opregs = {pe: [rng.getrandbits(8) for _ in range(4)] for pe in rec.PE_ELEMENTS}
    streams = [passing_stream(order[2 * pair + 1]) for pair in range(PAIRS)]
    for pair in range(PAIRS):
        for _ in range(400):
            trial = list(streams)
            trial[pair] = random_stream(rng, order[2 * pair + 1], accumulators, exits[pair],
                                       words[pair])
            program = ring_program(order, trial, wait_flags, banks, opregs)
            if stable(tile, program_items(program, payloads, first)):
                streams = trial
                break
        else:
            raise RuntimeError("no stable random context found")
    return ring_program(order, streams, wait_flags, banks, opregs)


# ----------------------------------------------------------------------------
# Directed programs that decide on one flag
# ----------------------------------------------------------------------------

CARRY_ELEMENT = 10


def carry_exit_program():
    """A stream context that leaves on the carry out of PE 10's ADC.

    PE 6 adds bytes 3 and 4 and passes its carry down the column, and PE 10
    adds bytes 0 and 1 and that carry into byte 2. Only the last word of a
    packet carries out of PE 10, so a lost carry keeps the stream context
    and the tile's next packet waits for ever.
    """
    wait, stream = 5, 9
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=stream, next_clear=wait, mask=0,
                   wait=1, start=1),
        stream: dict(flag_sel=CARRY_ELEMENT, next_set=wait, next_clear=stream,
                     mask=rec.mask_of((6, CARRY_ELEMENT)), feed=1),
    }
    elements = {
        (stream, 6): dict(op=rec.ADD, a_byte=3, b_src=rec.B_WORD, b_byte=4, all=1),
        (stream, CARRY_ELEMENT): dict(op=rec.ADC, a_byte=0, b_src=rec.B_WORD, b_byte=1,
                                      d_byte=2, alu_merge=1, all=1,
                                      flag_sel=rec.PE_CARRY, count=1),
    }
    return Program("carry", wait, contexts, elements)


def carry_payload(rng, words, chained):
    """Words for the carry exit program. The last carries out of PE 10, by
    the column carry alone when chained is set."""
    payload = bytearray()
    for number in range(words):
        word = bytearray(rng.getrandbits(8) for _ in range(8))
        if number < words - 1:
            carry = int(word[3] + word[4] > 255)
            word[0] = min(word[0], 255 - carry)
            room = 255 - carry - word[0]
            word[1] = room if rng.random() < 0.5 else rng.randrange(room + 1)
            payload += word
            continue
        if chained:
            word[3] = rng.randrange(128, 256)
            word[4] = rng.randrange(256 - word[3], 256)
            word[1] = 255 - word[0]
        else:
            word[0] = rng.randrange(1, 256)
            word[1] = rng.randrange(256 - word[0], 256)
        payload += word[:rng.randrange(5, 9)]
    return bytes(payload)


def avail_program():
    """Two feeding contexts that each choose the next on in_avail.

    Each marks the words it feeds in a byte of its own, and between two
    feeds a context that feeds nothing returns to the wait context once the
    last word is fed. The marks follow in_avail cycle by cycle, so this
    program rests on the tile's four-word input buffer and on words that
    reach the tile in every cycle, as they do while rx has no gaps. The
    random programs keep clear of both.
    """
    wait, first, between, turn, second = 0, 1, 2, 3, 4
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=first, next_clear=wait, mask=0,
                   wait=1, start=1),
        first: dict(flag_sel=rec.IN_AVAIL, next_set=between, next_clear=turn,
                    mask=rec.mask_of((0,)), feed=1),
        between: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=first, mask=0),
        turn: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=second, mask=0),
        second: dict(flag_sel=rec.IN_AVAIL, next_set=between, next_clear=turn,
                     mask=rec.mask_of((1,)), feed=1),
    }
    elements = {
        (first, 0): dict(op=rec.ADD, a_byte=0, b_src=rec.B_REG, b_reg=0, d_byte=0,
                         alu_merge=1, all=1),
        (second, 1): dict(op=rec.ADD, a_byte=1, b_src=rec.B_REG, b_reg=0, d_byte=1,
                          alu_merge=1, all=1),
    }
    opregs = {0: [1, None, None, None], 1: [1, None, None, None]}
    return Program("avail", wait, contexts, elements, None, opregs)


def directed_programs(case, rng):
    """Rounds of one packet a tile for each directed program."""
    case.rx_gaps(0)
    case.tx_mode(TX_ALWAYS)
    case.load(carry_exit_program(), ALL_TILES)
    for _ in range(2):
        for _ in range(8):
            case.data(carry_payload(rng, rng.choice((1, 2, 3, 5, 8)), rng.random() < 0.5))
        case.sync(3000)
    case.load(avail_program(), ALL_TILES)
    for _ in range(3):
        for _ in range(8):
            case.data(bytes(rng.getrandbits(8) for _ in range(rng.choice((17, 24, 31, 57)))))
        case.sync(3000)
    case.cfg_check()


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_rewrite():
    case = Case("rewrite", "header rewrite at the fabric rate", 11)
    case.timeout(15)
    load_rewrite(case)

    # Steady stream of 64-byte frames
    frames(case, 40, (64,))
    case.window()
    frames(case, 400, (64,))
    case.figure()
    frames(case, 12, (64,))
    case.sync()

    # Gaps, back-pressure and mixed lengths
    case.rx_gaps(48)
    case.tx_mode(TX_RANDOM, 150)
    frames(case, 60, (46, 60, 64, 64, 65, 100, 110, 128, 256, 600))
    case.sync()
    case.rx_gaps(0)
    case.tx_mode(TX_ALWAYS)
    case.cfg_check()
    return case


def case_rate():
    case = Case("rate", "rate for each frame size", 12)
    case.timeout(40)
    load_rewrite(case)

    # Each window opens in steady state, because the rate falls as the rx
    # FIFO and the queues fill.
    sizes = (
        # No queue fills at 64 bytes, where the cluster keeps up with rx,
        # and six packets are in flight from the sixth frame.
        (64, 24, 120),
        # At 128 bytes the merger falls behind, and the egress queues fill
        # until ten packets are in flight, from about frame 75.
        (128, 96, 64),
        # The first 1,500-byte frame waits behind the 128-byte backlog. From
        # the second, the rx FIFO and the ingress queue being written stay
        # full, and eight frames reach every tile once.
        (1500, 2, 8),
        # Long frames leave no backlog, so one frame fills the queues. An
        # outer tile passes a long result at eight words in nine cycles, so
        # the four frames must reach two outer and two inner tiles, as any
        # four in a row do.
        (9000, 1, 4),
    )
    for length, warm, measured in sizes:
        frames(case, warm, (length,))
        case.window()
        frames(case, measured, (length,))
        case.figure(length)
    frames(case, 2, (64,))
    case.sync(30000)
    return case


def case_stress():
    case = Case("stress", "full load, stress program on every tile", 13)
    case.timeout(15)
    case.load(stress_program(), ALL_TILES)
    frames(case, 560, (64,))
    case.sync()
    case.cfg_check()
    return case


def case_idle():
    case = Case("idle", "programs started and waiting, no packets", 14)
    case.timeout(12)
    case.load(case.program, ALL_TILES)
    case.idle(1500)
    case.cfg_check()
    return case


def case_two_tiles():
    case = Case("two_tiles", "stress on two tiles, six waiting", 15)
    case.timeout(12)
    case.load(case.program, 0xFC)
    case.load(stress_program(), 0x03)
    case.idle(1500)
    case.cfg_check()
    return case


def case_core_reset():
    case = Case("core_reset", "core reset in mid-traffic", 16)
    case.timeout(25)
    load_rewrite(case)

    # One-cycle pulse, the next packet waiting through the reset
    case.tx_mode(TX_RANDOM, 200)
    frames(case, 20, (64, 110, 300))
    case.core_reset(1, CORE_PERIOD_PS)
    restart(case)

    # rx stopped at beat 3 of 6
    frames(case, 12, (64, 110))
    stopped = packet_beats(descriptor(KIND_DATA, 0, 184), ipv4_frame(case.rng, 184))
    case.beats(stopped[:3])
    case.core_reset(700, 20 * CORE_PERIOD_PS)
    case.idle(10)
    case.beats(stopped[3:])
    restart(case)

    # tx_ready low across the reset, with a result open on tx
    case.tx_mode(TX_ALWAYS)
    frames(case, 4, (1500,))
    case.tx_inside()
    case.core_reset(300, CORE_PERIOD_PS)
    case.idle(40)
    case.tx_mode(TX_ALWAYS)
    restart(case)

    # One-cycle pulses at several phases against both clocks
    case.tx_mode(TX_RANDOM, 180)
    for phase in (250, 530, 880, 1130, 1460):
        frames(case, 10, (64, 65, 110))
        case.core_reset(phase, CORE_PERIOD_PS)
        restart(case, 3)

    # A reset in the middle of a packet with the beat waiting through it
    case.tx_mode(TX_ALWAYS)
    frames(case, 6, (64,))
    middle = packet_beats(descriptor(KIND_DATA, 0, 120), ipv4_frame(case.rng, 120))
    case.beats(middle[:2])
    case.core_reset(90, 3 * CORE_PERIOD_PS)
    case.beats(middle[2:])
    restart(case)

    # Every tile holds packets that cannot leave
    case.tx_pause(3000)
    frames(case, 16, (64, 56))
    case.core_reset(330, 2 * CORE_PERIOD_PS)
    case.tx_pause(0)
    restart(case)

    # A second pulse while the first reset is still going on
    case.tx_mode(TX_RANDOM, 200)
    frames(case, 10, (64, 110))
    case.core_reset(200, CORE_PERIOD_PS)
    case.core_reset(900, CORE_PERIOD_PS)
    case.tx_mode(TX_ALWAYS)
    restart(case)

    # Every tile asleep when the reset comes
    case.idle(300)
    case.core_reset(410, 2 * CORE_PERIOD_PS)
    restart(case)

    # Second pulses as the first sequence closes, which the fabric side can
    # miss and the core side must then keep pending. Both delays step
    # across the phases of the two clocks.
    for pair in range(24):
        frames(case, 2, (64, 110))
        case.core_reset(200 + pair * 331 % FAB_PERIOD_PS, CORE_PERIOD_PS)
        case.core_reset(2000 + pair * 167 % 4000, CORE_PERIOD_PS)
    restart(case)

    # A second pulse while a long first one still holds the fabric side in
    # its acknowledge, which the fabric side sees and follows with a
    # sequence of its own
    frames(case, 4, (64, 110))
    case.core_reset(200, 20 * CORE_PERIOD_PS)
    case.core_reset(11500, 2 * CORE_PERIOD_PS)
    restart(case)

    # Second pulses of two clk periods, which the fabric side samples
    # itself, stepped across the close of the first sequence
    frames(case, 2, (64, 110))
    case.reset_pair(PIN_CORE, None, 300, CORE_PERIOD_PS, calibrate=True)
    case.held_packet(held_payload(case.rng))
    case.start(ALL_TILES)
    case.sync()
    reset_pairs(case, PIN_CORE, PIN_CORE, 16, ((CORE_PERIOD_PS,), (2 * CORE_PERIOD_PS,)),
                case.rng)

    # Tile 3 halted after a reset reads ME 11 where its last fetch left it
    masked_reader_probe(case, 3, case.rng)
    load_rewrite(case)
    case.cfg_check()
    return case


def case_fab_reset():
    case = Case("fab_reset", "fabric reset in mid-traffic", 17)
    case.timeout(20)
    load_rewrite(case)

    # Between packets, results in flight
    case.tx_mode(TX_RANDOM, 200)
    frames(case, 20, (64, 110, 300))
    case.fab_reset(1, 3 * FAB_PERIOD_PS)
    restart(case)

    # In the middle of an rx packet, whose rest the fabric drops
    frames(case, 12, (64, 110))
    stopped = packet_beats(descriptor(KIND_DATA, 0, 184), ipv4_frame(case.rng, 184))
    case.beats(stopped[:3])
    case.fab_reset(700, FAB_PERIOD_PS)
    restart(case)

    # With a result open on tx, and no closing beat after it
    case.tx_mode(TX_ALWAYS)
    frames(case, 4, (1500,))
    case.tx_inside()
    case.fab_reset(300, FAB_PERIOD_PS)
    case.tx_mode(TX_ALWAYS)
    restart(case)

    # One-cycle pulses at several phases
    case.tx_mode(TX_RANDOM, 180)
    for phase in (250, 730, 1310, 1770):
        frames(case, 10, (64, 65, 110))
        case.fab_reset(phase, FAB_PERIOD_PS)
        restart(case, 3)

    # Every tile holds packets that cannot leave
    case.tx_pause(3000)
    frames(case, 16, (64, 56))
    case.fab_reset(530, 3 * FAB_PERIOD_PS)
    case.tx_pause(0)
    restart(case)

    # Resets of both domains on top of each other, in both orders, and two
    # fabric pulses in a row
    case.tx_mode(TX_RANDOM, 200)
    frames(case, 10, (64, 110))
    case.core_reset(250, 2 * CORE_PERIOD_PS)
    case.fab_reset(300, FAB_PERIOD_PS)
    restart(case)
    frames(case, 10, (64, 110))
    case.fab_reset(150, FAB_PERIOD_PS)
    case.core_reset(700, CORE_PERIOD_PS)
    restart(case)
    frames(case, 10, (64, 110))
    case.fab_reset(150, FAB_PERIOD_PS)
    case.fab_reset(350, FAB_PERIOD_PS)
    restart(case)

    # A fabric reset while the rest of a packet cut by a core reset is due
    case.tx_mode(TX_ALWAYS)
    frames(case, 6, (64,))
    cut = packet_beats(descriptor(KIND_DATA, 0, 184), ipv4_frame(case.rng, 184))
    case.beats(cut[:2])
    case.core_reset(400, 2 * CORE_PERIOD_PS)
    case.idle(30)
    case.fab_reset(100, 2 * FAB_PERIOD_PS)
    restart(case)
    return case


def held_payload(rng):
    """Two beats whose second starts with a word that reads as a data
    descriptor, so a cluster that loses the first beat but keeps the rest
    gives a result of its own."""
    payload = bytearray(rng.getrandbits(8) for _ in range(40))
    payload[31] &= 0x0F
    return bytes(payload)


def reset_pairs(case, first, second, count, widths, rng):
    """Second pulses stepped across the close of the first sequence."""
    for number in range(count):
        frames(case, 2, (64, 110))
        offset = -10000 + number * 13000 // count + rng.randrange(-150, 150)
        case.reset_pair(first, second, 200 + number * 331 % FAB_PERIOD_PS,
                        rng.choice(widths[0]), offset, rng.choice(widths[1]))
        case.held_packet(held_payload(rng))
        case.start(ALL_TILES)
        case.sync()


def joined_pairs(case, count, rng):
    """A long rst_n pulse that reaches the clear step before its release,
    then a high level of little more than one clk period and a short pulse.
    The fabric side's samplers often join the two pulses, so only the core
    side's pending pulse gives the second one its own sequence."""
    for number in range(count):
        frames(case, 2, (64, 110))
        first_width = rng.choice((10, 12, 16)) * CORE_PERIOD_PS
        gap = CORE_PERIOD_PS + 100 + number * 53 % 700
        case.reset_pair(PIN_CORE, PIN_CORE, 200 + number * 331 % FAB_PERIOD_PS, first_width,
                        gap, rng.choice((1, 1, 2, 3)) * CORE_PERIOD_PS, after_release=True)
        case.held_packet(held_payload(rng))
        case.start(ALL_TILES)
        case.sync()


def case_reset_pulses():
    case = Case("reset_pulses", "second reset pulses as the first sequence closes", 22)
    case.timeout(60)
    load_rewrite(case)
    rng = random.Random(2201)
    core = (CORE_PERIOD_PS,)
    fabric = (FAB_PERIOD_PS, FAB_PERIOD_PS, 2 * FAB_PERIOD_PS)
    long_core = (CORE_PERIOD_PS, 2 * CORE_PERIOD_PS, 6 * CORE_PERIOD_PS, 9 * CORE_PERIOD_PS)
    long_fabric = (FAB_PERIOD_PS, 2 * FAB_PERIOD_PS, 4 * FAB_PERIOD_PS, 6 * FAB_PERIOD_PS)

    # Close of one sequence of each pin, with traffic in flight
    for kind, width in ((PIN_CORE, CORE_PERIOD_PS), (PIN_FABRIC, FAB_PERIOD_PS)):
        frames(case, 2, (64, 110))
        case.reset_pair(kind, None, 300, width, calibrate=True)
        case.held_packet(held_payload(rng))
        case.start(ALL_TILES)
        case.sync()

    # Each pin twice, then both pins in each order. A second core pulse of
    # one clk period can fall between two fab_clk edges, and some first
    # pulses are long enough that the second falls inside them.
    reset_pairs(case, PIN_CORE, PIN_CORE, 48, (long_core[:2], core), rng)
    reset_pairs(case, PIN_FABRIC, PIN_FABRIC, 20, (fabric, fabric), rng)
    reset_pairs(case, PIN_CORE, PIN_FABRIC, 24, (long_core, fabric), rng)
    reset_pairs(case, PIN_FABRIC, PIN_CORE, 24, (long_fabric, core), rng)

    # Second core pulses that only the core side sees apart from the first
    joined_pairs(case, 10, random.Random(2202))
    case.frame(64)
    case.sync()
    case.cfg_check()
    return case


def case_long():
    case = Case("long", "long results, gaps and back-pressure", 18)
    case.timeout(25)
    load_rewrite(case)

    lengths = (0, 1, 7, 8, 9, 24, 25, 33, 63, 64, 65, 72, 110, 127, 128, 200, 1500)
    case.rx_gaps(40)
    case.tx_mode(TX_RANDOM, 180)
    for length in lengths:
        case.frame(length)
    frames(case, 16, (65, 110, 64))

    # Long back-pressure while packets keep coming
    case.tx_pause(1500)
    frames(case, 20, (64, 65, 110, 9, 300))
    case.frame(9000)
    frames(case, 10, (65, 110))
    case.sync(30000)

    # Long frames at full rate with random back-pressure
    case.rx_gaps(0)
    for _ in range(2):
        case.frame(9000)
        frames(case, 4, (65, 110, 1500))
    case.tx_mode(TX_ALWAYS)
    frames(case, 8, (64,))
    case.sync(30000)
    case.cfg_check()
    return case


def moved_program(program, numbers, name):
    """The same program in other context numbers."""
    contexts = {}
    for context, fields in program.contexts.items():
        fields = dict(fields)
        fields["next_set"] = numbers[fields["next_set"]]
        fields["next_clear"] = numbers[fields["next_clear"]]
        contexts[numbers[context]] = fields
    elements = {(numbers[context], element): fields
                for (context, element), fields in program.elements.items()}
    return Program(name, numbers[program.entry], contexts, elements)


def spinning_program():
    """Four contexts that feed and change every cycle, with every element off."""
    contexts = {context: dict(flag_sel=rec.ALWAYS, next_set=(context + 1) % 4,
                              next_clear=context, mask=0, feed=1, start=1)
                for context in range(4)}
    return Program("spinning", 0, contexts, {})


def halting_program():
    """A wait context whose way out lies outside the in-use set."""
    context = 2
    control = rec.control_word(flag_sel=rec.IN_AND_OUT, next_set=9, next_clear=context,
                               mask=0, feed=0, wait=1, start=1)
    return [rec.control_record(context, control), rec.start_record(context, [context])]


def to_tile(case, tile):
    """Frames until the rotation reaches tile."""
    while case.cluster.rotation != tile:
        case.frame(64)


SHOWN_ME = 11
SHOWN_PE = 8


def bank_program(name, me_fields, waiting_me=False, banks=None):
    """A wait context and a stream context in which PE 8 puts out the word
    that ME 11 reads, in all eight bytes of every word. With waiting_me,
    ME 11 is enabled in the wait context as well."""
    wait, stream = 2, 3
    shown = (LAST_DETECTOR, SHOWN_PE, SHOWN_ME)
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=stream, next_clear=wait,
                   mask=rec.mask_of((SHOWN_ME,) if waiting_me else ()), wait=1, start=1),
        stream: dict(flag_sel=LAST_DETECTOR, next_set=wait, next_clear=stream,
                     mask=rec.mask_of(shown), feed=1),
    }
    elements = {
        (stream, LAST_DETECTOR): dict(op=rec.PASSA, all=1, flag_sel=rec.PE_LAST, count=1),
        (stream, SHOWN_PE): dict(s_mask=0xFF, all=1),
        (stream, SHOWN_ME): dict(me_fields, all=1),
    }
    if waiting_me:
        elements[(wait, SHOWN_ME)] = dict(me_fields, all=1)
    return Program(name, wait, contexts, elements, banks)


def stride_program(banks):
    """One context that feeds, starts the program and chooses itself, in
    which PE 8 puts out the word that ME 11 reads in STRIDE mode."""
    stream = 6
    contexts = {stream: dict(flag_sel=rec.ALWAYS, next_set=stream, next_clear=stream,
                             mask=rec.mask_of((SHOWN_PE, SHOWN_ME)), feed=1, start=1)}
    elements = {(stream, SHOWN_PE): dict(s_mask=0xFF, all=1),
                (stream, SHOWN_ME): dict(mode=rec.STRIDE, base=1, stride=3, all=1)}
    return Program("stride", stream, contexts, elements, banks)


def lfsr_probes(case, tile, program, idles, rng):
    """The same one-beat packet after a start and each idle time. ME 11
    reads at its LFSR, which steps only in clocked cycles of a context that
    enables it, so every probe must give the same words. The tile's results
    are compared with each other, not with the model."""
    payload = bytes(rng.getrandbits(8) for _ in range(24))
    first = None
    for idle in idles:
        to_tile(case, tile)
        case.start(1 << tile, program)
        if idle:
            case.idle(idle)
        number = case.cluster.result_packets
        case.data(payload)
        if first is None:
            first = number
        else:
            case.twins(first, number)
    case.sync()


@contextlib.contextmanager
def open_bytes_as_zero():
    """The model leaves the read word of a masked ME open. Results that
    take it are compared with each other only, so the model puts zeros
    there while this is active."""
    original = tile_model.bytes_word
    tile_model.bytes_word = lambda values: original([value or 0 for value in values])
    try:
        yield
    finally:
        tile_model.bytes_word = original


def masked_program(banks):
    """PE 8 puts out the word that ME 11 reads, in a stream context that
    masks ME 11. ME 11 is enabled only in a context that follows the
    stream, so from the second packet on it reads at that context's base."""
    wait, stream, after = 2, 3, 5
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=stream, next_clear=wait, mask=0,
                   wait=1, start=1),
        stream: dict(flag_sel=LAST_DETECTOR, next_set=after, next_clear=stream,
                     mask=rec.mask_of((LAST_DETECTOR, SHOWN_PE)), feed=1),
        after: dict(flag_sel=rec.ALWAYS, next_set=wait, next_clear=wait,
                    mask=rec.mask_of((SHOWN_ME,))),
    }
    elements = {
        (stream, LAST_DETECTOR): dict(op=rec.PASSA, all=1, flag_sel=rec.PE_LAST, count=1),
        (stream, SHOWN_PE): dict(s_mask=0xFF, all=1),
        (after, SHOWN_ME): dict(mode=rec.FIXED, base=5),
    }
    return Program("masked", wait, contexts, elements, banks)


def masked_reader_probe(case, tile, rng):
    """The same packet before and after a core reset, read through a
    masked ME 11. A halted tile fetches no context, so the reset and the
    halt after it must leave ME 11's configuration register at the base
    of the last fetch. Context 4, outside the in-use set, enables ME 11
    at another base. The results are compared with each other."""
    banks = {SHOWN_ME: [0x0101010101010101 * (5 * address + 33) for address in range(8)]}
    program = masked_program(banks)
    other = [rec.control_record(4, rec.control_word(flag_sel=rec.ALWAYS, next_set=4,
                                                    next_clear=4,
                                                    mask=rec.mask_of((SHOWN_ME,)))),
             rec.element_record(4, SHOWN_ME, rec.me_word(mode=rec.FIXED, base=6))]
    records = program.load()
    records[-1:-1] = other
    case.load(program, 1 << tile, records)
    case.cluster.compare_mask(tile, 0)
    payload = bytes(rng.getrandbits(8) for _ in range(24))
    for _ in range(2):
        to_tile(case, tile)
        before = case.cluster.result_packets
        with open_bytes_as_zero():
            case.data(payload)
    case.sync()

    case.core_reset(300, 2 * CORE_PERIOD_PS)
    to_tile(case, tile)
    case.start(1 << tile, program)
    after = case.cluster.result_packets
    with open_bytes_as_zero():
        case.data(payload)
    case.twins(before, after)
    case.sync()


def case_config():
    case = Case("config", "configuration between data packets", 19)
    case.timeout(20)
    load_rewrite(case)
    program = case.program
    spare = rec.element_record(5, 0, rec.pe_word(op=rec.ADD, all=1))

    # Loads outside the in-use set while running, and discarded packets
    case.tx_mode(TX_RANDOM, 200)
    frames(case, 10, (64, 110))
    case.config(0x05, [spare, rec.control_record(6, 0), rec.nop_record()])
    frames(case, 5, (64,))
    case.other(2, bytes(24))
    case.other(0xF, bytes(8))
    case.config(0x00, [rec.halt_record()])
    case.other(KIND_CONFIG, b"", tiles=0)
    frames(case, 6, (64, 65))
    case.sync()
    case.cfg_check()

    # Records that are discarded with cfg_error
    case.config(0x0A, [rec.element_record(0, 1, 0)])
    case.config(0x10, [rec.bank_record(3, 0, 0, 0x12345678)])
    case.config(0x20, [rec.opreg_record(2, 0, 7)])
    case.config(0x40, [0x5 << 60, rec.nop_record()])
    case.config(0x80, [rec.element_record(13, 0, 0)])
    case.config(0x01, [rec.element_record(5, 12, 0)])
    frames(case, 16, (64, 110))
    case.sync()
    case.cfg_check()

    # A command clears cfg_error
    case.start(0x03)
    frames(case, 8, (64,))
    case.sync()
    case.cfg_check()

    # Halted tiles answer with error results, in order
    case.halt(ALL_TILES)
    frames(case, 12, (64, 8, 300))
    case.sync()
    case.cfg_check()

    # Reload while halted, new addresses in the bank, then start
    program = rewrite_program(dst_mac=0x00163E112233, src_mac=0x5254000A0B0C)
    case.program = program
    case.load(program, ALL_TILES, program.load(halt_first=False))
    frames(case, 16, (64, 128))
    case.sync()
    case.cfg_check()

    # A program that halts, and two starts that fail
    case.config(0x30, [rec.halt_record()] + halting_program())
    case.config(0x40, [rec.start_record(1, [0])])
    case.config(0x80, [rec.start_record(0, [0, 1, 14])])
    for tile in (4, 5, 6, 7):
        case.running[tile] = "halted"
    frames(case, 16, (64, 110))
    case.sync()
    case.cfg_check()

    # A start that replaces a program feeding every cycle, with the next data
    # packet right behind it
    case.load(stress_program(), ALL_TILES)
    moved = moved_program(program, {0: 6, 1: 7}, "moved")
    for step in range(8):
        tile = case.cluster.rotation
        records = moved.load(halt_first=False, preload=False) + [rec.nop_record()] * (step % 4)
        case.load(moved, 1 << tile, records)
        case.frame(64)
    case.sync()
    case.cfg_check()

    # A start that waits behind held results, with the next packet's words
    # queued behind it when it acts
    case.load(spinning_program(), ALL_TILES)
    case.tx_pause(700)
    frames(case, 8, (64,))
    moved = moved_program(program, {0: 4, 1: 5}, "moved")
    case.load(moved, ALL_TILES, moved.load(halt_first=False, preload=False))
    frames(case, 8, (64, 40))
    case.sync()
    case.cfg_check()

    # A configuration packet while tile queues are full
    case.tx_pause(800)
    frames(case, 8, (1500,))
    case.config(ALL_TILES, [spare, rec.nop_record(), rec.nop_record()])
    frames(case, 8, (64,))
    case.sync(30000)

    # Bank word 2 of ME 11 on tile 0, upper half written first, so that a
    # lower-half write that reaches byte 6 shows
    reader = bank_program("bank", dict(mode=rec.FIXED, base=2))
    records = reader.load(preload=False)
    records[-1:-1] = [rec.bank_record(SHOWN_ME, 2, 1, 0x8C5A4B3D),
                      rec.bank_record(SHOWN_ME, 2, 0, 0x26A51E07)]
    case.load(reader, 0x01, records)
    to_tile(case, 0)
    case.data(bytes(case.rng.getrandbits(8) for _ in range(8)))
    case.sync()

    # Reads at ME 11's LFSR, on tile 5 enabled only in the stream context,
    # with the packet right behind the start or after an idle time, and on
    # tile 7 also in the wait context, after idle times long enough for the
    # node to stop the tile's clock
    banks = {SHOWN_ME: [0x0101010101010101 * (3 * address + 17) for address in range(8)]}
    streaming = bank_program("random", dict(mode=rec.RANDOM), banks=banks)
    waiting = bank_program("random", dict(mode=rec.RANDOM), waiting_me=True, banks=banks)
    case.load(streaming, 1 << 5)
    case.load(waiting, 1 << 7)

    # Words read at the LFSR are judged only against each other
    case.cluster.compare_mask(5, 0)
    case.cluster.compare_mask(7, 0)
    lfsr_probes(case, 5, streaming, (0, 40, 0), case.rng)
    lfsr_probes(case, 7, waiting, (40, 120, 70), case.rng)

    # A start that finds its own entry context fetched, after which the
    # STRIDE pointer of tile 4's ME 11 must still go back to its base
    stride = stride_program(banks)
    case.load(stride, 1 << 4)
    for _ in range(2):
        to_tile(case, 4)
        case.data(bytes(case.rng.getrandbits(8) for _ in range(16)))
    to_tile(case, 4)
    case.start(1 << 4, stride)
    case.data(bytes(case.rng.getrandbits(8) for _ in range(16)))
    case.sync()

    # Resume every tile
    case.load(program, ALL_TILES)
    frames(case, 12, (64, 65))
    case.sync()
    case.cfg_check()
    return case


def case_sleep():
    case = Case("sleep", "single packets to sleeping tiles", 20)
    case.timeout(16)
    load_rewrite(case)
    for number in range(24):
        case.idle(case.rng.randrange(40, 160))
        case.frame(case.rng.choice((1, 4, 8, 8, 9, 64)))
        if number % 6 == 5:
            case.data(b"")
    case.sync()
    for _ in range(4):
        case.idle(120)
        frames(case, 9, (8,))
    case.sync()
    case.cfg_check()
    return case


def case_programs():
    case = Case("programs", "random and directed programs on every tile", 21)
    case.timeout(40)
    rng = random.Random(2101)
    tiles = [reset_tile(Tile()) for _ in range(8)]
    halves = {}
    for tile in range(8):
        numbers = list(range(8))
        rng.shuffle(numbers)
        halves[tile] = (numbers[:4], numbers[4:])

    for phase in range(PHASES + 3):
        payloads = {}
        for tile in range(8):
            order = list(halves[tile][phase % 2])
            rng.shuffle(order)

            # Last, the banks over packets with partial last words, shown by
            # every PE in turn
            if phase >= PHASES:
                order = list(range(8))
                rng.shuffle(order)
                payloads[tile] = [bytes(rng.getrandbits(8) for _ in range(length))
                                  for length in rng.sample(range(1, 72), CHAIN_PACKETS)]
                words = [words_of_bytes(payload) for payload in payloads[tile]]
                program = bank_chain_program(order, [rng.randrange(8) for _ in range(3)],
                                             (tile + phase) % 3, rng.randrange(8))
                items = [([(record, 0xFF) for record in program.load(preload=False)], 1)]
                items += [(payload, 0) for payload in words]
                if not stable(tiles[tile], items):
                    raise RuntimeError("bank chain program depends on timing")
                case.load(program, 1 << tile, program.load(preload=False))
                tile_results(tiles[tile], items)
                continue

            # Every element ends a streaming context of every tile once
            exits = []
            for pair in range(PAIRS):
                turn = (phase * PAIRS + pair + 3 * tile) % (rec.ELEMENTS + 1)
                exits.append(turn if turn < rec.ELEMENTS else None)
            payloads[tile], sizes = random_payloads(rng, 4 * PAIRS)
            words = [words_of_bytes(payload) for payload in payloads[tile]]
            first = phase == 0
            program = stable_program(rng, tiles[tile], order, not first, words, first, exits,
                                     sizes)
            case.load(program, 1 << tile, program.load(halt_first=first, preload=first))
            tile_results(tiles[tile], program_items(program, words, first))

        # Packets go round the tiles, so packet k reaches tile k % 8. Every
        # round drains before the next, so each packet finds its tile idle.
        case.tx_mode(TX_RANDOM, 150 + 20 * (phase % 4))
        case.rx_gaps(12 * (phase % 3))
        for number in range(len(payloads[0])):
            for tile in range(8):
                case.data(payloads[tile][number])
            case.sync()
            case.idle(20)
        case.cfg_check()

    # Directed programs, deciding on a carry and on in_avail
    directed_programs(case, random.Random(2102))
    return case


def empty_beat(kind, tiles, word, rng):
    """The one beat of a packet with no payload, with word in lane 1 and
    random bytes in lanes 2 and 3, all outside rx_keep."""
    data = descriptor(kind, tiles, 0) | (word << 64) | (rng.getrandbits(128) << 128)
    return (data, 0xFF, True)


def carried_program():
    """PEs 0 to 2 put out bytes 0 to 2 of word 0 from their operand
    registers and write the word's own bytes there, so word 0 of every
    result shows those bytes of the tile's packet before."""
    wait, stream = 0, 1
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=stream, next_clear=wait, mask=0,
                   wait=1, start=1),
        stream: dict(flag_sel=LAST_DETECTOR, next_set=wait, next_clear=stream,
                     mask=rec.mask_of((0, 1, 2, LAST_DETECTOR)), feed=1),
    }
    elements = {(stream, LAST_DETECTOR): dict(op=rec.PASSA, all=1, flag_sel=rec.PE_LAST,
                                              count=1)}
    opregs = {}
    for byte in range(3):
        elements[(stream, byte)] = dict(op=rec.PASSA, a_byte=byte, s_src=1, s_mask=1 << byte,
                                        index=0, reg_write=1, w_reg=byte)
        opregs[byte] = [None] * 4
        opregs[byte][byte] = 0x5A + 0x31 * byte
    return Program("carried", wait, contexts, elements, None, opregs)


def empty_data(case):
    """An empty data packet with nonzero bytes after its descriptor."""
    word = int.from_bytes(bytes(case.rng.randrange(1, 256) for _ in range(8)), "little")
    case.beats([empty_beat(KIND_DATA, 0, word, case.rng)])


def short_data(case):
    case.data(bytes(case.rng.getrandbits(8) for _ in range(case.rng.choice((5, 8, 14, 20)))))


def empty_packet_steps(case):
    """Packets with no payload and nonzero bytes after the descriptor, from
    the rewrite program on every tile and the rotation at tile 0."""
    case.tx_mode(TX_ALWAYS)
    to_tile(case, 0)
    load_rewrite(case)

    # An empty configuration packet for tile 0 with a HALT record after its
    # descriptor
    case.beats([empty_beat(KIND_CONFIG, 0x01, rec.halt_record(), case.rng)])
    case.frame(14)
    frames(case, 7, (64,))
    case.sync()
    case.cfg_check()

    # An empty data packet to tile 0, between packets that show the word
    # that the tile was given
    case.load(carried_program(), ALL_TILES)
    for number in range(24):
        if number == 8:
            empty_data(case)
        else:
            short_data(case)
    case.sync()
    case.cfg_check()

    # Records after the descriptor that would set cfg_error, or halt the
    # tile, if read
    unknown = (0xC << 60) | case.rng.getrandbits(60)
    for tiles, record in ((0x03, rec.element_record(1, 0, rec.pe_word(op=rec.ADD, all=1))),
                          (0x0C, rec.control_record(0, rec.control_word(flag_sel=rec.ALWAYS))),
                          (0x30, unknown),
                          (0xC0, rec.start_record(7, [0]))):
        case.beats([empty_beat(KIND_CONFIG, tiles, record, case.rng)])
    for _ in range(8):
        short_data(case)
    case.sync()
    case.cfg_check()

    # A HALT record after the descriptor of a packet for every tile
    case.beats([empty_beat(KIND_CONFIG, ALL_TILES, rec.halt_record(), case.rng)])
    for _ in range(8):
        short_data(case)
    case.sync()
    case.cfg_check()

    # An empty data packet to every tile
    for _ in range(8):
        empty_data(case)
    for _ in range(8):
        short_data(case)
    case.sync()
    case.cfg_check()


def case_config_empty():
    case = case_config()
    case.name = "config_empty"
    case.title = "configuration, then packets with no payload"

    # The watchdog counts from the start of the run, so this raises the
    # limit that the config steps set
    case.timeout(25)
    empty_packet_steps(case)
    return case


CASES = {
    "rewrite": case_rewrite,
    "rate": case_rate,
    "stress": case_stress,
    "idle": case_idle,
    "two_tiles": case_two_tiles,
    "core_reset": case_core_reset,
    "fab_reset": case_fab_reset,
    "long": case_long,
    "config": case_config,
    "config_empty": case_config_empty,
    "sleep": case_sleep,
    "programs": case_programs,
    "reset_pulses": case_reset_pulses,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the cluster testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_FOLDER, help="case folder")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        case = CASES[name]()
        beats, results = case.write(arguments.out)
        print(f"{name:12s} {beats:6d} rx beats {results:6d} tx beats  {case.title}")


if __name__ == "__main__":
    main()
