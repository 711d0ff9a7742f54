#!/usr/bin/env python3
# ============================================================================
# gen_tile_cases.py : writes the tile testbench's case files
# ============================================================================

import argparse
import copy
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from drp_model import records as rec                      # noqa: E402
from drp_model import programs                            # noqa: E402
from drp_model.programs import Program                    # noqa: E402
from drp_model.tile import Tile, Undefined                # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "tile"
TILE_RTL = ROOT / "rtl" / "tile" / "drp_tile.sv"

# Script operations, as the testbench decodes them
OP_END, OP_WORD, OP_SYNC, OP_READY, OP_CLKEN, OP_RESET = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
OP_IDLE, OP_IDLECHECK, OP_RATE_BEGIN, OP_RATE_END, OP_SWITCH = 0x06, 0x07, 0x08, 0x09, 0x0A
OP_LIMIT = 0x0F

EXP_WORD, EXP_MARK, EXP_END = 0x01, 0x02, 0x00

READY_ALWAYS, READY_RANDOM, READY_STALL = 0, 1, 2
CLKEN_ALWAYS, CLKEN_NODE, CLKEN_RANDOM = 0, 1, 2

LINE_RATE_CYCLES = 40.8
QUIET = 24
IDLE_SETTLE = 32
WAIT_LIMIT = 4000

# Implementations that the contract allows: buffer depths, latencies and the
# choices it leaves open. Every case must give the same results on each.
VARIANTS = [
    dict(),
    dict(in_depth=2, out_depth=6, in_avail_arrivals=True, lfsr_all_modes=False,
         room_counts_pop=True),
    dict(in_depth=8, in_latency=2, out_depth=16, out_latency=2, in_avail_all_data=True),
    dict(in_depth=3, in_latency=2, out_depth=7, in_avail_arrivals=True),
    dict(in_depth=16, out_depth=12, out_latency=2, lfsr_all_modes=False),
]


class CaseError(Exception):
    pass


def design_contexts():
    """The default of CONTEXTS in the tile's RTL, which the cases are for."""
    match = re.search(r"parameter\s+int\s+CONTEXTS\s*=\s*(\d+)", TILE_RTL.read_text())
    if not match:
        raise CaseError(f"no default of CONTEXTS in {TILE_RTL}")
    return int(match.group(1))


CONTEXTS = design_contexts()

# Cases that must give the same results at every allowed context count, and
# are written with a count of 0 so that the testbench runs them at any
ALLOWED_CONTEXTS = range(6, 13)
PORTABLE = ("rewrite",)


# ----------------------------------------------------------------------------
# Script
# ----------------------------------------------------------------------------

class Op:
    __slots__ = ("op", "arg", "data", "keep", "last", "cfg", "sched", "info")

    def __init__(self, op, arg=0, data=0, keep=0, last=0, cfg=0, sched=0, info=None):
        self.op = op
        self.arg = arg
        self.data = data
        self.keep = keep
        self.last = last
        self.cfg = cfg
        self.sched = sched
        self.info = info or {}

    def encode(self):
        return ((self.op << 120) | (self.keep << 112) | (self.last << 111)
                | (self.cfg << 110) | (self.sched << 109) | (self.arg << 64)
                | self.data)


def frame_words(frame):
    """64-bit words and keep bits of a byte string, one word if empty."""
    if not frame:
        return [(0, 0x00)]
    words = []
    for first in range(0, len(frame), 8):
        chunk = frame[first:first + 8]
        words.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1))
    return words


class Script:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.byte_mask = 0xFF

    def add(self, op):
        self.ops.append(op)
        return op

    def word(self, data, keep=0xFF, last=0, cfg=0, gap=0, sched=None):
        if sched is None:
            return self.add(Op(OP_WORD, gap, data, keep, last, cfg))
        return self.add(Op(OP_WORD, sched, data, keep, last, cfg, sched=1))

    def packet(self, frame, gap=0, gaps=None, sched=None):
        words = frame_words(frame)
        for position, (data, keep) in enumerate(words):
            pause = gap if position == 0 else (gaps() if gaps else 0)
            self.word(data, keep, int(position == len(words) - 1), 0,
                      gap=pause, sched=None if sched is None else sched + position)

    def config(self, records, gap=0):
        for position, record in enumerate(records):
            self.word(record, 0xFF, int(position == len(records) - 1), 1,
                      gap=gap if position == 0 else 0)

    def sync(self, quiet=QUIET, busy=True, cfg=True, idle=True):
        return self.add(Op(OP_SYNC, quiet, info=dict(busy=busy, cfg=cfg, idle=idle)))

    def ready(self, mode, value=0):
        self.add(Op(OP_READY, mode, value))

    def clken(self, mode, value=0):
        self.add(Op(OP_CLKEN, mode, value))

    def reset(self, cycles, clken_low=False, check_access=True, offer=None, again=False):
        """rst_n low for `cycles` edges. `offer` is a word (data, keep, last,
        cfg) offered at the first of them, and with `again` also at the edge
        after it, where the reset acts."""
        flags = (cycles | (int(clken_low) << 16) | (int(check_access) << 17)
                 | (int(again) << 20))
        if offer is None:
            return self.add(Op(OP_RESET, flags))
        data, keep, last, cfg = offer
        return self.add(Op(OP_RESET, flags | (1 << 18), data, keep, last, cfg))

    def idle(self, cycles):
        self.add(Op(OP_IDLE, cycles))

    def idle_check(self, cycles):
        self.add(Op(OP_IDLECHECK, cycles))

    def rate_begin(self, window_start, window_end):
        self.add(Op(OP_RATE_BEGIN, 0, window_start | (window_end << 32)))

    def rate_end(self, scheduled):
        self.add(Op(OP_RATE_END, 0, scheduled | (1 << 32)))

    def switch(self, flag_mark, chosen_mark, limit=4):
        """Arms the testbench's timer of one context switch. Each mark is a
        (byte, value) pair: the first output word with `flag_mark` is the
        one whose edit raised the flag, and the first after it with
        `chosen_mark` is the first result under the chosen context."""
        (flag_byte, flag_value), (chosen_byte, chosen_value) = flag_mark, chosen_mark
        self.add(Op(OP_SWITCH, limit, flag_value | (flag_byte << 8)
                    | (chosen_value << 16) | (chosen_byte << 24)))

    def end(self, quiet=QUIET, busy=True):
        return self.add(Op(OP_END, quiet, info=dict(busy=busy, cfg=True, idle=busy)))


# ----------------------------------------------------------------------------
# Bench emulation: the testbench's step, run against the model
# ----------------------------------------------------------------------------

