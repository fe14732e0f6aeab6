PORTS = 6
STEPS = 128
ROWS = 16
COLUMNS = 16
CODE_BITS = 512
BEAT_BITS = 384
ROW_BITS = 256
CODEBOOK_ENTRIES = 512
SRAM_WORDS = 256
BF16_NAN = 0x7FC0
BF16_INFINITY = 0x7F80


# bf16 fields

def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def bf16_pack(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def bf16_to_float(value):
    sign, exponent, mantissa = bf16_fields(value)
    if exponent == 255:
        magnitude = float("nan") if mantissa else float("inf")
    elif exponent == 0:
        magnitude = mantissa * 2.0 ** -133
    else:
        magnitude = (128 + mantissa) * 2.0 ** (exponent - 134)
    return -magnitude if sign else magnitude


# bf16 product

def bf16_multiply(a, b):
    sign_a, exponent_a, mantissa_a = bf16_fields(a)
    sign_b, exponent_b, mantissa_b = bf16_fields(b)
    sign = sign_a ^ sign_b

    nan_a = exponent_a == 255 and mantissa_a != 0
    nan_b = exponent_b == 255 and mantissa_b != 0
    infinite_a = exponent_a == 255 and mantissa_a == 0
    infinite_b = exponent_b == 255 and mantissa_b == 0
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0

    if nan_a or nan_b:
        return BF16_NAN
    if (infinite_a and zero_b) or (infinite_b and zero_a):
        return BF16_NAN
    if infinite_a or infinite_b:
        return bf16_pack(sign, 255, 0)
    if zero_a or zero_b:
        return bf16_pack(sign, 0, 0)

    product = (128 + mantissa_a) * (128 + mantissa_b)
    exponent = exponent_a + exponent_b - 127
    shift = 7
    if product >= 1 << 15:
        shift = 8
        exponent += 1

    significand = product >> shift
    remainder = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1

    if exponent >= 255:
        return bf16_pack(sign, 255, 0)
    if exponent <= 0:
        return bf16_pack(sign, 0, 0)
    return bf16_pack(sign, exponent, significand & 0x7F)


# trellis state and hash

def trellis_state(code, step):
    state = 0
    for bit in range(16):
        position = (4 * step + bit) % CODE_BITS
        state |= ((code >> position) & 1) << bit
    return state


def hash_state(state):
    product = state * state
    index = (product >> 16) & 0x1FF
    sign = (product >> 15) & 1
    return index, sign


# codebook

def codebook_entry(first, second):
    return (second << 16) | first


def sram_words(entries):
    return [entries[2 * address] | (entries[2 * address + 1] << 32) for address in range(SRAM_WORDS)]


def read_entry(words, index):
    word = words[index >> 1]
    if index & 1:
        return (word >> 32) & 0xFFFFFFFF
    return word & 0xFFFFFFFF


def select_and_sign(entry, sign, state, eco1=False):
    first = entry & 0xFFFF
    second = (entry >> 16) & 0xFFFF
    if eco1:
        if (state >> 15) & 1:
            first ^= 0x8000
            second ^= 0x8000
    elif sign:
        second ^= 0x8000
    return first, second


# tile decode

def tile_weights(code, words, eco1=False):
    weights = []
    for step in range(STEPS):
        state = trellis_state(code, step)
        index, sign = hash_state(state)
        weights.extend(select_and_sign(read_entry(words, index), sign, state, eco1))
    return weights


def decode_tile(code, scales, words, eco1=False):
    weights = tile_weights(code, words, eco1)
    return [[bf16_multiply(weights[COLUMNS * row + column], scales[row]) for column in range(COLUMNS)]
            for row in range(ROWS)]


def pack_row(row):
    value = 0
    for column, word in enumerate(row):
        value |= word << (16 * column)
    return value


def unpack_row(value):
    return [(value >> (16 * column)) & 0xFFFF for column in range(COLUMNS)]


# beats

def tile_to_beats(code, scales):
    beat0 = code & ((1 << BEAT_BITS) - 1)
    beat1 = code >> BEAT_BITS
    for row, scale in enumerate(scales):
        beat1 |= scale << (128 + 16 * row)
    return beat0, beat1


def beats_to_tile(beat0, beat1):
    code = beat0 | ((beat1 & ((1 << 128) - 1)) << BEAT_BITS)
    scales = [(beat1 >> (128 + 16 * row)) & 0xFFFF for row in range(ROWS)]
    return code, scales


# port convention
# a matrix is a list of tiles, a tile is (code, scales)

def link_beats(matrices):
    beats = []
    for matrix in matrices:
        for number, (code, scales) in enumerate(matrix):
            last = int(number == len(matrix) - 1)
            beat0, beat1 = tile_to_beats(code, scales)
            beats.append((beat0, last))
            beats.append((beat1, last))
    return beats


def tile_ports(matrix):
    return [number % PORTS for number in range(len(matrix))]


def expected_port_rows(matrices, words, eco1=False):
    streams = [[] for _ in range(PORTS)]
    for matrix in matrices:
        for number, (code, scales) in enumerate(matrix):
            rows = decode_tile(code, scales, words, eco1)
            streams[number % PORTS].extend(pack_row(row) for row in rows)
    return streams


def port_tile_counts(tile_count):
    return [(tile_count + PORTS - 1 - port) // PORTS for port in range(PORTS)]


# ECO 2 takes every beat offered out of reset, so a lost tile drops out of the
# stream and the port count runs on over the tiles taken; a lost tile with
# wb_last leaves its matrix open until a taken tile with wb_last ends it.
def taken_matrices(matrices, lost):
    taken = []
    current = []
    number = 0
    for matrix in matrices:
        for position, tile in enumerate(matrix):
            last = position == len(matrix) - 1
            if number not in lost:
                current.append(tile)
                if last:
                    taken.append(current)
                    current = []
            number += 1
    if current:
        taken.append(current)
    return taken


# The longest idle at the boundary after the matrix. A port that carries one
# tile fewer than port 0 waits up to one tile time, because the next matrix
# restarts on port 0 behind its last tile.
def boundary_idle_cycles(tile_count, lanes=8):
    counts = port_tile_counts(tile_count)
    tile_cycles = STEPS // lanes
    return [(counts[0] - count) * tile_cycles for count in counts]


# tile buffer at the link, one call a clk cycle. wb_ready in a cycle is the
# ready attribute left by the call before, as the register gives it. The base
# transfers a beat only with wb_ready high; ECO 2 transfers every beat offered.

class Ingress:
    ENTRIES = 6

    def __init__(self, eco2=False):
        self.eco2 = eco2
        self.ready_free = 3 if eco2 else 1
        self.free = self.ENTRIES
        self.phase = 0
        self.lost = False
        self.ready = False

    # release frees the head entry, as the dispatcher does after its beat 1
    def cycle(self, valid, release=False, enable=True):
        outcome = None
        free = self.free
        if valid and (self.ready or self.eco2):
            if self.phase == 0:
                self.lost = free == 0
                if self.lost:
                    outcome = "lost"
                else:
                    free -= 1
                    outcome = "stored"
            else:
                outcome = "dropped" if self.lost else "stored"
                self.lost = False
            self.phase ^= 1
        if release:
            free += 1
        self.free = free
        self.ready = free >= self.ready_free and (enable or self.phase == 1)
        return outcome


# ahb register map

class RegisterModel:
    CTRL = 0x000
    STATUS = 0x004
    CB_ADDR = 0x008
    CB_DATA0 = 0x00C
    CB_DATA1 = 0x010
    OKAY = "OKAY"
    ERROR = "ERROR"

    def __init__(self, eco2=False):
        self.eco2 = eco2
        self.codebook = [0] * SRAM_WORDS
        self.main_in_reset = False
        self.main_drained = True
        self.enable_main = 0
        self.overrun_pending = 0
        self.overrun_flag = 0
        self.reset_fabric()

    # resets and main domain state

    def reset_fabric(self, write_pending=False):
        if write_pending:
            self.deliver()
        self.ctrl = 0
        self.cb_addr = 0
        self.cb_data0 = 0
        self.cb_data1 = 0
        self.cb_drop = 0
        self.cb_abort = 0
        self.idle = 0
        self.holding = None

    # A word held when the main reset asserts is either acknowledged first or
    # lost and flagged by CB_ABORT, so the caller picks the outcome.
    def set_main_reset(self, asserted, write_pending=False):
        if asserted and not self.main_in_reset:
            if write_pending:
                self.deliver()
            elif self.holding is not None:
                self.cb_abort = 1
            self.holding = None
            self.enable_main = 0
            self.idle = 0
        if asserted:
            self.overrun_pending = 0
            self.overrun_flag = 0
        self.main_in_reset = asserted

    # ECO 2: a beat 0 found no free entry. The main domain keeps the overrun
    # until a status word has carried it, whatever the fabric domain does.
    def overrun(self):
        if self.eco2 and not self.main_in_reset:
            self.overrun_pending = 1

    def set_main_drained(self, drained):
        self.main_drained = drained

    # The crossings are not timed here. A call stands for enough clock cycles
    # for ENABLE to reach the main domain, the held word to be acknowledged and
    # the status to return.
    def synchronize(self):
        if self.main_in_reset:
            return
        self.enable_main = self.ctrl & 1
        self.deliver()
        self.idle = int(not self.enable_main and self.main_drained)
        if self.overrun_pending:
            self.overrun_flag = 1
            self.overrun_pending = 0

    # The main domain acknowledges every word, so a word that finds it busy is
    # dropped and flagged rather than lost silently.
    def deliver(self):
        if self.holding is None or self.main_in_reset:
            return
        address, word = self.holding
        if not self.enable_main and self.main_drained:
            self.codebook[address] = word
        else:
            self.cb_drop = 1
        self.holding = None

    def status(self):
        return (self.idle
                | int(self.main_in_reset) << 1
                | int(self.holding is not None) << 2
                | self.cb_drop << 8
                | self.cb_abort << 9
                | self.overrun_flag << 10)

    # bus transfers

    def read(self, address, size=2):
        if size != 2:
            return self.ERROR, 0
        if address == self.CTRL:
            return self.OKAY, self.ctrl
        if address == self.STATUS:
            return self.OKAY, self.status()
        if address == self.CB_ADDR:
            return self.OKAY, self.cb_addr
        if address == self.CB_DATA0:
            return self.OKAY, self.cb_data0
        if address == self.CB_DATA1:
            return self.OKAY, self.cb_data1
        return self.ERROR, 0

    def write(self, address, data, size=2):
        data &= 0xFFFFFFFF
        if size != 2:
            return self.ERROR
        if address == self.CTRL:
            self.ctrl = data & 1
            return self.OKAY
        if address == self.STATUS:
            if (data >> 8) & 1:
                self.cb_drop = 0
            if (data >> 9) & 1:
                self.cb_abort = 0
            if (data >> 10) & 1:
                self.overrun_flag = 0
            return self.OKAY
        if address == self.CB_ADDR:
            self.cb_addr = data & 0xFF
            return self.OKAY
        if address == self.CB_DATA0:
            self.cb_data0 = data
            return self.OKAY
        if address == self.CB_DATA1:
            return self._write_word(data)
        return self.ERROR

    # wait states while the holding register is full are modelled by
    # delivering the pending word first
    def _write_word(self, data):
        status = self.status()
        if self.ctrl & 1 or not status & 1 or status & 2:
            return self.ERROR
        if self.holding is not None:
            self.deliver()
        self.cb_data1 = data
        self.holding = (self.cb_addr, (data << 32) | self.cb_data0)
        self.cb_addr = (self.cb_addr + 1) & 0xFF
        return self.OKAY
