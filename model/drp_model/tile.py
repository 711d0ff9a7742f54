# ============================================================================
# tile.py : cycle model of the drp_tile ports and array
# ============================================================================

from collections import deque

from . import records as rec

LFSR_SEED = 0xACE1


class Undefined(Exception):
    """Raised when a result depends on behaviour that the contract leaves open."""


# ----------------------------------------------------------------------------
# Word and ALU functions
# ----------------------------------------------------------------------------

def word_bytes(value):
    return [(value >> (8 * k)) & 0xFF for k in range(8)]


def bytes_word(values):
    word = 0
    for k, byte in enumerate(values):
        if byte is None:
            raise Undefined("undefined byte in a word")
        word |= byte << (8 * k)
    return word


def lfsr_step(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


def alu(op, a, b, carry_in):
    """Result and carry out, with None for an undefined operand."""
    if op in (rec.PASSA,) or op >= 13:
        return a, 0
    if op == rec.NOTA:
        return (None if a is None else (~a) & 0xFF), 0
    if op == rec.PASSB:
        return b, 0
    if a is None or b is None:
        return None, None
    if op == rec.ADD:
        total = a + b
        return total & 0xFF, total >> 8
    if op == rec.ADC:
        if carry_in is None:
            return None, None
        total = a + b + carry_in
        return total & 0xFF, total >> 8
    if op == rec.SUB:
        return (a - b) & 0xFF, 1 if a < b else 0
    if op == rec.AND:
        return a & b, 0
    if op == rec.OR:
        return a | b, 0
    if op == rec.XOR:
        return a ^ b, 0
    if op == rec.SHL:
        return (a << (b & 7)) & 0xFF, 0
    if op == rec.SHR:
        return a >> (b & 7), 0
    if op == rec.MIN:
        return min(a, b), 0
    if op == rec.MAX:
        return max(a, b), 0
    raise AssertionError(op)


class Bundle:
    __slots__ = ("data", "keep", "last", "index", "ret")

    def __init__(self, data, keep, last, index, ret):
        self.data = data
        self.keep = keep
        self.last = last
        self.index = index
        self.ret = ret

    def copy(self, **changes):
        bundle = Bundle(list(self.data), self.keep, self.last, self.index, self.ret)
        for key, value in changes.items():
            setattr(bundle, key, value)
        return bundle


class InputItem:
    __slots__ = ("data", "keep", "last", "cfg")

    def __init__(self, data, keep, last, cfg):
        self.data = data
        self.keep = keep
        self.last = last
        self.cfg = cfg


class Outputs:
    __slots__ = ("in_ready", "out_valid", "out_data", "out_keep", "out_last",
                 "out_error", "busy", "cfg_error")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Tile:
    """One drp_tile, clocked one rising edge at a time.

    The contract fixes the array, the context pipeline and the records. The
    buffers are sized by the implementation, so their depths and latencies
    are options, and a result that changes with them is not a property of
    the contract.
    """

    def __init__(self, contexts=12, in_depth=4, in_latency=1, out_depth=8,
                 out_latency=1, in_avail_arrivals=False, in_avail_all_data=False,
                 lfsr_all_modes=True, room_counts_pop=False):
        self.contexts = contexts
        self.in_depth = in_depth
        self.in_latency = in_latency
        self.out_depth = out_depth
        self.out_latency = out_latency
        self.in_avail_arrivals = in_avail_arrivals
        self.in_avail_all_data = in_avail_all_data
        self.lfsr_all_modes = lfsr_all_modes
        self.room_counts_pop = room_counts_pop

        # Stores that reset leaves alone
        self.store = [[None] * 16 for _ in range(rec.ELEMENTS)]
        self.control = [None] * 16
        self.bank = [[[None] * 8 for _ in range(8)] for _ in range(3)]
        self.opreg = [[None] * 4 for _ in range(rec.ELEMENTS)]
        self.acc = [None] * rec.ELEMENTS
        self.cfg_reg = [None] * rec.ELEMENTS
        self.stride_ptr = [None] * 3
        self.cycle = 0
        self.reset_pin = 0
        self.reset_state()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    def reset_state(self):
        self.halted = True
        self.in_use = 0
        self.cfg_error = 0
        self.busy = 0
        self.in_ready = 0
        self.exec_ctx = None
        self.fetch_ctx = None
        self.prev_exec = None
        self.rows = [None, None, None]
        self.ret = None
        self.in_pipe = deque()
        self.in_buf = deque()
        self.out_stage = deque()
        self.out_buf = deque()
        self.carry = [0] * rec.ELEMENTS
        self.flag = [0] * rec.ELEMENTS
        self.counter = [0] * rec.ELEMENTS
        self.in_avail = 0
        self.out_free = 0
        self.in_last_taken = 0
        self.packet_index = 0
        self.mid_packet = False
        self.pending_error = 0
        self.lfsr = [LFSR_SEED ^ me for me in rec.ME_ELEMENTS]
        self.acc = [None] * rec.ELEMENTS
        self.cfg_reg = [None] * rec.ELEMENTS
        self.clear_queues()

    def clear_queues(self):
        self.fifo_head = [0] * 3
        self.fifo_tail = [0] * 3
        self.fifo_count = [0] * 3
        self.lifo_count = [0] * 3

    # ------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------

    def outputs(self):
        out = Outputs()
        out.in_ready = self.in_ready
        out.busy = self.busy
        out.cfg_error = self.cfg_error
        if self.out_buf:
            data, keep, last, error = self.out_buf[0]
            out.out_valid = 1
            out.out_data, out.out_keep, out.out_last, out.out_error = data, keep, last, error
        else:
            out.out_valid = 0
            out.out_data, out.out_keep, out.out_last, out.out_error = 0, 0, 0, 0
        return out

    def in_reset(self):
        """True when the coming edge resets the tile."""
        return not self.reset_pin

    def edge(self, rst_n=1, clk_en=1, in_valid=0, in_data=0, in_keep=0, in_last=0,
             in_cfg=0, out_ready=0):
        """One rising edge of clk, returning (input taken, output word taken)."""
        self.cycle += 1

        # The reset registers at the pin load rst_n on every edge, and the
        # tile is reset at the edge after one at which they loaded 0. A
        # transfer at that edge takes place on the ports and is then lost.
        resetting = not self.reset_pin
        self.reset_pin = 1 if rst_n else 0
        if not clk_en:
            if resetting:
                self.reset_state()
            return False, None
        taken_in = bool(in_valid and self.in_ready)
        taken_out = self.out_buf[0] if (self.out_buf and out_ready) else None
        if resetting:
            self.reset_state()
            return taken_in, taken_out
        self.step(InputItem(in_data, in_keep, in_last, in_cfg) if taken_in else None,
                  taken_out is not None)
        return taken_in, taken_out

    # ------------------------------------------------------------------
    # Context lookups
    # ------------------------------------------------------------------

    def ctrl(self, context):
        word = self.control[context]
        if word is None:
            raise Undefined(f"context {context} has no control word")
        return rec.unpack(rec.CONTROL_FIELDS, word)

    def feeds(self, context):
        return 1 if isinstance(context, int) and self.ctrl(context)["feed"] else 0

    def flag_value(self, select, flags):
        if select <= 15:
            return flags[select]
        return 1 if select == rec.ALWAYS else 0

    def successor(self, context, flags):
        ctrl = self.ctrl(context)
        value = self.flag_value(ctrl["flag_sel"], flags)
        if value is None:
            if ctrl["next_set"] != ctrl["next_clear"]:
                raise Undefined(f"context {context} decides on an undefined flag")
            return ctrl["next_set"]
        return ctrl["next_set"] if value else ctrl["next_clear"]

    def head_data_words(self, buffer):
        count = 0
        for item in buffer:
            if item.cfg:
                if self.in_avail_all_data:
                    continue
                break
            count += 1
        return count

    def in_flight(self):
        count = sum(1 for row in self.rows if row is not None)
        return count + (1 if self.ret is not None else 0)

    def out_occupancy(self):
        return len(self.out_buf) + len(self.out_stage)

    def drained(self):
        return (self.in_flight() == 0 and self.out_occupancy() == 0
                and self.pending_error == 0 and not self.mid_packet)

    # ------------------------------------------------------------------
    # One enabled cycle
    # ------------------------------------------------------------------

    def step(self, arrival, popped):
        exec_ctx = self.exec_ctx
        ctrl = self.ctrl(exec_ctx) if isinstance(exec_ctx, int) else None
        entry = isinstance(exec_ctx, int) and exec_ctx != self.prev_exec
        mask = ctrl["mask"] if ctrl else 0
        old_flags = self.flag_regs()
        head = self.in_buf[0] if self.in_buf else None
        last_fed = False
        consumed = False

        # Row 0 input
        row_in = None
        occupancy = self.out_occupancy() - (1 if (popped and self.room_counts_pop) else 0)
        if self.ret is not None:
            row_in = self.ret.copy(ret=False)
        elif ctrl and ctrl["feed"] and head is not None and not head.cfg:
            blocked = self.in_last_taken and not ctrl["start"]
            if not ctrl["loop"] and any(row is not None and row.ret for row in self.rows):
                blocked = True
            room = self.out_depth - occupancy >= self.in_flight() + 1
            if room and not blocked:
                self.in_buf.popleft()
                consumed = True
                row_in = Bundle(word_bytes(head.data), head.keep, head.last,
                                self.packet_index, bool(ctrl["loop"]))
                if head.last:
                    last_fed = True
                    self.packet_index = 0
                    self.mid_packet = False
                else:
                    self.packet_index = min(self.packet_index + 1, 15)
                    self.mid_packet = True

        # A halted tile consumes data words and answers each packet
        if self.halted and head is not None and not head.cfg and not consumed:
            self.in_buf.popleft()
            consumed = True
            if head.last:
                self.pending_error += 1
                self.mid_packet = False
                self.packet_index = 0

        # Rows
        new_rows = [None, None, None]
        new_carry = [0] * rec.ELEMENTS
        new_flag = [0] * rec.ELEMENTS
        bundle = row_in
        for row in range(3):
            if row > 0:
                bundle = self.rows[row - 1]
            new_rows[row] = self.row_step(row, bundle, mask, entry, new_carry, new_flag)

        # Row 2 leaves for the output buffer or the return register
        leaving = self.rows[2]
        new_ret = None
        out_push = []
        if leaving is not None:
            if leaving.ret:
                new_ret = leaving
            else:
                out_push.append((bytes_word(leaving.data), leaving.keep,
                                 int(leaving.last), 0))

        # Output buffer
        if popped:
            self.out_buf.popleft()
        if (self.pending_error and self.in_flight() == 0 and row_in is None
                and self.out_occupancy() < self.out_depth):
            out_push.append((0, 0, 1, 1))
            self.pending_error -= 1
        if self.out_latency > 1:
            while self.out_stage:
                self.out_buf.append(self.out_stage.popleft())
            self.out_stage.extend(out_push)
        else:
            self.out_buf.extend(out_push)
        if self.out_occupancy() > self.out_depth:
            raise AssertionError("output buffer overflow")

        self.rows = new_rows
        self.ret = new_ret
        self.carry = new_carry
        self.flag = new_flag

        # Loader
        error_set = False
        command_acted = None
        head = self.in_buf[0] if (self.in_buf and not consumed) else None
        if head is not None and head.cfg:
            fields = rec.decode_record(head.data)
            kind = fields["kind"]
            if kind in (rec.START, rec.HALT):
                if self.drained():
                    self.in_buf.popleft()
                    command_acted = fields
            else:
                self.in_buf.popleft()
                error_set = self.load_record(fields)

        # Context pipeline
        old_fetch = self.fetch_ctx
        next_exec = old_fetch
        next_fetch = None
        halt_now = False
        if isinstance(old_fetch, int):
            decided = self.successor(old_fetch, old_flags)
            if (self.in_use >> decided) & 1:
                next_fetch = decided
            else:
                # Halt at the end of this cycle. The context executing now
                # completes and the fetched one never executes.
                halt_now = True
        if isinstance(old_fetch, int):
            fetched = self.ctrl(old_fetch)
            for element in range(rec.ELEMENTS):
                if (fetched["mask"] >> element) & 1:
                    word = self.store[element][old_fetch]
                    self.cfg_reg[element] = None if word is None else (
                        rec.unpack(rec.ME_FIELDS if rec.is_me(element) else rec.PE_FIELDS, word))

        if ctrl and ctrl["start"]:
            self.in_last_taken = 0
        if last_fed:
            self.in_last_taken = 1
        self.prev_exec = exec_ctx

        if halt_now:
            self.halt()
            error_set = True
        else:
            self.exec_ctx = next_exec
            self.fetch_ctx = next_fetch

        if command_acted is not None:
            self.cfg_error = 0
            if command_acted["kind"] == rec.HALT:
                self.halt()
            else:
                entry_ctx = command_acted["entry"]
                in_use = command_acted["in_use"]
                good = ((in_use >> entry_ctx) & 1) and (in_use >> self.contexts) == 0
                if good:
                    self.halted = False
                    self.in_use = in_use
                    self.exec_ctx = None
                    self.fetch_ctx = entry_ctx
                    self.in_last_taken = 0
                    self.lfsr = [LFSR_SEED ^ me for me in rec.ME_ELEMENTS]
                    self.clear_queues()
                else:
                    self.halt()
                    error_set = True
        if error_set:
            self.cfg_error = 1

        # Input side
        if self.in_latency > 1:
            while self.in_pipe:
                self.in_buf.append(self.in_pipe.popleft())
            if arrival is not None:
                self.in_pipe.append(arrival)
        elif arrival is not None:
            self.in_buf.append(arrival)
        if len(self.in_buf) + len(self.in_pipe) > self.in_depth:
            raise AssertionError("input buffer overflow")
        self.in_ready = 1 if len(self.in_buf) + len(self.in_pipe) < self.in_depth else 0

        # Link flags as registered
        words = self.head_data_words(self.in_buf)
        if self.in_avail_arrivals:
            words += self.head_data_words(self.in_pipe)
        pending = self.feeds(self.exec_ctx) + self.feeds(self.fetch_ctx)
        self.in_avail = 1 if words > pending else 0
        room = self.out_depth - self.out_occupancy()
        self.out_free = 1 if room >= self.in_flight() + pending + 1 else 0
        self.busy = 0 if self.idle() else 1

    def halt(self):
        self.halted = True
        self.in_use = 0
        self.exec_ctx = None
        self.fetch_ctx = None

    def flag_regs(self):
        flags = list(self.flag) + [self.in_avail, self.out_free,
                                   self.in_avail & self.out_free, self.in_last_taken]
        return flags

    def idle(self):
        if self.in_buf or self.in_pipe or self.out_occupancy() or self.in_flight():
            return False
        if self.pending_error:
            return False
        if self.halted:
            return True
        chosen = self.exec_ctx
        if not isinstance(chosen, int) or chosen != self.fetch_ctx:
            return False
        if not self.ctrl(chosen)["wait"]:
            return False
        try:
            return self.successor(chosen, self.flag_regs()) == chosen
        except Undefined:
            return False

    # ------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------

    def load_record(self, fields):
        """Apply one record, True when it is discarded with an error."""
        kind = fields["kind"]
        if kind == rec.NOP:
            return False
        if kind in (rec.ELEMENT, rec.CONTROL):
            context = fields["context"]
            if context >= self.contexts or (self.in_use >> context) & 1:
                return True
            if kind == rec.ELEMENT:
                element = fields["element"]
                if element >= rec.ELEMENTS:
                    return True
                self.store[element][context] = fields["word"]
            else:
                self.control[context] = fields["word"]
            return False
        if kind == rec.BANK:
            element = fields["element"]
            if not self.halted or element not in rec.ME_ELEMENTS:
                return True
            bank = self.bank[rec.ME_ELEMENTS.index(element)][fields["address"]]
            first = 4 * fields["half"]
            for k in range(4):
                bank[first + k] = (fields["data"] >> (8 * k)) & 0xFF
            return False
        if kind == rec.OPREG:
            element = fields["element"]
            if not self.halted or element not in rec.PE_ELEMENTS:
                return True
            self.opreg[element][fields["register"]] = fields["value"]
            return False
        return True

    # ------------------------------------------------------------------
    # Array
    # ------------------------------------------------------------------

    def row_step(self, row, word, mask, entry, new_carry, new_flag):
        me = 4 * row + 3
        second = self.me_step(row, word, (mask >> me) & 1, entry, new_flag)
        if word is None:
            for column in range(3):
                self.pe_idle(4 * row + column, (mask >> (4 * row + column)) & 1, entry)
            return None
        result = list(word.data)
        taken = [False] * 8
        for column in (2, 1, 0):
            element = 4 * row + column
            edit = self.pe_step(element, word, second, (mask >> element) & 1, entry,
                                new_carry, new_flag)
            if edit is None:
                continue
            for k in range(8):
                if edit[k] is not None and not taken[k]:
                    result[k] = edit[k][0]
                    taken[k] = True
        return Bundle(result, word.keep, word.last, word.index, word.ret)

    def count_event(self, element, entry, event, count_field, new_flag):
        if entry:
            self.counter[element] = 0
        if event is None:
            self.counter[element] = None
            new_flag[element] = None
            return
        if not event:
            return
        counter = self.counter[element]
        if counter is None or counter >= 15:
            self.counter[element] = None
            new_flag[element] = None
            return
        counter += 1
        self.counter[element] = counter
        new_flag[element] = 1 if counter == max(count_field, 1) else 0

    def pe_idle(self, element, enabled, entry):
        if enabled and entry:
            self.counter[element] = 0

    def pe_step(self, element, word, second, enabled, entry, new_carry, new_flag):
        if not enabled:
            return None
        cfg = self.cfg_reg[element]
        if cfg is None:
            raise Undefined(f"element {element} runs without a configuration")
        applies = cfg["all"] or cfg["index"] == word.index
        if not applies:
            self.count_event(element, entry, 0, cfg["count"], new_flag)
            return None
        opregs = self.opreg[element]
        if cfg["s_src"]:
            second_bytes = [opregs[k % 4] for k in range(8)]
        elif second is None:
            second_bytes = [None] * 8
        else:
            second_bytes = second
        a = self.acc[element] if cfg["a_src"] else word.data[cfg["a_byte"]]
        b_src = cfg["b_src"]
        if b_src == rec.B_REG:
            b = opregs[cfg["b_reg"]]
        elif b_src == rec.B_SECOND:
            b = second_bytes[cfg["b_byte"]]
        elif b_src == rec.B_WORD:
            b = word.data[cfg["b_byte"]]
        else:
            b = 0
        carry_in = self.carry[element - 4] if element >= 4 else 0
        result, carry_out = alu(cfg["op"], a, b, carry_in)

        edit = [None] * 8
        for k in range(8):
            if (cfg["s_mask"] >> k) & 1:
                edit[k] = (second_bytes[k],)
        if cfg["alu_merge"]:
            edit[cfg["d_byte"]] = (result,)

        self.acc[element] = result
        if cfg["reg_write"]:
            opregs[cfg["w_reg"]] = result
        new_carry[element] = carry_out

        select = cfg["flag_sel"]
        if select == rec.PE_ZERO:
            event = None if result is None else int(result == 0)
        elif select == rec.PE_CARRY:
            event = carry_out
        elif select == rec.PE_APPLIED:
            event = 1
        else:
            event = int(word.last)
        self.count_event(element, entry, event, cfg["count"], new_flag)
        return edit

    def me_step(self, row, word, enabled, entry, new_flag):
        element = 4 * row + 3
        if not enabled:
            return None
        cfg = self.cfg_reg[element]
        if cfg is None:
            raise Undefined(f"element {element} runs without a configuration")
        mode = cfg["mode"]
        if mode > rec.RANDOM:
            mode = rec.FIXED
        bank = self.bank[row]
        if entry:
            self.stride_ptr[row] = cfg["base"]

        # Read address
        if mode == rec.FIXED:
            address = cfg["base"]
        elif mode == rec.INDEX:
            address = None if word is None else (cfg["base"] + word.index) % 8
        elif mode == rec.STRIDE:
            address = self.stride_ptr[row]
        elif mode == rec.FIFO:
            address = self.fifo_head[row]
        elif mode == rec.LIFO:
            count = self.lifo_count[row]
            address = count - 1 if count else None
        else:
            address = self.lfsr[row] & 7
        second = None if address is None else list(bank[address])

        access = word is not None and (cfg["all"] or cfg["index"] == word.index)
        event = 0
        if access:
            write = cfg["write"]
            select = cfg["flag_sel"]
            if mode in (rec.FIFO, rec.LIFO):
                if mode == rec.FIFO:
                    count = self.fifo_count[row]
                    if write:
                        if count < 8:
                            self.write_bank(bank[self.fifo_tail[row]], word)
                            self.fifo_tail[row] = (self.fifo_tail[row] + 1) % 8
                            self.fifo_count[row] = count + 1
                    elif count:
                        self.fifo_head[row] = (self.fifo_head[row] + 1) % 8
                        self.fifo_count[row] = count - 1
                    after = self.fifo_count[row]
                else:
                    count = self.lifo_count[row]
                    if write:
                        if count < 8:
                            self.write_bank(bank[count], word)
                            self.lifo_count[row] = count + 1
                    elif count:
                        self.lifo_count[row] = count - 1
                    after = self.lifo_count[row]
                # A pop from an empty queue leaves it empty, and a push to a
                # full one writes no word.
                if select == rec.ME_WRAPPED:
                    event = None
                elif select == rec.ME_EMPTY:
                    event = int(after == 0)
                elif select == rec.ME_WRITTEN:
                    event = int(write and count < 8)
                else:
                    event = int(word.last)
            else:
                if write:
                    self.write_bank(bank[address], word)
                wrapped = 0
                if mode == rec.STRIDE:
                    total = self.stride_ptr[row] + cfg["stride"]
                    wrapped = int(total > 7)
                    self.stride_ptr[row] = total % 8
                if select == rec.ME_WRAPPED:
                    event = wrapped if mode == rec.STRIDE else None
                elif select == rec.ME_EMPTY:
                    event = None
                elif select == rec.ME_WRITTEN:
                    event = int(write)
                else:
                    event = int(word.last)
        self.count_event(element, entry, event, cfg["count"], new_flag)

        if self.lfsr_all_modes or mode == rec.RANDOM:
            self.lfsr[row] = lfsr_step(self.lfsr[row])
        return second

    @staticmethod
    def write_bank(target, word):
        for k in range(8):
            if (word.keep >> k) & 1:
                target[k] = word.data[k]