class Emulator:
    """Runs a script on the model the way the testbench runs it on the RTL.

    Each step stands for one falling edge of clk, where the testbench looks at
    the outputs and sets the inputs for the next rising edge.
    """

    def __init__(self, variant, seed, contexts=CONTEXTS):
        self.tile = Tile(contexts=contexts, **variant)
        self.rng = random.Random(seed)
        self.step_count = 0
        self.expected = []
        self.syncs = []
        self.cfg_trace = []
        self.pc = 0
        self.state = None
        self.counter = 0
        self.rst_n = 1
        self.clk_en = 1
        self.snapshot = None
        self.fall_taken = []
        self.rows_at_reset = []
        self.in_word = None
        self.in_valid = 0
        self.ready_mode = READY_ALWAYS
        self.ready_value = 0
        self.ready_stall = 0
        self.out_ready = 1
        self.clken_mode = CLKEN_ALWAYS
        self.clken_value = 0
        self.since_transfer = 99
        self.reset_hold = 0
        self.reset_low_clken = False
        self.rate = None
        self.figures = {}
        self.accepted_steps = []
        self.wait_steps = 0
        self.taken_in = False
        self.sync_values = []
        self.outs = self.tile.outputs()
        self.cfg_trace = [self.outs.cfg_error]

    # --- run ---------------------------------------------------------------

    def run(self, ops, limit=400000):
        """Runs until the driver has taken every op. More can be appended later."""
        self.ops = ops
        while True:
            self.driver()
            if self.pc >= len(self.ops):
                return self
            self.clock()
            if self.step_count > limit:
                raise CaseError(f"emulation passed {limit} steps at op {self.pc}")

    def clock(self):
        tile = self.tile
        self.ready_step()
        self.clken_step()
        word = self.in_word
        resetting = tile.in_reset()
        rows = list(tile.rows) + [tile.ret]
        taken_in, taken_out = tile.edge(
            rst_n=self.rst_n, clk_en=self.clk_en, in_valid=self.in_valid,
            in_data=word[0] if word else 0, in_keep=word[1] if word else 0,
            in_last=word[2] if word else 0, in_cfg=word[3] if word else 0,
            out_ready=self.out_ready)
        self.step_count += 1
        self.taken_in = taken_in
        if taken_in:
            self.accepted_steps.append(self.step_count)
        if taken_out is not None:
            if self.snapshot is None:
                self.expected.append((EXP_WORD,) + tuple(taken_out))
            elif not self.snapshot or self.snapshot.pop(0) != tuple(taken_out):
                raise AssertionError("word before the reset is not the drained one")
        if resetting:
            if self.snapshot is not None:
                self.rows_at_reset.append(sum(row is not None for row in rows))
            self.snapshot = None
        if taken_in or taken_out is not None:
            self.since_transfer = 0
            self.wait_steps = 0
        else:
            self.since_transfer += 1
        self.outs = tile.outputs()
        self.cfg_trace.append(self.outs.cfg_error)

    # --- out_ready and clk_en ----------------------------------------------

    def ready_step(self):
        if self.ready_stall > 0:
            self.ready_stall -= 1
            self.out_ready = 0
        elif self.ready_mode == READY_RANDOM:
            self.out_ready = int(self.rng.randrange(256) < self.ready_value)
        else:
            self.out_ready = 1

    def clken_step(self):
        if not self.rst_n:
            self.clk_en = 0 if self.reset_low_clken else 1
            self.reset_hold = 4
            return
        if self.clken_mode == CLKEN_ALWAYS:
            self.clk_en = 1
        elif self.clken_mode == CLKEN_RANDOM:
            self.clk_en = int(self.rng.randrange(256) < self.clken_value)
        else:
            outs = self.outs
            self.clk_en = int(self.reset_hold > 0 or outs.busy or self.in_valid
                              or outs.out_valid or self.since_transfer < 4)
        if self.reset_hold:
            self.reset_hold -= 1

    # --- driver --------------------------------------------------------------

    def next_op(self):
        self.pc += 1
        self.state = None

    def driver(self):
        while self.pc < len(self.ops):
            op = self.ops[self.pc]
            if op.op == OP_LIMIT:
                self.next_op()
            elif op.op == OP_READY:
                if op.arg == READY_STALL:
                    self.ready_stall = op.data
                else:
                    self.ready_mode, self.ready_value = op.arg, op.data & 0xFF
                self.next_op()
            elif op.op == OP_CLKEN:
                self.clken_mode, self.clken_value = op.arg, op.data & 0xFF
                self.next_op()
            elif op.op == OP_SWITCH:
                self.next_op()
            elif op.op == OP_RATE_BEGIN:
                self.rate = dict(base=self.step_count, start=op.data & 0xFFFFFFFF,
                                 end=op.data >> 32)
                self.next_op()
            elif op.op == OP_WORD:
                if self.word_step(op):
                    return
            elif op.op in (OP_SYNC, OP_END):
                if self.sync_step(op):
                    return
            elif op.op == OP_RESET:
                if self.reset_step(op):
                    return
            elif op.op == OP_IDLE:
                if self.state is None:
                    self.state = op.arg
                if self.state > 0:
                    self.state -= 1
                    return
                self.next_op()
            elif op.op == OP_IDLECHECK:
                if self.idle_check_step(op):
                    return
            elif op.op == OP_RATE_END:
                if self.step_count < self.rate["base"] + self.rate["end"]:
                    return
                first = self.rate["base"] + self.rate["start"]
                last = self.rate["base"] + self.rate["end"]
                accepted = sum(1 for s in self.accepted_steps if first < s <= last)
                scheduled = op.data & 0xFFFFFFFF
                self.figures["line_rate_pct"] = 100.0 * accepted / scheduled
                self.next_op()
            else:
                raise CaseError(f"unknown op {op.op}")

    def word_step(self, op):
        if self.state is None:
            self.state = "gap"
            self.counter = op.arg
        if self.state == "gap":
            if op.sched:
                if self.step_count < self.rate["base"] + op.arg:
                    return True
            elif self.counter > 0:
                self.counter -= 1
                return True
            self.state = "offer"
            self.in_valid = 1
            self.in_word = (op.data, op.keep, op.last, op.cfg)
            return True
        if self.taken_in:
            self.in_valid = 0
            self.in_word = None
            self.next_op()
            return False
        self.wait_steps += 1
        if self.wait_steps > WAIT_LIMIT:
            raise CaseError(f"word at op {self.pc} never taken")
        return True

    def drained(self):
        tile = self.tile
        return (not tile.in_buf and not tile.in_pipe and tile.in_flight() == 0
                and tile.out_occupancy() == 0 and tile.pending_error == 0)

    def sync_step(self, op):
        if self.state is None:
            self.state = "drain"
        if self.state == "drain":
            if not self.drained():
                self.wait_steps += 1
                if self.wait_steps > WAIT_LIMIT:
                    raise CaseError(f"sync at op {self.pc} never drains")
                return True
            self.state = "quiet"
            self.counter = op.arg
            op.info["target"] = len(self.expected)
            return True
        if self.counter > 0:
            self.counter -= 1
            return True
        outs = self.outs
        op.info["cfg_error"] = outs.cfg_error
        op.info["busy_value"] = outs.busy
        op.info["idle_ok"] = int(outs.in_ready == 1 and outs.out_valid == 0)
        op.info["step"] = self.step_count
        self.syncs.append(op)
        self.sync_values.append((op.info["target"], outs.cfg_error, outs.busy,
                                 op.info["idle_ok"]))
        self.next_op()
        return op.op == OP_END

    def reset_step(self, op):
        cycles = op.arg & 0xFFFF
        if self.state is None:
            self.drain_snapshot()
            self.state = cycles
            self.rst_n = 0
            self.reset_low_clken = bool((op.arg >> 16) & 1)
            if (op.arg >> 18) & 1:
                self.in_valid = 1
                self.in_word = (op.data, op.keep, op.last, op.cfg)
                op.info["fall_offer"] = True
            else:
                self.in_valid = 0
                self.in_word = None
            return True
        if op.info.get("fall_offer"):
            self.fall_taken.append(self.taken_in)
            op.info["fall_offer"] = False
            op.info["acts_offer"] = bool((op.arg >> 20) & 1)
        elif op.info.get("acts_offer"):
            self.fall_taken.append(self.taken_in)
            op.info["acts_offer"] = False
        if not op.info.get("acts_offer"):
            self.in_valid = 0
            self.in_word = None
        if self.state == "hold":
            self.next_op()
            return False
        self.state -= 1
        if self.state > 0:
            return True
        self.rst_n = 1

        # After a one-edge pulse the tile still shows its ports of before
        # the reset for one more edge, so the next word waits a step.
        if cycles == 1:
            self.state = "hold"
            return True
        self.next_op()
        return False

    def drain_snapshot(self):
        """Appends what the tile would still send if the reset did not come.

        Words that leave at the two edges before the reset acts are taken
        from the front of this list.
        """
        tile = copy.deepcopy(self.tile)
        tile.reset_pin = 1
        self.snapshot = []
        quiet = 0
        for _ in range(4000):
            _, taken = tile.edge(out_ready=1)
            if taken is not None:
                self.expected.append((EXP_WORD,) + tuple(taken))
                self.snapshot.append(tuple(taken))
                quiet = 0
            else:
                quiet += 1
                if quiet > 64:
                    break
        self.expected.append((EXP_MARK, 0, 0, 0, 0))

    def idle_check_step(self, op):
        outs = self.outs
        if self.state is None:
            self.state = "settle"
            self.counter = IDLE_SETTLE
        if self.state == "settle":
            if outs.busy or outs.out_valid or not outs.in_ready:
                self.counter -= 1
                if self.counter < 0:
                    raise CaseError(f"busy stays high at idle check op {self.pc}")
                return True
            self.state = "check"
            self.counter = op.arg
        if self.state == "check":
            if outs.busy or outs.out_valid or not outs.in_ready:
                raise CaseError(f"tile not idle at op {self.pc}")
            if self.counter > 0:
                self.counter -= 1
                return True
        self.next_op()
        return False


# ----------------------------------------------------------------------------
# Checking a script over every variant, and writing it
# ----------------------------------------------------------------------------

def masked(entry, byte_mask):
    kind, data, keep, last, error = entry
    mask = sum(0xFF << (8 * k) for k in range(8) if (byte_mask >> k) & 1)
    return (kind, data & mask, keep, last, error)


def emulate_all(script, seed):
    results = []
    for number, variant in enumerate(VARIANTS):
        ops = [copy.copy(op) for op in script.ops]
        for op in ops:
            op.info = dict(op.info)
        emulator = Emulator(variant, seed + number)
        try:
            emulator.run(ops)
        except Undefined as error:
            raise CaseError(f"variant {number}: {error}") from error
        except AssertionError as error:
            raise CaseError(f"variant {number}: model assertion {error}") from error
        results.append((emulator, ops))
    reference, reference_ops = results[0]
    expected = [masked(e, script.byte_mask) for e in reference.expected]
    for number, (emulator, ops) in enumerate(results[1:], start=1):
        other = [masked(e, script.byte_mask) for e in emulator.expected]
        if other != expected:
            first = next((k for k, (a, b) in enumerate(zip(expected, other)) if a != b),
                         min(len(expected), len(other)))
            raise CaseError(f"variant {number} differs at expected word {first}: "
                            f"{expected[first:first + 2]} against {other[first:first + 2]}")
        for mine, theirs in zip(reference_ops, ops):
            if mine.op in (OP_SYNC, OP_END):
                for key in ("target", "cfg_error", "busy_value", "idle_ok"):
                    if mine.info[key] != theirs.info[key]:
                        raise CaseError(f"variant {number} differs at sync {key}")
    # cfg_error holds between two syncs when no variant sees it move
    syncs = [op for op in reference_ops if op.op in (OP_SYNC, OP_END)]
    for position, op in enumerate(syncs):
        hold = True
        for emulator, ops in results:
            own = [o for o in ops if o.op in (OP_SYNC, OP_END)]
            first = own[position].info["step"]
            last = own[position + 1].info["step"] if position + 1 < len(own) else first
            window = emulator.cfg_trace[first:last]
            if any(value != own[position].info["cfg_error"] for value in window):
                hold = False
        op.info["hold"] = hold
    return reference, reference_ops


