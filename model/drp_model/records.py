# ============================================================================
# records.py : tile configuration words and records
# ============================================================================

# Field tables: (name, lowest bit, width)

PE_FIELDS = (
    ("op",        0,  4),
    ("a_byte",    4,  3),
    ("a_src",     7,  1),
    ("b_src",     8,  2),
    ("b_reg",     10, 2),
    ("b_byte",    12, 3),
    ("d_byte",    15, 3),
    ("alu_merge", 18, 1),
    ("s_mask",    19, 8),
    ("s_src",     27, 1),
    ("index",     28, 4),
    ("all",       32, 1),
    ("reg_write", 33, 1),
    ("w_reg",     34, 2),
    ("flag_sel",  36, 2),
    ("count",     38, 4),
)

ME_FIELDS = (
    ("mode",      0,  3),
    ("base",      3,  3),
    ("stride",    6,  3),
    ("write",     9,  1),
    ("all",       10, 1),
    ("index",     11, 4),
    ("flag_sel",  15, 2),
    ("count",     17, 4),
)

CONTROL_FIELDS = (
    ("flag_sel",   0,  5),
    ("next_set",   5,  4),
    ("next_clear", 9,  4),
    ("mask",       13, 12),
    ("feed",       25, 1),
    ("loop",       26, 1),
    ("wait",       27, 1),
    ("start",      28, 1),
)

# ALU operations
PASSA, ADD, ADC, SUB, AND, OR, XOR, NOTA = range(8)
SHL, SHR, MIN, MAX, PASSB = range(8, 13)

# Operand sources
B_REG, B_SECOND, B_WORD, B_ZERO = range(4)

# PE flag events
PE_ZERO, PE_CARRY, PE_APPLIED, PE_LAST = range(4)

# ME address modes and flag events
FIXED, INDEX, STRIDE, FIFO, LIFO, RANDOM = range(6)
ME_WRAPPED, ME_EMPTY, ME_WRITTEN, ME_LAST = range(4)

# Link flags and constants of the control word
IN_AVAIL = 12
OUT_FREE = 13
IN_AND_OUT = 14
IN_LAST_TAKEN = 15
ALWAYS = 16
NEVER = 17

# Element numbering
ELEMENTS = 12
ME_ELEMENTS = (3, 7, 11)
PE_ELEMENTS = tuple(e for e in range(ELEMENTS) if e not in ME_ELEMENTS)

# Record kinds
NOP, ELEMENT, CONTROL, BANK, OPREG = 0x0, 0x1, 0x2, 0x3, 0x4
START, HALT = 0x8, 0x9


def is_me(element):
    return element in ME_ELEMENTS


def pack(fields, values):
    word = 0
    names = {name for name, _, _ in fields}
    for key in values:
        if key not in names:
            raise KeyError(f"unknown field {key}")
    for name, low, width in fields:
        value = int(values.get(name, 0))
        if value < 0 or value >= (1 << width):
            raise ValueError(f"field {name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


def pe_word(**values):
    return pack(PE_FIELDS, values)


def me_word(**values):
    return pack(ME_FIELDS, values)


def control_word(**values):
    values = dict(values)
    if "mask" in values and not isinstance(values["mask"], int):
        values["mask"] = mask_of(values["mask"])
    return pack(CONTROL_FIELDS, values)


def mask_of(elements):
    mask = 0
    for element in elements:
        mask |= 1 << element
    return mask


def set_of(contexts):
    bits = 0
    for context in contexts:
        bits |= 1 << context
    return bits


# Records

def element_record(context, element, word):
    return (ELEMENT << 60) | ((context & 0xF) << 56) | ((element & 0xF) << 52) \
        | (word & ((1 << 48) - 1))


def control_record(context, word):
    return (CONTROL << 60) | ((context & 0xF) << 56) | (word & ((1 << 29) - 1))


def bank_record(element, address, half, data):
    return (BANK << 60) | ((element & 0xF) << 52) | ((address & 0x7) << 48) \
        | ((half & 1) << 32) | (data & 0xFFFFFFFF)


def bank_records(element, address, value):
    return [bank_record(element, address, 0, value & 0xFFFFFFFF),
            bank_record(element, address, 1, value >> 32)]


def opreg_record(element, register, value):
    return (OPREG << 60) | ((element & 0xF) << 52) | ((register & 0x3) << 48) \
        | (value & 0xFF)


def start_record(entry, in_use):
    if not isinstance(in_use, int):
        in_use = set_of(in_use)
    return (START << 60) | ((entry & 0xF) << 56) | (in_use & 0xFFFF)


def halt_record():
    return HALT << 60


def nop_record():
    return NOP << 60


def decode_record(record):
    kind = (record >> 60) & 0xF
    fields = {"kind": kind}
    if kind == ELEMENT:
        fields.update(context=(record >> 56) & 0xF, element=(record >> 52) & 0xF,
                      word=record & ((1 << 48) - 1))
    elif kind == CONTROL:
        fields.update(context=(record >> 56) & 0xF, word=record & ((1 << 29) - 1))
    elif kind == BANK:
        fields.update(element=(record >> 52) & 0xF, address=(record >> 48) & 0x7,
                      half=(record >> 32) & 1, data=record & 0xFFFFFFFF)
    elif kind == OPREG:
        fields.update(element=(record >> 52) & 0xF, register=(record >> 48) & 0x3,
                      value=record & 0xFF)
    elif kind == START:
        fields.update(entry=(record >> 56) & 0xF, in_use=record & 0xFFFF)
    return fields
