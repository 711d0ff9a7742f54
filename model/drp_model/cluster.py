# ============================================================================
# cluster.py : reference model of the drp_cluster top
# ============================================================================

from .tile import Tile

TILES = 8
LANES = 4

KIND_DATA = 0
KIND_CONFIG = 1


# ----------------------------------------------------------------------------
# Descriptors and beats
# ----------------------------------------------------------------------------

def descriptor(kind, tiles=0, length=0, reserved=0):
    """Descriptor word, whose reserved bits the cluster ignores."""
    reserved_mask = ((1 << 60) - 1) & ~(0xFF << 40) & ~0xFFFF
    return ((kind & 0xF) << 60) | ((tiles & 0xFF) << 40) | (length & 0xFFFF) \
        | (reserved & reserved_mask)


def words_of_bytes(payload):
    """Payload bytes as (word, keep) pairs, byte 0 first."""
    words = []
    for offset in range(0, len(payload), 8):
        chunk = payload[offset:offset + 8]
        word = int.from_bytes(bytes(chunk), "little")
        words.append((word, (1 << len(chunk)) - 1))
    return words


def beats_of_words(words):
    """Packet words as rx beats (data, keep, last), unused bytes zero."""
    beats = []
    for first in range(0, len(words), LANES):
        group = words[first:first + LANES]
        data = 0
        keep = 0
        for lane, (word, word_keep) in enumerate(group):
            data |= word << (64 * lane)
            keep |= word_keep << (8 * lane)
        beats.append([data, keep, False])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


def packet_beats(head, payload):
    """Beats of a packet with descriptor head and payload bytes."""
    return beats_of_words([(head, 0xFF)] + words_of_bytes(payload))


def words_of_beat(data, keep, last):
    """Words of one rx beat. The last beat holds only words with keep bits."""
    words = []
    for lane in range(LANES):
        lane_keep = (keep >> (8 * lane)) & 0xFF
        if last and lane_keep == 0:
            break
        words.append(((data >> (64 * lane)) & ((1 << 64) - 1), lane_keep))
    return words


class ResultBeat:
    """One expected tx beat, with a compare bit for each data byte checked."""

    __slots__ = ("data", "keep", "last", "error", "compare", "segment", "packet")

    def __init__(self, data, keep, last, error, compare, segment, packet):
        self.data = data
        self.keep = keep
        self.last = last
        self.error = error
        self.compare = compare
        self.segment = segment
        self.packet = packet


def pack_result(words, segment, packet, word_compare=0xFF):
    """Result words packed four to a beat, word j in lane j % 4."""
    beats = []
    for first in range(0, len(words), LANES):
        group = words[first:first + LANES]
        data = keep = compare = 0
        for lane, (word, word_keep, _, _) in enumerate(group):
            data |= word << (64 * lane)
            keep |= word_keep << (8 * lane)
            compare |= word_compare << (8 * lane)
        beats.append(ResultBeat(data, keep, False, False, compare, segment, packet))
    beats[-1].last = True
    beats[-1].error = bool(words[-1][3])
    return beats


# ----------------------------------------------------------------------------
# Tile slot
# ----------------------------------------------------------------------------

def reset_tile(tile):
    """rst_n low for one edge. The tile resets on the edge after it."""
    tile.edge(rst_n=0)
    tile.edge(rst_n=1)
    return tile


class TileSlot:
    """One tile model fed a whole packet at a time, with its result drained.

    Each packet reaches an idle tile. The cluster can hand a tile its next
    packet sooner, and a program whose streaming context edits the first
    words in rows 1 and 2 then sees them under its wait context. The cases
    keep to programs that are free of that, or space their packets.
    """

    SETTLE_CYCLES = 8

    def __init__(self, number, tile_options=None):
        self.number = number
        self.tile = reset_tile(Tile(**(tile_options or {})))

    def reset(self):
        reset_tile(self.tile)

    @property
    def cfg_error(self):
        return self.tile.cfg_error

    def run(self, words, cfg, limit):
        pending = list(words)
        result = []
        for _ in range(limit):
            item = pending[0] if pending else None
            taken_in, taken_out = self.tile.edge(
                in_valid=int(item is not None),
                in_data=item[0] if item else 0,
                in_keep=item[1] if item else 0,
                in_last=int(item is not None and len(pending) == 1),
                in_cfg=int(cfg), out_ready=1)
            if taken_in:
                pending.pop(0)
            done = False
            if taken_out is not None:
                result.append(taken_out)
                done = bool(taken_out[2])
            if cfg and not pending and not self.tile.in_buf and not self.tile.in_pipe:
                done = True
            if done:
                for _ in range(self.SETTLE_CYCLES):
                    self.tile.edge(out_ready=1)
                return None if cfg else result
        raise RuntimeError(f"tile {self.number}: packet of {len(words)} words "
                           f"not finished in {limit} cycles")

    def data(self, words):
        return self.run(words, False, 64 * len(words) + 400)

    def config(self, words):
        self.run(words, True, 64 * len(words) + 400)


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

class Cluster:
    """Packet-level model of the cluster: rx beats in, expected tx beats out.

    Results are kept in segments, one for each reset. Results of an older
    segment that are still in flight when a reset comes may be cut, so the
    testbench takes them as a prefix that ends at the reset.
    """

    def __init__(self, tile_options=None):
        self.tiles = [TileSlot(number, tile_options) for number in range(TILES)]
        self.rotation = 0
        self.segment = 0
        self.results = []
        self.result_packets = 0
        self.rx_words = []
        self.rx_inside = False
        self.rx_discard = False
        self.masks = {}

    # rx stream

    def rx_beat(self, data, keep, last):
        if self.rx_discard:
            if last:
                self.rx_discard = False
                self.rx_inside = False
            return
        self.rx_words += words_of_beat(data, keep, last)
        self.rx_inside = not last
        if last:
            words = self.rx_words
            self.rx_words = []
            self.packet(words)

    def packet(self, words):
        head = words[0][0]
        payload = words[1:] or [(0, 0)]
        kind = (head >> 60) & 0xF
        if kind == KIND_DATA:
            tile = self.rotation
            self.rotation = (self.rotation + 1) % TILES
            result = self.tiles[tile].data(payload)
            compare = self.masks.get(tile, 0xFF)
            beats = pack_result(result, self.segment, self.result_packets, compare)
            self.result_packets += 1
            self.results += beats
        elif kind == KIND_CONFIG:
            tiles = (head >> 40) & 0xFF
            for tile in range(TILES):
                if (tiles >> tile) & 1:
                    self.tiles[tile].config(payload)

    def compare_mask(self, tile, word_compare):
        """Bytes of each result word of a tile that the testbench checks."""
        self.masks[tile] = word_compare

    # Resets

    def core_reset(self):
        """rst_n: the rest of an interrupted rx packet is discarded.

        A result that had started on tx when the reset came is closed by one
        beat with tx_last and tx_error set and tx_keep and tx_data zero. The
        testbench expects that beat after a cut older segment.
        """
        if self.rx_inside:
            self.rx_discard = True
        self.rx_words = []
        self.reset_core()

    def fab_reset(self):
        """fab_rst_n: the fabric starts again at a packet boundary."""
        self.rx_inside = False
        self.rx_discard = False
        self.rx_words = []
        self.reset_core()

    def reset_core(self):
        self.segment += 1
        self.rotation = 0
        for tile in self.tiles:
            tile.reset()

    # Status

    def cfg_error(self):
        value = 0
        for tile in self.tiles:
            value |= tile.cfg_error << tile.number
        return value