def check_portable(script, seed, reference):
    """Runs the script at every allowed context count on the first variant."""
    for contexts in ALLOWED_CONTEXTS:
        ops = [copy.copy(op) for op in script.ops]
        for op in ops:
            op.info = dict(op.info)
        emulator = Emulator(VARIANTS[0], seed, contexts=contexts)
        try:
            emulator.run(ops)
        except (Undefined, AssertionError) as error:
            raise CaseError(f"{script.name} at {contexts} contexts: {error}") from error
        if (emulator.expected != reference.expected
                or emulator.sync_values != reference.sync_values):
            raise CaseError(f"{script.name}: results at {contexts} contexts differ")


def write_case(name, script, emulator, ops, contexts):
    CASES.mkdir(parents=True, exist_ok=True)
    banner = f"// generated by model/gen_tile_cases.py : {name} case, do not edit"
    limit = emulator.step_count * 3 + 20000
    lines = [banner, f"{Op(OP_LIMIT, limit, contexts).encode():032x}"]
    for op in ops:
        if op.op in (OP_SYNC, OP_END):
            info = op.info
            op.data = (info["target"]
                       | (int(info["cfg"]) << 32) | (info["cfg_error"] << 33)
                       | (int(info["busy"]) << 34) | (info["busy_value"] << 35)
                       | (int(info["idle"] and info["idle_ok"]) << 36)
                       | (int(info["hold"]) << 37))
        lines.append(f"{op.encode():032x}")
    (CASES / f"{name}_stim.hex").write_text("\n".join(lines) + "\n")

    lines = [banner]
    for kind, data, keep, last, error in emulator.expected:
        entry = ((kind << 120) | (script.byte_mask << 112) | (keep << 88)
                 | (last << 87) | (error << 86) | data)
        lines.append(f"{entry:032x}")
    lines.append(f"{EXP_END << 120:032x}")
    (CASES / f"{name}_expect.hex").write_text("\n".join(lines) + "\n")
    return limit


# ----------------------------------------------------------------------------
# Shared pieces
# ----------------------------------------------------------------------------

def random_frame(rng, length):
    return programs.ipv4_frame(rng, length)


def rewrite_setup(script, program=None):
    program = program or programs.rewrite_program()
    script.reset(4, check_access=False)
    script.config(program.load(halt_first=False))
    script.sync()
    return program


class Incremental:
    """Grows a script case by case, keeping only cases that are defined and
    give the same results on every variant."""

    def __init__(self, script, seed):
        self.script = script
        self.seed = seed
        self.emulators = [Emulator(variant, seed + number)
                          for number, variant in enumerate(VARIANTS)]
        self.run(self.emulators, script.ops)

    def run(self, emulators, ops):
        for emulator in emulators:
            emulator.run(ops)

    LOGS = ("expected", "cfg_trace", "accepted_steps", "syncs", "sync_values")

    def offer(self, ops):
        trial_ops = self.script.ops + ops
        copies = []
        for emulator in self.emulators:
            # The logs only grow, so copies start with empty ones to stay
            # cheap and are joined back when the case is kept.
            saved = [getattr(emulator, name) for name in self.LOGS] + [emulator.ops]
            for name in self.LOGS:
                setattr(emulator, name, [])
            emulator.ops = None
            copies.append(copy.deepcopy(emulator))
            for name, value in zip(self.LOGS, saved):
                setattr(emulator, name, value)
            emulator.ops = saved[-1]
        try:
            self.run(copies, trial_ops)
        except (CaseError, Undefined, AssertionError):
            return False
        reference = copies[0]
        for other in copies[1:]:
            if ([masked(e, self.script.byte_mask) for e in other.expected]
                    != [masked(e, self.script.byte_mask) for e in reference.expected]):
                return False
            if other.sync_values != reference.sync_values:
                return False
        for emulator, kept in zip(self.emulators, copies):
            for name in self.LOGS:
                setattr(kept, name, getattr(emulator, name) + getattr(kept, name))
        self.script.ops = trial_ops
        self.emulators = copies
        return True


def build_incremental(script, seed, candidates, count, attempts=40):
    """Appends `count` cases drawn from `candidates(rng)`."""
    rng = random.Random(seed)
    grower = Incremental(script, seed)
    accepted = 0
    tries = 0
    while accepted < count:
        tries += 1
        if tries > count * attempts:
            raise CaseError(f"{script.name}: too few usable random cases")
        if grower.offer(candidates(rng)):
            accepted += 1
    return tries


# ----------------------------------------------------------------------------
# rewrite: header rewrite at the tile's share of line rate
# ----------------------------------------------------------------------------

def build_rewrite(seed):
    rng = random.Random(seed)
    script = Script("rewrite")
    script.program = rewrite_setup(script)
    script.frames = []
    original = script.packet

    def packet(frame, **options):
        script.frames.append(frame)
        original(frame, **options)

    script.packet = packet

    # Line-rate section: a 64-byte frame every 40.8 cycles
    packets = 240
    script.rate_begin(0, 0)
    rate_op = script.ops[-1]
    times = [int(k * LINE_RATE_CYCLES) for k in range(packets)]
    for time in times:
        script.packet(random_frame(rng, 64), sched=time + 8)
    window_start, window_end = times[20] + 8, times[packets - 20] + 8
    rate_op.data = window_start | (window_end << 32)
    scheduled = sum(8 for time in times if window_start <= time + 8 < window_end)
    script.rate_end(scheduled)
    script.sync()

    # Longer frames back to back
    for _ in range(60):
        script.packet(random_frame(rng, rng.choice([64, 65, 110, 65, 110, 1518 // 6])))
    script.sync()
    for _ in range(40):
        script.packet(random_frame(rng, 64))
    script.end()
    return script


# ----------------------------------------------------------------------------
# stress: four contexts in rotation on random data, at the tile's share of load
# ----------------------------------------------------------------------------

def build_stress(seed):
    rng = random.Random(seed)
    script = Script("stress")
    script.byte_mask = 1 << programs.STRESS_UNTOUCHED_BYTE
    program = programs.stress_program()
    script.reset(4, check_access=False)
    script.config(program.load(halt_first=False))
    script.rate_begin(0, 1)
    for number in range(130):
        length = 64 if number % 3 else rng.randrange(57, 73)
        script.packet(random_frame(rng, length), sched=int(number * LINE_RATE_CYCLES) + 40)
    script.end()
    return script


# ----------------------------------------------------------------------------
# idle: program started and waiting
# ----------------------------------------------------------------------------

def build_idle(seed):
    rng = random.Random(seed)
    script = Script("idle")
    script.reset(4, check_access=False)
    script.idle_check(64)
    program = programs.rewrite_program()
    script.config(program.load(halt_first=False))
    script.sync()
    script.idle_check(600)
    script.clken(CLKEN_NODE)
    script.idle_check(400)
    for length in (1, 8, 64, 3, 65):
        script.packet(random_frame(rng, length), gap=100)
        script.sync(quiet=40)
        script.idle_check(120)
    script.end()
    return script


# ----------------------------------------------------------------------------
# gaps: input gaps and output back-pressure
# ----------------------------------------------------------------------------

def build_gaps(seed):
    rng = random.Random(seed)
    script = Script("gaps")
    rewrite_setup(script)
    script.ready(READY_RANDOM, 100)
    lengths = [0, 1, 7, 8, 9, 16, 17, 64, 65, 110, 128, 200]
    for number in range(140):
        if number % 35 == 10:
            script.ready(READY_STALL, rng.choice([150, 300]))
        if number % 50 == 25:
            script.ready(READY_RANDOM, rng.choice([30, 200, 250]))
        script.packet(random_frame(rng, rng.choice(lengths)),
                      gap=rng.randrange(0, 12), gaps=lambda: rng.choice([0, 0, 0, 1, 2, 5]))
    script.sync()
    script.ready(READY_ALWAYS)
    script.end()
    return script


# ----------------------------------------------------------------------------
# clken: root clock enable dropped while idle and inside traffic
# ----------------------------------------------------------------------------

def build_clken(seed):
    rng = random.Random(seed)
    script = Script("clken")
    rewrite_setup(script)
    script.clken(CLKEN_RANDOM, 128)
    script.ready(READY_RANDOM, 160)
    for _ in range(60):
        script.packet(random_frame(rng, rng.choice([8, 64, 65, 110])),
                      gap=rng.randrange(0, 6), gaps=lambda: rng.choice([0, 0, 1, 3]))
    script.sync()
    script.clken(CLKEN_NODE)
    script.ready(READY_ALWAYS)
    for _ in range(12):
        script.packet(random_frame(rng, rng.choice([1, 8, 64])), gap=rng.randrange(20, 80))
    script.sync()
    script.clken(CLKEN_RANDOM, 40)
    script.ready(READY_RANDOM, 60)
    for _ in range(20):
        script.packet(random_frame(rng, rng.choice([64, 65])))
    script.sync()
    script.clken(CLKEN_ALWAYS)
    script.ready(READY_ALWAYS)
    script.end()
    return script


# ----------------------------------------------------------------------------
# reset: reset in mid-traffic, then an access and a restart
# ----------------------------------------------------------------------------

def build_reset(seed):
    rng = random.Random(seed)
    script = Script("reset")
    program = rewrite_setup(script)

    def traffic(count, lengths=(64, 65, 110)):
        for _ in range(count):
            script.packet(random_frame(rng, rng.choice(lengths)))

    def half_packet(words):
        """Offers the first words of a frame and returns the next one."""
        frame = frame_words(random_frame(rng, 64))
        for data, keep in frame[:words]:
            script.word(data, keep)
        data, keep = frame[words]
        return data, keep, int(words == len(frame) - 1), 0

    def after_reset(start_first=False):
        # The first word is offered as rst_n rises. A data packet gets an
        # error result from the halted tile, and a START first must find
        # nothing left open.
        if not start_first:
            script.packet(random_frame(rng, 64))
            script.sync()
        script.config([program.start()])
        script.sync()
        traffic(4)
        script.sync()

    # One-cycle reset with the output stalled and a packet half sent
    traffic(6)
    script.ready(READY_STALL, 40)
    script.reset(1, offer=half_packet(3))
    after_reset()

    # Reset with clk_en low throughout, output draining
    traffic(3)
    script.ready(READY_RANDOM, 90)
    half_packet(5)
    script.clken(CLKEN_RANDOM, 0)
    script.reset(3, clken_low=True)
    script.clken(CLKEN_ALWAYS)
    script.ready(READY_ALWAYS)
    after_reset()

    # Reset while a START waits behind an open result, with cfg_error set
    script.config([rec.element_record(0, 2, 0)])
    script.sync()
    script.ready(READY_STALL, 200)
    traffic(2, lengths=(64,))
    script.config([program.start()])
    script.idle(30)
    script.reset(2)
    script.packet(random_frame(rng, 65))
    script.sync()
    script.config([program.start()])
    script.sync()
    traffic(3)
    script.sync()

    # Reset with a packet half fed and its next word taken as rst_n falls,
    # then START as the first word
    traffic(2)
    following = half_packet(4)
    script.idle(4)
    script.reset(2, offer=following)
    after_reset(start_first=True)

    # A START taken as rst_n falls is lost with the reset, so the packet
    # behind it gets an error result
    script.config([rec.halt_record()])
    script.sync()
    script.reset(2, offer=(program.start(), 0xFF, 1, 1))
    after_reset()

    # Reset while a halted tile discards a packet
    script.config([rec.halt_record()])
    script.sync()
    last_word = half_packet(7)
    script.idle(10)
    script.reset(2, offer=last_word)
    after_reset(start_first=True)

    # Reset in the middle of a configuration packet
    records = program.control_records() + program.element_records()
    script.config([rec.halt_record()])
    script.sync()
    for record in records[:5]:
        script.word(record, 0xFF, 0, 1)
    script.reset(2)
    after_reset()

    # One-edge resets while words pass the rows, which must come out of the
    # reset edge empty
    for words in (5, 6, 7):
        traffic(1)
        script.reset(1, offer=half_packet(words))
        after_reset()

    # Resets while results stream out, with a word offered where rst_n
    # falls and again where the reset acts. Words that leave at those two
    # edges belong to their results, and the words taken there are lost.
    for pause in (0, 1, 2, 3, 5, 8):
        traffic(2, lengths=(200,))
        script.idle(pause)
        script.reset(2, offer=half_packet(0), again=True)
        after_reset()
    script.end()
    return script


# ----------------------------------------------------------------------------
# config: records against the in-use set, commands and halts
# ----------------------------------------------------------------------------

def marker_program(wait, stream, mark, opreg_value, bank_value):
    """A wait context, a one-cycle gap and a stream context that leave marks.

    PE 0 XORs byte 0 with its operand register 0, ME 3 supplies bytes 4 and 5
    from bank word 2 through PE 1, and PE 5 adds `mark` to byte 2. The gap
    context keeps the stream context from reading in_last_taken before the
    wait context has cleared it.
    """
    gap = wait + 1
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=gap, next_clear=wait,
                   mask=0, feed=0, wait=1, start=1),
        gap: dict(flag_sel=rec.ALWAYS, next_set=stream, next_clear=stream, mask=0),
        stream: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=stream,
                     mask=rec.mask_of((0, 1, 3, 5)), feed=1),
    }
    elements = {
        (stream, 0): dict(op=rec.XOR, a_byte=0, b_src=rec.B_REG, b_reg=0, d_byte=0,
                          alu_merge=1, all=1),
        (stream, 1): dict(op=rec.PASSA, s_mask=0x30, all=1),
        (stream, 3): dict(mode=rec.FIXED, base=2, all=1),
        (stream, 5): dict(op=rec.ADD, a_byte=2, b_src=rec.B_REG, b_reg=1, d_byte=2,
                          alu_merge=1, all=1),
    }
    banks = {3: [None, None, bank_value] + [None] * 5}
    opregs = {0: [opreg_value, None, None, None], 5: [None, mark, None, None]}
    return Program(f"marker{wait}", wait, contexts, elements, banks, opregs)


def build_config(seed):
    rng = random.Random(seed)
    script = Script("config")
    first = marker_program(0, 2, 0x11, 0x5A, 0x0000_C3D2_0000_0000)
    second = marker_program(CONTEXTS - 3, CONTEXTS - 1, 0x22, 0xA5, 0x0000_1234_0000_0000)

    def data(count=1, lengths=(8, 24, 64)):
        for _ in range(count):
            script.packet(random_frame(rng, rng.choice(lengths)))

    def expect_error(records, then_clear=True):
        script.config(records)
        script.sync()
        data()
        script.sync()
        if then_clear:
            script.config([first.start()])
            script.sync()

    script.reset(4, check_access=False)
    script.config(first.load(halt_first=False))
    script.sync()
    data(3)
    script.sync()

    # Records for contexts in the set are discarded and the program runs on
    in_set = rec.element_record(2, 0, rec.pe_word(op=rec.PASSB, b_src=rec.B_ZERO,
                                                   d_byte=0, alu_merge=1, all=1))
    expect_error([in_set])
    expect_error([rec.control_record(0, 0)])

    # Records outside the set are accepted
    script.config(second.control_records() + second.element_records())
    script.sync()
    data(2)
    script.sync()

    # BANK and OPREG while running
    expect_error(rec.bank_records(3, 2, 0xFFFF_FFFF_FFFF_FFFF))
    expect_error([rec.opreg_record(0, 0, 0x00)])

    # Malformed records, one at a time
    malformed = [
        rec.element_record(CONTEXTS, 0, 0), rec.element_record(15, 4, 0),
        rec.control_record(CONTEXTS, 0), rec.control_record(15, 0),
        rec.element_record(4, 12, 0), rec.element_record(4, 15, 0),
        0x5 << 60, 0x6 << 60, 0x7 << 60, 0xA << 60, 0xF << 60 | 0x1234,
    ]
    for record in malformed:
        expect_error([record])

    # BANK and OPREG to the wrong kind of element, while halted
    for record in (rec.bank_record(0, 0, 0, 0), rec.bank_record(12, 0, 0, 0),
                   rec.bank_record(5, 0, 1, 0), rec.opreg_record(3, 0, 0),
                   rec.opreg_record(11, 1, 0), rec.opreg_record(13, 0, 0)):
        script.config([rec.halt_record(), record])
        script.sync()
        data(1)
        script.sync()
    script.config([rec.halt_record()])
    script.sync()
    script.config([first.start()])
    script.sync()

    # NOP does nothing, and a bad record never blocks the ones behind it
    script.config([rec.nop_record(), rec.nop_record()])
    script.sync()
    script.config([0xB << 60, rec.element_record(CONTEXTS - 1, 0, 0), rec.nop_record()])
    script.sync()
    script.config([first.start()])
    script.sync()

    # START replaces the program and the guard follows the new set at once
    script.config([second.start(), rec.element_record(0, 1, 0),
                   rec.element_record(second.entry, 1, 0)])
    script.sync()
    data(2)
    script.sync()
    script.config([second.start()])
    script.sync()
    data(1)
    script.sync()

    # A START waiting behind an open result holds the records behind it
    script.ready(READY_STALL, 120)
    data(2, lengths=(64,))
    script.config(first.control_records() + first.element_records()
                  + [first.start(), rec.element_record(2, 0, 0)])
    script.sync()
    data(1)
    script.sync()

    # Data right behind a waiting command belongs to the new program
    script.ready(READY_STALL, 100)
    data(2, lengths=(64,))
    script.config([second.start()])
    data(2, lengths=(24, 64))
    script.sync()
    script.ready(READY_STALL, 80)
    data(1, lengths=(64,))
    script.config([rec.halt_record()])
    data(2, lengths=(8, 40))
    script.sync()
    script.config([rec.halt_record(), rec.nop_record(), first.start()])
    data(2)
    script.sync()

    # Records and data interleaved without pauses
    script.config([rec.element_record(7, 0, 0)])
    data(1)
    script.config([rec.element_record(2, 0, 0)])
    data(1)
    script.config([rec.nop_record()])
    data(1)
    script.sync()
    script.config([first.start()])
    data(1)
    script.sync()

    # Bad START commands halt the tile
    script.config([rec.start_record(1, rec.set_of((0, 2)))])
    script.sync()
    data(2)
    script.sync()
    script.config([first.start()])
    script.sync()
    script.config([rec.start_record(0, rec.set_of((0, 1, CONTEXTS)))])
    script.sync()
    data(1)
    script.sync()

    # Reload while halted, every record taken and HALT clearing cfg_error
    script.config([rec.halt_record()])
    script.sync()
    reload = marker_program(0, 2, 0x33, 0x3C, 0x0000_7788_0000_0000)
    script.config(reload.load(halt_first=False))
    script.sync()
    data(2)
    script.sync()

    # A HALT ignores every bit below its kind, even the fields of a good
    # START, and the next data packets get error results
    script.config([rec.halt_record() | (reload.start() & ((1 << 60) - 1))])
    script.sync()
    data(2)
    script.sync()
    script.config([reload.start()])
    script.sync()
    data(1)
    script.sync()

    # HALT answers data with error results
    script.config([rec.halt_record()])
    script.sync()
    data(3, lengths=(0, 8, 64))
    script.sync()

    # A transition out of the in-use set halts with cfg_error
    escape = Program("escape", 0, {0: dict(flag_sel=rec.IN_AVAIL, next_set=6,
                                           next_clear=0, mask=0, wait=1, start=1)}, {})
    script.config(escape.load())
    script.sync()
    data(2)
    script.sync()

    # A halt in the middle of a packet closes its result with an error
    partial = Program("partial", 0, {
        0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                start=1),
        1: dict(flag_sel=0, next_set=2, next_clear=1, mask=rec.mask_of((0,)), feed=1),
        2: dict(flag_sel=rec.ALWAYS, next_set=3, next_clear=3, mask=0),
        3: dict(flag_sel=rec.ALWAYS, next_set=7, next_clear=7, mask=0),
    }, {
        (1, 0): dict(op=rec.ADD, a_byte=3, b_src=rec.B_REG, b_reg=2, d_byte=3,
                     alu_merge=1, all=1, flag_sel=rec.PE_APPLIED, count=3),
    }, opregs={0: [None, None, 0x40, None]})
    script.config(partial.load())
    script.sync()
    script.packet(random_frame(rng, 80))
    script.sync()
    data(1)
    script.sync()

    # START over a program that feeds in every cycle drops the old
    # program's chosen contexts, so the words behind it are the new
    # program's
    feeder = Program("feeder", 7, {
        7: dict(flag_sel=rec.ALWAYS, next_set=7, next_clear=7, mask=rec.mask_of((0,)),
                feed=1, wait=1, start=1),
    }, {
        (7, 0): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=3, d_byte=6, alu_merge=1,
                     all=1),
    }, opregs={0: [None, None, None, 0x77]})
    script.config(feeder.load())
    script.sync()
    data(2)
    script.config([first.start()])
    data(2)
    script.sync()
    script.config([feeder.start()])
    data(1)
    script.config([rec.halt_record()])
    data(1)
    script.sync()

    # HALT while the feed block after a last word is still set. The stream
    # context hands over to a context without start that chooses itself, so
    # no start context runs after the packet. Data while halted, then START.
    parking = Program("parking", 0, {
        0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                start=1),
        1: dict(flag_sel=rec.ALWAYS, next_set=2, next_clear=2, mask=0),
        2: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=3, next_clear=2,
                mask=rec.mask_of((0,)), feed=1),
        3: dict(flag_sel=rec.ALWAYS, next_set=3, next_clear=3, mask=0),
    }, {
        (2, 0): dict(op=rec.XOR, a_byte=4, b_src=rec.B_REG, b_reg=1, d_byte=4,
                     alu_merge=1, all=1),
    }, opregs={0: [None, 0x6C, None, None]})
    script.config(parking.load())
    script.sync()
    data(1, lengths=(40,))
    script.sync()
    script.config([rec.halt_record()])
    script.sync()
    data(2, lengths=(8, 64))
    script.sync()
    script.config([first.start()])
    script.sync()
    data(2)
    script.sync()
    script.config(parking.load())
    script.sync()
    data(1, lengths=(16,))
    script.sync()
    script.config([first.start()])
    data(2)
    script.sync()

    # Back to the first program
    script.config(first.load())
    script.sync()
    data(2)
    script.end()
    return script


# ----------------------------------------------------------------------------
# halt: transitions out of the in-use set after the first delay slot
# ----------------------------------------------------------------------------

def build_halt(seed):
    """A decision that leaves the in-use set halts the tile at the end of the
    cycle in which it is made, so only the first delay slot after the flag
    executes and feeds. The rest of the packet is discarded and closed with
    an error."""
    rng = random.Random(seed)
    script = Script("halt")
    script.reset(4, check_access=False)
    recovery = programs.rewrite_program()

    # The contexts left to hold feeding, editing words, so that one that ran
    # after the halt would show in the results
    traps = []
    for context in (6, 7):
        traps.append(rec.control_record(context, rec.control_word(
            flag_sel=rec.ALWAYS, next_set=context, next_clear=context,
            mask=rec.mask_of((0, 4, 8)), feed=1, start=1)))
        for element in (0, 4, 8):
            traps.append(rec.element_record(context, element, rec.pe_word(
                op=rec.NOTA, a_byte=2, d_byte=2, alu_merge=1, all=1)))
    script.config(traps)
    script.sync()

    def leave_on(element, count, length, opreg_element):
        program = Program("leave", 0, {
            0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                    start=1),
            1: dict(flag_sel=element, next_set=6, next_clear=1,
                    mask=rec.mask_of((0, element)), feed=1),
        }, {
            (1, 0): dict(op=rec.ADD, a_byte=3, b_src=rec.B_REG, b_reg=2, d_byte=3,
                         alu_merge=1, all=1),
            (1, element): dict(op=rec.XOR, a_byte=5, b_src=rec.B_REG, b_reg=1,
                               d_byte=5, alu_merge=1, all=1,
                               flag_sel=rec.PE_APPLIED, count=count),
        }, opregs={0: [None, None, 0x40, None],
                   opreg_element: [None, 0x0F, None, None]})
        script.config(program.load())
        script.sync()
        script.packet(random_frame(rng, length))
        script.packet(random_frame(rng, 16))
        script.sync()
        script.packet(random_frame(rng, 16))
        script.sync()
        script.config(recovery.load())
        script.sync()
        script.packet(random_frame(rng, 64))
        script.sync()

    leave_on(0, 4, 96, 0)
    leave_on(1, 2, 80, 1)
    leave_on(5, 3, 120, 5)
    leave_on(9, 1, 64, 9)

    # A wait context that feeds and leaves the set on in_avail, so the delay
    # slot that runs before the halt takes words of the packet
    eager = Program("eager", 2, {
        2: dict(flag_sel=rec.IN_AVAIL, next_set=7, next_clear=2, mask=rec.mask_of((0,)),
                feed=1, wait=1, start=1),
    }, {
        (2, 0): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=3, d_byte=1, alu_merge=1,
                     all=1),
    }, opregs={0: [None, None, None, 0x5C]})
    script.config(eager.load())
    script.sync()
    script.packet(random_frame(rng, 64))
    script.sync()
    script.config(recovery.load())
    script.sync()
    script.packet(random_frame(rng, 64))
    script.end()
    return script


# ----------------------------------------------------------------------------
# delay: the two delay slots and the feed block after last
# ----------------------------------------------------------------------------

def build_delay(seed):
    rng = random.Random(seed)
    script = Script("delay")
    script.reset(4, check_access=False)

    # A loop that leaves on its own flag runs two iterations past it
    loop = Program("loop", 0, {
        0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                start=1),
        1: dict(flag_sel=0, next_set=2, next_clear=1, mask=rec.mask_of((0,)), feed=1),
        2: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=0, next_clear=2,
                mask=rec.mask_of((0,)), feed=1),
    }, {
        (1, 0): dict(op=rec.XOR, a_byte=0, b_src=rec.B_REG, b_reg=0, d_byte=0,
                     alu_merge=1, all=1, flag_sel=rec.PE_APPLIED, count=3),
        (2, 0): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=1, d_byte=0, alu_merge=1,
                     all=1),
    }, opregs={0: [0x55, 0xEE, None, None]})
    script.config(loop.load(halt_first=False))
    script.sync()
    for _ in range(4):
        script.packet(random_frame(rng, 64))
    script.sync()
    for length in (24, 40, 48, 200, 24):
        script.packet(random_frame(rng, length))
    script.sync()

    # One start context that feeds every word, with packets back to back
    # and the word index from 0 in each, saturating at 15
    stream = Program("stream", 0, {
        0: dict(flag_sel=rec.ALWAYS, next_set=0, next_clear=0,
                mask=rec.mask_of((0, 1, 2, 4)), feed=1, wait=1, start=1),
    }, {
        (0, 0): dict(op=rec.ADD, a_byte=1, b_src=rec.B_REG, b_reg=0, d_byte=1,
                     alu_merge=1, index=0),
        (0, 1): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=2, alu_merge=1,
                     index=15),
        (0, 2): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=1, d_byte=3, alu_merge=1,
                     index=14),
        (0, 4): dict(op=rec.SUB, a_byte=4, b_src=rec.B_REG, b_reg=0, d_byte=4,
                     alu_merge=1, flag_sel=rec.PE_LAST, all=1),
    }, opregs={0: [0x01, None, None, None], 1: [0x7F, 0x80, None, None],
               2: [None, 0x99, None, None], 4: [0x10, None, None, None]})
    script.config(stream.load())
    script.sync()
    for length in (8, 1, 0, 130, 9, 200, 16, 17, 64, 1, 1, 121):
        script.packet(random_frame(rng, length))
    script.sync()

    # Packets N and N+1 queued behind a stalled output both complete
    program = programs.rewrite_program()
    script.config(program.load())
    script.sync()
    script.ready(READY_STALL, 120)
    for _ in range(3):
        script.packet(random_frame(rng, 64))
    script.sync()
    script.ready(READY_STALL, 60)
    script.packet(random_frame(rng, 110))
    script.packet(random_frame(rng, 65))
    script.sync()

    # First result under a chosen context, timed at the output link from the
    # word whose edit raised the flag, with the flag in each row
    script.ready(READY_ALWAYS)
    for row, numbers in ((0, (3, 4, 5, 6)), (1, (8, 9, 10, 11)), (2, (1, 2, 0, 7))):
        program = switch_program(row, numbers, flag_index=3)
        script.config(program.load())
        script.sync()
        for _ in range(2):
            script.switch((7, SWITCH_FLAG_MARK), (6, SWITCH_CHOSEN_MARK))
            script.packet(switch_frame(rng, 128))
            script.sync()
    script.end()
    return script


SWITCH_FLAG_MARK = 0xF7
SWITCH_FIRST_MARK = 0xA6
SWITCH_CHOSEN_MARK = 0xB6


def switch_program(row, numbers, flag_index):
    """A stream context whose edit of word `flag_index` in `row` raises the
    flag that chooses a second stream context.

    The row's PE 0 marks the word that raises the flag in byte 7, and its
    PE 1 marks every word in byte 6, with one value under each context.
    """
    wait, gap, first, chosen = numbers
    flagger, marker = 4 * row, 4 * row + 1
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=gap, next_clear=wait, mask=0,
                   wait=1, start=1),
        gap: dict(flag_sel=rec.ALWAYS, next_set=first, next_clear=first, mask=0),
        first: dict(flag_sel=flagger, next_set=chosen, next_clear=first,
                    mask=rec.mask_of((flagger, marker)), feed=1),
        chosen: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=chosen,
                     mask=rec.mask_of((marker,)), feed=1),
    }
    elements = {
        (first, flagger): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=7,
                               alu_merge=1, index=flag_index, flag_sel=rec.PE_APPLIED,
                               count=1),
        (first, marker): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=6,
                              alu_merge=1, all=1),
        (chosen, marker): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=1, d_byte=6,
                               alu_merge=1, all=1),
    }
    opregs = {flagger: [SWITCH_FLAG_MARK, None, None, None],
              marker: [SWITCH_FIRST_MARK, SWITCH_CHOSEN_MARK, None, None]}
    return Program(f"switch{row}", wait, contexts, elements, {}, opregs)


def switch_frame(rng, length):
    """Random bytes with no word that carries the flag mark of its own."""
    frame = bytearray(rng.getrandbits(8) for _ in range(length))
    for position in range(7, length, 8):
        if frame[position] == SWITCH_FLAG_MARK:
            frame[position] = 0
    return bytes(frame)


# ----------------------------------------------------------------------------
# mask: configuration registers follow the fetched context's mask
# ----------------------------------------------------------------------------

def build_mask(seed):
    rng = random.Random(seed)
    script = Script("mask")
    script.reset(4, check_access=False)

    # PE 0 and ME 7 on in the wait context, off in a one-cycle gap context,
    # on again with other words in the stream context
    fetch = Program("fetch", 0, {
        0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0,
                mask=rec.mask_of((0, 7, 5)), wait=1, start=1),
        1: dict(flag_sel=rec.ALWAYS, next_set=2, next_clear=2, mask=rec.mask_of((1,))),
        2: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=0, next_clear=2,
                mask=rec.mask_of((0, 5, 7)), feed=1),
    }, {
        (0, 0): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=1, alu_merge=1,
                     all=1),
        (0, 5): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=2, alu_merge=1,
                     all=1),
        (0, 7): dict(mode=rec.FIXED, base=1, all=1),
        (1, 1): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=0, d_byte=0, alu_merge=1,
                     all=1),
        (2, 0): dict(op=rec.PASSB, b_src=rec.B_REG, b_reg=1, d_byte=1, alu_merge=1,
                     all=1),
        (2, 5): dict(op=rec.PASSA, s_mask=0xC0, all=1),
        (2, 7): dict(mode=rec.FIXED, base=6, all=1),
    }, banks={7: [0x1111111111111111 * k for k in range(8)]},
        opregs={0: [0xA0, 0xB1, None, None], 1: [0xC2, None, None, None],
                5: [0xD3, None, None, None]})
    script.config(fetch.load(halt_first=False))
    script.sync()
    for _ in range(3):
        script.packet(random_frame(rng, 64))
    script.sync()

    # Words go round twice. With the end detector firing on the first pass of
    # the last word, the wait context that follows masks every element while
    # that word makes its second pass, so it must come out unedited and once.
    # Counting both passes instead keeps every pass inside the stream context.
    def twice(passes):
        return Program("twice", 0, {
            0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                    start=1),
            1: dict(flag_sel=5, next_set=0, next_clear=1,
                    mask=rec.mask_of((0, 3, 5, 6, 9, 11)), feed=1, loop=1),
        }, {
            (1, 5): dict(op=rec.PASSA, all=1, flag_sel=rec.PE_LAST, count=passes),
            (1, 0): dict(op=rec.ADD, a_byte=2, b_src=rec.B_REG, b_reg=0, d_byte=2,
                         alu_merge=1, all=1),
            (1, 3): dict(mode=rec.FIFO, write=1, all=1),
            (1, 6): dict(op=rec.XOR, a_byte=5, b_src=rec.B_WORD, b_byte=6, d_byte=5,
                         alu_merge=1, all=1),
            (1, 9): dict(op=rec.ADD, a_byte=7, b_src=rec.B_SECOND, b_byte=7, d_byte=7,
                         alu_merge=1, all=1),
            (1, 11): dict(mode=rec.INDEX, base=3, all=1),
        }, banks={11: [rng.getrandbits(64) for _ in range(8)],
                  3: [rng.getrandbits(64) for _ in range(8)]},
            opregs={0: [0x01, None, None, None]})

    script.config(twice(1).load())
    script.sync()
    for length in (8, 1, 0, 5, 8, 3):
        script.packet(random_frame(rng, length))
    script.sync()
    script.config(twice(2).load())
    script.sync()
    for length in (64, 8, 16, 24, 1, 65, 110):
        script.packet(random_frame(rng, length))
    script.sync()
    script.end()
    return script


# ----------------------------------------------------------------------------
# datapath: random stream contexts on every operation and address mode
# ----------------------------------------------------------------------------

def random_pe(rng, allow_acc=True):
    return dict(
        op=rng.choice(list(range(16)) + [rec.ADD, rec.ADC, rec.ADC, rec.SUB]),
        a_byte=rng.randrange(8),
        a_src=int(allow_acc and rng.random() < 0.2), b_src=rng.randrange(4),
        b_reg=rng.randrange(4), b_byte=rng.randrange(8), d_byte=rng.randrange(8),
        alu_merge=int(rng.random() < 0.8),
        s_mask=rng.choice([0, 0, rng.randrange(256), 1 << rng.randrange(8)]),
        s_src=rng.randrange(2), index=rng.randrange(16) if rng.random() < 0.3
        else rng.randrange(4), all=int(rng.random() < 0.6),
        reg_write=int(rng.random() < 0.4), w_reg=rng.randrange(4),
        flag_sel=rng.randrange(4), count=rng.randrange(16))


def random_me(rng, modes):
    return dict(mode=rng.choice(modes), base=rng.randrange(8), stride=rng.randrange(8),
                write=int(rng.random() < 0.4), all=int(rng.random() < 0.7),
                index=rng.randrange(6), flag_sel=rng.randrange(4),
                count=rng.randrange(16))


def random_stream_program(rng, modes):
    """Two wait, gap and stream triples on random context numbers.

    Each stream context hands over to the other triple's wait context, so
    packets alternate between two random configurations, and an ME can push
    in one and pop in the other.
    """
    numbers = rng.sample(range(CONTEXTS), 6)
    triples = [numbers[0:3], numbers[3:6]]
    family = {me: rng.choice(modes) for me in rec.ME_ELEMENTS}
    contexts = {}
    elements = {}
    for position, (wait, gap, stream) in enumerate(triples):
        other_wait = triples[1 - position][0]
        mask = [e for e in range(rec.ELEMENTS) if rng.random() < 0.7]
        chained = [rng.random() < 0.4 for _ in range(3)]
        contexts[wait] = dict(flag_sel=rng.choice([rec.IN_AND_OUT, rec.IN_AND_OUT,
                                                   rec.IN_AVAIL]),
                              next_set=gap, next_clear=wait, mask=0, wait=1, start=1)
        contexts[gap] = dict(flag_sel=rng.choice([rec.ALWAYS, rng.randrange(rec.NEVER, 32)]),
                             next_set=stream, next_clear=stream, mask=0)
        contexts[stream] = dict(flag_sel=rec.IN_LAST_TAKEN, next_set=other_wait,
                                next_clear=stream, mask=rec.mask_of(mask), feed=1,
                                loop=int(rng.random() < 0.1))
        for element in mask:
            if rec.is_me(element):
                fields = random_me(rng, modes)
                if rng.random() < 0.6:
                    fields["mode"] = family[element]
            else:
                fields = random_pe(rng)
                row, column = divmod(element, 4)
                if rng.random() < 0.6:
                    fields.update(s_src=0, s_mask=rng.randrange(1, 256))
                if 4 * row + 3 not in mask:
                    fields["s_src"] = 1
                if chained[column]:
                    if row == 0:
                        fields["op"] = rng.choice([rec.ADD, rec.SUB, rec.ADC])
                    else:
                        fields.update(op=rec.ADC, alu_merge=1)
            elements[(stream, element)] = fields
    banks = {me: [rng.getrandbits(64) for _ in range(8)] for me in rec.ME_ELEMENTS}
    opregs = {pe: [rng.getrandbits(8) for _ in range(4)] for pe in rec.PE_ELEMENTS}
    return Program("random", triples[0][0], contexts, elements, banks, opregs)


def build_datapath(seed):
    script = Script("datapath")
    script.reset(4, check_access=False)
    modes = [rec.FIXED, rec.INDEX, rec.STRIDE, rec.FIFO, rec.LIFO, rec.RANDOM, 6, 7,
             rec.FIFO, rec.LIFO, rec.STRIDE]

    def candidate(rng):
        trial = Script("datapath")
        program = random_stream_program(rng, modes)
        trial.config(program.load())
        for _ in range(rng.randrange(3, 6)):
            length = rng.choice([rng.randrange(1, 40), 64, rng.randrange(100, 140)])
            trial.packet(bytes(rng.getrandbits(8) for _ in range(length)))
        trial.sync()
        return trial.ops

    build_incremental(script, seed, candidate, 200)

    # A bank word written and read in the same cycle reads as it was before
    # the write, so each word leaves with the one written before it
    same_word = Program("same_word", 0, {
        0: dict(flag_sel=rec.IN_AND_OUT, next_set=1, next_clear=0, mask=0, wait=1,
                start=1),
        1: dict(flag_sel=rec.ALWAYS, next_set=2, next_clear=2, mask=0),
        2: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=0, next_clear=2,
                mask=rec.mask_of((0, 3, 8, 11)), feed=1),
    }, {
        (2, 3): dict(mode=rec.FIXED, base=5, write=1, all=1),
        (2, 0): dict(op=rec.PASSA, s_mask=0xFF, all=1),
        (2, 11): dict(mode=rec.FIXED, base=2, write=1, all=1),
        (2, 8): dict(op=rec.PASSA, s_mask=0x0F, all=1),
    }, banks={3: [None] * 5 + [0x0123_4567_89AB_CDEF, None, None],
              11: [None, None, 0xFEDC_BA98_7654_3210] + [None] * 5})
    rng = random.Random(seed)
    script.config(same_word.load())
    for length in (8, 24, 5, 64, 1):
        script.packet(bytes(rng.getrandbits(8) for _ in range(length)))
    script.sync()
    script.end()
    return script


# ----------------------------------------------------------------------------
# flags: element flags observed through the contexts they choose
# ----------------------------------------------------------------------------

FLAG_COUNTS = (0, 1, 2, 3, 1, 0, 2, 5, 1, 9, 12, 15, 0, 8)


def flag_element(rng, element, case):
    """A configuration of the element under test whose flag event is frequent
    enough to be seen. The event kind and count step through their values."""
    count = FLAG_COUNTS[case % len(FLAG_COUNTS)]
    if rec.is_me(element):
        fields = random_me(rng, [rec.FIXED, rec.INDEX, rec.STRIDE, rec.FIFO, rec.LIFO])
        select = (rec.ME_WRITTEN, rec.ME_LAST, rec.ME_WRAPPED, rec.ME_EMPTY)[(case // 2) % 4]
        fields["flag_sel"] = select
        if select == rec.ME_WRITTEN:
            fields["write"] = int(rng.random() < 0.8)
        elif select == rec.ME_WRAPPED:
            fields["mode"] = rec.STRIDE
            fields["stride"] = rng.randrange(1, 8)
        elif select == rec.ME_EMPTY:
            fields["mode"] = rng.choice([rec.FIFO, rec.LIFO])
    else:
        fields = random_pe(rng, allow_acc=False)
        select = (rec.PE_APPLIED, rec.PE_APPLIED, rec.PE_LAST, rec.PE_ZERO,
                  rec.PE_CARRY)[case % 5]
        fields["flag_sel"] = select
        if select == rec.PE_ZERO and rng.random() < 0.3:
            fields.update(op=rec.AND, b_src=rng.choice([rec.B_ZERO, rec.B_WORD]))
        elif rng.random() < 0.5:
            # Frequent carries, so that a flag that also took carries would
            # fire at another word
            fields.update(op=rng.choice([rec.ADD, rec.SUB]), b_src=rec.B_WORD)
    fields["count"] = count
    fields["all"] = int(rng.random() < 0.8)
    return fields


def flag_program(rng, element, case):
    """Two wait, gap and stream triples that differ in one mark.

    After the last word of a packet, the first judge context decides on the
    row-1 flags and the second on the row-2 flags, each exactly two delay
    slots after the cycle in which the word passed that row, and so choose
    the triple for the next packet. A row-0 element decides the stream
    context's own exit instead.
    """
    number = rng.sample(range(CONTEXTS), 8)
    wait_a, gap_a, stream_a, wait_b, gap_b, stream_b, judge_1, judge_2 = number
    row = element // 4
    marker = 10 if element != 10 else 9
    mask = [e for e in range(rec.ELEMENTS) if e in (element, marker) or rng.random() < 0.4]
    wait_flag = rng.choice([rec.IN_AND_OUT, rec.IN_AND_OUT, rec.IN_AVAIL])
    never = rng.randrange(rec.NEVER, 32)
    contexts = {}
    for wait, gap, stream in ((wait_a, gap_a, stream_a), (wait_b, gap_b, stream_b)):
        contexts[wait] = dict(flag_sel=wait_flag, next_set=gap, next_clear=wait,
                              mask=0, wait=1, start=1)
        contexts[gap] = dict(flag_sel=rng.choice([rec.ALWAYS, never]),
                             next_set=stream, next_clear=stream, mask=0)
        if row == 0:
            contexts[stream] = dict(flag_sel=element, next_set=judge_1,
                                    next_clear=stream, mask=rec.mask_of(mask), feed=1,
                                    start=1)
        else:
            contexts[stream] = dict(flag_sel=rec.IN_LAST_TAKEN, next_set=judge_1,
                                    next_clear=stream, mask=rec.mask_of(mask), feed=1)
    if row == 0:
        contexts[judge_1] = dict(flag_sel=never, next_set=wait_a, next_clear=wait_b,
                                 mask=0)
    elif row == 1:
        contexts[judge_1] = dict(flag_sel=element, next_set=wait_a, next_clear=wait_b,
                                 mask=0)
    else:
        contexts[judge_1] = dict(flag_sel=rng.choice([rec.ALWAYS, never]),
                                 next_set=judge_2, next_clear=judge_2, mask=0)
        contexts[judge_2] = dict(flag_sel=element, next_set=wait_a, next_clear=wait_b,
                                 mask=0)
    configs = {e: (random_me(rng, [rec.FIXED, rec.INDEX, rec.STRIDE, rec.FIFO, rec.LIFO])
                  if rec.is_me(e) else random_pe(rng, allow_acc=False)) for e in mask}
    configs[element] = flag_element(rng, element, case)
    elements = {}
    for stream, mark in ((stream_a, 0), (stream_b, 1)):
        for e in mask:
            elements[(stream, e)] = dict(configs[e])
        elements[(stream, marker)] = dict(op=rec.XOR, a_byte=7, b_src=rec.B_REG,
                                          b_reg=mark, d_byte=7, alu_merge=1, all=1)
    banks = {me: [rng.getrandbits(64) for _ in range(8)] for me in rec.ME_ELEMENTS}
    opregs = {pe: [rng.getrandbits(8) for _ in range(4)] for pe in rec.PE_ELEMENTS}
    return Program("flags", wait_a, contexts, elements, banks, opregs)


def flag_exit_program(rng, element, case):
    """A stream context that hands over to a second one when the element's
    flag fires, so every word shows which side of the flag it fell on."""
    wait, gap, first, second = rng.sample(range(CONTEXTS), 4)
    marker = 10 if element != 10 else 9
    mask = [e for e in range(rec.ELEMENTS) if e in (element, marker) or rng.random() < 0.4]
    contexts = {
        wait: dict(flag_sel=rec.IN_AND_OUT, next_set=gap, next_clear=wait, mask=0,
                   wait=1, start=1),
        gap: dict(flag_sel=rec.ALWAYS, next_set=first, next_clear=first, mask=0),
        first: dict(flag_sel=element, next_set=second, next_clear=first,
                    mask=rec.mask_of(mask), feed=1, start=1),
        second: dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=second,
                     mask=rec.mask_of(mask), feed=1),
    }
    configs = {e: (random_me(rng, [rec.FIXED, rec.INDEX, rec.STRIDE, rec.FIFO, rec.LIFO])
                  if rec.is_me(e) else random_pe(rng, allow_acc=False)) for e in mask}
    configs[element] = flag_element(rng, element, case)
    elements = {}
    for stream, mark in ((first, 0), (second, 1)):
        for e in mask:
            elements[(stream, e)] = dict(configs[e])
        elements[(stream, marker)] = dict(op=rec.XOR, a_byte=7, b_src=rec.B_REG,
                                          b_reg=mark, d_byte=7, alu_merge=1, all=1)
    banks = {me: [rng.getrandbits(64) for _ in range(8)] for me in rec.ME_ELEMENTS}
    opregs = {pe: [rng.getrandbits(8) for _ in range(4)] for pe in rec.PE_ELEMENTS}
    return Program("exit", wait, contexts, elements, banks, opregs)


def link_probe_program(rng):
    """A chain after the wait context whose judge reads one link flag.

    Three chain contexts feed or not at random and are reached through the
    set or the clear branch at random, with a context of the other feed bit
    on the branch not taken. The judge chooses between two one-cycle
    contexts, one of which steps ME 3's LFSR. The chain contexts write
    ME 3's RANDOM read word into the words they feed, so every later packet
    shows how often the judge found the flag set.
    """
    wait, first, second, third, judge, counted, passed, stream = rng.sample(
        range(CONTEXTS), 8)
    chain = [first, second, third, judge]
    feeds = {context: rng.randrange(2) for context in (first, second, third, judge)}
    contexts = {wait: dict(flag_sel=rec.IN_AVAIL, next_set=first, next_clear=wait,
                           mask=0, wait=1, start=1)}
    tally = rec.mask_of((0, 3))
    for here, following in zip(chain, chain[1:]):
        others = [c for c in feeds if feeds[c] != feeds[following]] or [following]
        other = rng.choice(others)
        if rng.random() < 0.5:
            control = dict(flag_sel=rec.ALWAYS, next_set=following, next_clear=other)
        else:
            control = dict(flag_sel=rng.randrange(rec.NEVER, 32), next_set=other,
                           next_clear=following)
        contexts[here] = dict(control, mask=tally, feed=feeds[here])
    contexts[judge] = dict(flag_sel=rng.choice([rec.IN_AVAIL, rec.IN_AVAIL,
                                                rec.IN_LAST_TAKEN, rec.IN_AND_OUT]),
                           next_set=counted, next_clear=passed, mask=tally,
                           feed=feeds[judge])
    contexts[counted] = dict(flag_sel=rec.ALWAYS, next_set=stream, next_clear=stream,
                             mask=rec.mask_of((3,)))
    contexts[passed] = dict(flag_sel=rec.ALWAYS, next_set=stream, next_clear=stream,
                            mask=0)
    contexts[stream] = dict(flag_sel=rec.IN_LAST_TAKEN, next_set=wait, next_clear=stream,
                            mask=rec.mask_of((1,)), feed=1)
    elements = {}
    for context in (first, second, third, judge, counted):
        elements[(context, 3)] = dict(mode=rec.RANDOM, all=1)
        elements[(context, 0)] = dict(op=rec.PASSA, s_mask=0x3C, all=1)
    elements[(stream, 1)] = dict(op=rec.XOR, a_byte=0, b_src=rec.B_REG, b_reg=0,
                                 d_byte=0, alu_merge=1, all=1)
    banks = {3: [rng.getrandbits(64) for _ in range(8)]}
    opregs = {1: [rng.getrandbits(8), 0, 0, 0]}
    return Program("probe", wait, contexts, elements, banks, opregs)


def build_flags(seed):
    script = Script("flags")
    script.reset(4, check_access=False)
    rng = random.Random(seed)
    grower = Incremental(script, seed)

    def offer(make, count, label):
        for _ in range(count):
            for _ in range(80):
                trial = Script("flags")
                make(trial)
                if grower.offer(trial.ops):
                    break
            else:
                raise CaseError(f"flags: no usable {label} case")

    for case in range(16):
        for element in range(rec.ELEMENTS):
            def element_case(trial, element=element, case=case):
                trial.config(flag_program(rng, element, case).load())
                for _ in range(rng.randrange(4, 7)):
                    length = rng.choice([rng.randrange(1, 24), rng.randrange(1, 80), 64,
                                         rng.randrange(100, 160)])
                    trial.packet(bytes(rng.getrandbits(8) for _ in range(length)))
                trial.sync()

            def exit_case(trial, element=element, case=case):
                trial.config(flag_exit_program(rng, element, case).load())
                # A high count is reached over several short packets, with idle
                # cycles between them in which the counter must hold
                short = FLAG_COUNTS[case % len(FLAG_COUNTS)] >= 8
                for _ in range(rng.randrange(5, 8) if short else rng.randrange(3, 6)):
                    length = (rng.randrange(8, 48) if short
                              else rng.choice([rng.randrange(8, 80), 64, 120, 160]))
                    trial.packet(bytes(rng.getrandbits(8) for _ in range(length)))
                    trial.sync()

            if case % 2:
                offer(exit_case, 1, f"exit on element {element}")
            else:
                offer(element_case, 1, f"element {element}")

    def probe_case(trial):
        trial.config(link_probe_program(rng).load())
        trial.sync()
        for _ in range(rng.randrange(5, 9)):
            trial.packet(bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 33))))
            chance = rng.random()
            if chance < 0.3:
                trial.packet(bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 17))))
            elif chance < 0.6:
                trial.config([rec.nop_record()] * rng.randrange(1, 4))
            trial.sync()
    offer(probe_case, 30, "link probe")
    script.end()
    return script


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BUILDERS = {
    "rewrite": build_rewrite,
    "stress": build_stress,
    "idle": build_idle,
    "config": build_config,
    "reset": build_reset,
    "halt": build_halt,
    "delay": build_delay,
    "mask": build_mask,
    "gaps": build_gaps,
    "clken": build_clken,
    "datapath": build_datapath,
    "flags": build_flags,
}


def check_rewrite(script, emulator):
    """The model's results against the rewrite worked out on bytes."""
    frames = []
    current = b""
    for kind, data, keep, last, error in emulator.expected:
        if kind != EXP_WORD:
            continue
        current += data.to_bytes(8, "little")[:bin(keep).count("1")]
        if last:
            frames.append(current)
            current = b""
    if len(frames) != len(script.frames):
        raise CaseError("rewrite: result count differs from the frame count")
    for number, (frame, result) in enumerate(zip(script.frames, frames)):
        if len(frame) >= 34 and programs.rewrite_reference(frame, script.program) != result:
            raise CaseError(f"rewrite: frame {number} differs from the byte reference")


def main():
    parser = argparse.ArgumentParser(description="Write the tile testbench cases.")
    parser.add_argument("names", nargs="*", default=list(BUILDERS))
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    for name in arguments.names:
        seed = arguments.seed + sum(name.encode())
        script = BUILDERS[name](seed)
        reference, ops = emulate_all(script, seed)
        if hasattr(script, "frames"):
            check_rewrite(script, reference)
        if not all(reference.fall_taken):
            raise CaseError(f"{name}: a word offered as rst_n falls is not taken")
        if name in PORTABLE:
            check_portable(script, seed, reference)
        contexts = 0 if name in PORTABLE else CONTEXTS
        limit = write_case(name, script, reference, ops, contexts)
        figures = " ".join(f"{key} {value:.1f}" for key, value in reference.figures.items())
        print(f"{name:9s} {len(ops):6d} ops {len(reference.expected):6d} words "
              f"{reference.step_count:7d} cycles  limit {limit}  {figures}")


if __name__ == "__main__":
    main()
