"""Reference model of the GF(64) relaxed min-max LDPC decoder."""

from dataclasses import dataclass, field

# Field and code
POLYNOMIAL = 0x43
SYMBOLS = 64
COLUMNS = 24
PAYLOAD_COLUMNS = 22
CIRCULANT = 32
ROWS = 2
RELIABILITY_MAX = 31
LIST_SIZE = 16
DELTAS_PER_EDGE = 4
BASIS_SIZE = 6
FRAME_BEATS = 192
PACKET_BEATS = 6
PAYLOAD_BEATS = 66
INVALID_EDGE = 31
LIMIT_DEFAULT = 8
REVISIONS = ("A0", "A1")

EXP = [0] * 126
LOG = [0] * SYMBOLS
_value = 1
for _power in range(63):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x40:
        _value ^= POLYNOMIAL
for _power in range(63, 126):
    EXP[_power] = EXP[_power - 63]


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    if a == 0:
        return 0
    return EXP[(63 - LOG[a]) % 63]


def message_basis(entries):
    return 4 if entries > 8 else 3


@dataclass
class Config:
    shift: list
    coefficient: list
    limit: int = LIMIT_DEFAULT
    zero_limit: bool = False

    def copy(self):
        return Config([row[:] for row in self.shift], [row[:] for row in self.coefficient], self.limit,
                      self.zero_limit)


def default_config():
    shift = [[k for k in range(COLUMNS)], [(2 * k) % CIRCULANT for k in range(COLUMNS)]]
    coefficient = [[EXP[k % 63] for k in range(COLUMNS)],
                   [EXP[(3 * k + 7) % 63] for k in range(COLUMNS)]]
    return Config(shift, coefficient, LIMIT_DEFAULT)


def check_symbols(config, row, check):
    """Symbols (column, index) and coefficients of one check."""
    return [(k, (check + config.shift[row][k]) % CIRCULANT, config.coefficient[row][k]) for k in range(COLUMNS)]


def syndromes(config, hard):
    """All 64 check syndromes of hard decisions hard[k][j]."""
    result = []
    for row in range(ROWS):
        for check in range(CIRCULANT):
            value = 0
            for k, j, h in check_symbols(config, row, check):
                value ^= gf_multiply(h, hard[k][j])
            result.append(value)
    return result


# Input converter

def llr_value(nibble):
    return nibble - 16 if nibble & 8 else nibble


def symbol_candidates(llrs, entries):
    """The best entries candidates (reliability, symbol) of six bit LLRs, LLR > 0 favouring bit 0."""
    hard = 0
    magnitude = []
    for bit, llr in enumerate(llrs):
        if llr < 0:
            hard |= 1 << bit
        magnitude.append(abs(llr))
    scored = []
    for symbol in range(SYMBOLS):
        flipped = symbol ^ hard
        cost = sum(magnitude[bit] for bit in range(6) if flipped >> bit & 1)
        scored.append((min(cost, RELIABILITY_MAX), symbol))
    scored.sort()
    return scored[:entries]


# Vector arithmetic

def lookup(message, symbol):
    """Reliability of a symbol in a message, or the message's default."""
    for reliability, candidate in message:
        if candidate == symbol:
            return reliability
    return message[-1][0] if message else 0


def subtract(posterior, message):
    values = [(reliability - lookup(message, symbol), symbol) for reliability, symbol in posterior]
    low = min(value for value, _ in values)
    result = [(min(value - low, RELIABILITY_MAX), symbol) for value, symbol in values]
    result.sort()
    return result


def merge(vector, message, entries):
    vector_default = vector[-1][0]
    vector_symbols = {symbol for _, symbol in vector}
    values = [(reliability + lookup(message, symbol), symbol) for reliability, symbol in vector]
    for reliability, symbol in message:
        if symbol not in vector_symbols:
            values.append((vector_default + reliability, symbol))
    low = min(value for value, _ in values)
    result = sorted((min(value - low, RELIABILITY_MAX), symbol) for value, symbol in values)
    return result[:entries]


def edge_deltas(vector, coefficient, column):
    """Deltas (reliability, edge, delta) of entries 1 to 4 of an incoming vector."""
    base = vector[0][1]
    return [(vector[n][0], column, gf_multiply(coefficient, vector[n][1] ^ base))
            for n in range(1, DELTAS_PER_EDGE + 1)]


def sorted_list(deltas):
    return sorted(deltas)[:LIST_SIZE]


def build_basis(entries_list):
    """Greedy GF(2) basis of the list, in list order: (reliability, edge, delta) tuples."""
    basis = []
    span = {0}
    for reliability, edge, delta in entries_list:
        if len(basis) == BASIS_SIZE:
            break
        if delta in span:
            continue
        basis.append((reliability, edge, delta))
        span = span | {value ^ delta for value in span}
    return basis


@dataclass
class CheckState:
    basis: list = field(default_factory=list)
    syndrome: int = 0
    hard: list = field(default_factory=lambda: [0] * COLUMNS)

    def word(self):
        """The 246-bit check-state memory word."""
        value = 0
        for slot in range(BASIS_SIZE):
            if slot < len(self.basis):
                reliability, edge, delta = self.basis[slot]
                entry = edge << 11 | reliability << 6 | delta
            else:
                entry = 0xFFFF
            value |= entry << (16 * slot)
        value |= self.syndrome << 96
        for column in range(COLUMNS):
            value |= self.hard[column] << (102 + 6 * column)
        return value


def generate(state, column, coefficient, entries):
    """Message to one edge: (reliability, symbol) in (group, symbol) order, cut to entries."""
    available = [entry for entry in state.basis if entry[1] != column][:message_basis(entries)]
    inverse = gf_inverse(coefficient)
    combos = []
    for mask in range(1 << len(available)):
        eta = 0
        group = 0
        for position, (_, _, delta) in enumerate(available):
            if mask >> position & 1:
                eta ^= delta
                group = position + 1
        reliability = available[group - 1][0] if group else 0
        symbol = state.hard[column] ^ gf_multiply(inverse, state.syndrome ^ eta)
        combos.append((group, symbol, reliability))
    combos.sort()
    return [(reliability, symbol) for _, symbol, reliability in combos[:entries]]


# Check and layer processing

@dataclass
class EdgeTrace:
    row: int
    check: int
    column: int
    index: int
    posterior: list
    old_message: list
    vector: list
    new_message: list
    new_posterior: list


def process_check(posteriors, config, row, check, previous_state, first_iteration, entries, trace=None):
    """One check: updates posteriors[k][j] in place and returns the new check state."""
    edges = check_symbols(config, row, check)
    vectors = []
    olds = []
    deltas = []
    state = CheckState(hard=[0] * COLUMNS)
    for k, j, h in edges:
        posterior = posteriors[k][j]
        old = [] if first_iteration else generate(previous_state, k, h, entries)
        vector = subtract(posterior, old)
        vectors.append(vector)
        olds.append(old)
        deltas.extend(edge_deltas(vector, h, k))
        state.hard[k] = vector[0][1]
        state.syndrome ^= gf_multiply(h, vector[0][1])
    state.basis = build_basis(sorted_list(deltas))
    for (k, j, h), vector, old in zip(edges, vectors, olds):
        message = generate(state, k, h, entries)
        new = merge(vector, message, entries)
        if trace is not None:
            trace.append(EdgeTrace(row, check, k, j, posteriors[k][j], old, vector, message, new))
        posteriors[k][j] = new
    return state


@dataclass
class DecodeResult:
    hard: list
    iterations: int
    passed: bool
    layers: int


def decode(posteriors, config, entries, trace=None, states=None):
    """Layered decoding of posteriors[k][j] (modified in place)."""
    if states is None:
        states = [[CheckState() for _ in range(CIRCULANT)] for _ in range(ROWS)]
    layer = 0
    while True:
        row = layer % 2
        first_iteration = layer < 2
        for check in range(CIRCULANT):
            states[row][check] = process_check(posteriors, config, row, check, states[row][check],
                                               first_iteration, entries, trace)
        hard = [[posteriors[k][j][0][1] for j in range(CIRCULANT)] for k in range(COLUMNS)]
        if layer >= 1:
            zero = not any(syndromes(config, hard))
            if zero or layer + 1 == 2 * config.limit:
                return DecodeResult(hard, layer // 2 + 1, zero, layer + 1)
        layer += 1


# Stream formats

def frame_beats(llrs):
    """192 input beats of a frame from llrs[k][j][bit] (ints -8..7): (tuser, tlast, tdata)."""
    beats = []
    for group in range(6):
        for j in range(CIRCULANT):
            data = 0
            for lane in range(4):
                for bit in range(6):
                    data |= (llrs[4 * group + lane][j][bit] & 0xF) << (24 * lane + 4 * bit)
            beats.append((0, 1 if group == 5 and j == CIRCULANT - 1 else 0, data))
    return beats


def beats_to_llrs(beats):
    llrs = [[[0] * 6 for _ in range(CIRCULANT)] for _ in range(COLUMNS)]
    for number, (_, _, data) in enumerate(beats[:FRAME_BEATS]):
        group, j = divmod(number, CIRCULANT)
        for lane in range(4):
            for bit in range(6):
                llrs[4 * group + lane][j][bit] = llr_value(data >> (24 * lane + 4 * bit) & 0xF)
    return llrs


def packet_beats(config):
    """Six configuration beats."""
    beats = []
    for beat in range(PACKET_BEATS):
        data = 0
        for slot in range(8):
            entry = 8 * beat + slot
            row, column = divmod(entry, COLUMNS)
            field_value = config.coefficient[row][column] << 5 | config.shift[row][column]
            data |= field_value << (11 * slot)
        if beat == 0:
            data |= (config.limit & 0xF) << 88
        beats.append((1, 1 if beat == PACKET_BEATS - 1 else 0, data))
    return beats


def parse_packet(beats, revision="A0"):
    """The configuration of a packet, or None if it is rejected.

    Revision A0 rejects limit field 0, and revision A1 takes it as the default limit with zero_limit set."""
    if len(beats) != PACKET_BEATS or any(tuser == 0 for tuser, _, _ in beats[1:]):
        return None
    shift = [[0] * COLUMNS for _ in range(ROWS)]
    coefficient = [[0] * COLUMNS for _ in range(ROWS)]
    for beat, (_, _, data) in enumerate(beats):
        for slot in range(8):
            entry = 8 * beat + slot
            row, column = divmod(entry, COLUMNS)
            field_value = data >> (11 * slot) & 0x7FF
            shift[row][column] = field_value & 0x1F
            coefficient[row][column] = field_value >> 5
    limit = beats[0][2] >> 88 & 0xF
    if any(c == 0 for row in coefficient for c in row):
        return None
    if limit == 0 and revision == "A0":
        return None
    if limit == 0:
        return Config(shift, coefficient, LIMIT_DEFAULT, True)
    return Config(shift, coefficient, limit)


def payload_symbols(hard):
    symbols = []
    for group in range(6):
        for j in range(CIRCULANT):
            lanes = 4 if group < 5 else 2
            for lane in range(lanes):
                symbols.append(hard[4 * group + lane][j])
    return symbols


def output_beats(hard, status):
    """66 payload beats and the status beat: (tlast, tdata)."""
    payload = 0
    if hard is not None:
        for number, symbol in enumerate(payload_symbols(hard)):
            payload |= symbol << (6 * number)
    beats = [(0, payload >> (64 * b) & (2 ** 64 - 1)) for b in range(PAYLOAD_BEATS)]
    beats.append((1, status))
    return beats


def status_word(iterations, passed, length_error, user_error, rejected, limit, zero_limit=False):
    return (iterations | int(passed) << 4 | int(length_error) << 5 | int(user_error) << 6
            | int(rejected) << 7 | limit << 8 | int(zero_limit) << 12)


# Whole-block behaviour

def converter_posteriors(llrs, entries):
    return [[symbol_candidates(llrs[k][j], entries) for j in range(CIRCULANT)] for k in range(COLUMNS)]


@dataclass
class Decoder:
    """Transaction-level model of the block: input units in, output beats out."""
    entries: int = 8
    revision: str = "A0"
    config: Config = field(default_factory=default_config)
    rejected: bool = False
    results: list = field(default_factory=list)

    def __post_init__(self):
        if self.revision not in REVISIONS:
            raise ValueError(f"unknown revision {self.revision}")

    def reset(self):
        self.config = default_config()
        self.rejected = False

    def unit(self, beats):
        """One packet or frame, ending at TLAST. Returns the output beats it causes."""
        if beats[0][0] == 1:
            parsed = parse_packet(beats, self.revision)
            if parsed is None:
                self.rejected = True
            else:
                self.config = parsed
            return []
        length_error = len(beats) != FRAME_BEATS
        user_error = any(tuser for tuser, _, _ in beats[1:])
        limit = self.config.limit
        zero_limit = self.config.zero_limit
        if length_error or user_error:
            status = status_word(0, False, length_error, user_error, self.rejected, limit, zero_limit)
            self.rejected = False
            self.results.append(None)
            return output_beats(None, status)
        posteriors = converter_posteriors(beats_to_llrs(beats), self.entries)
        result = decode(posteriors, self.config, self.entries)
        self.results.append(result)
        status = status_word(result.iterations, result.passed, False, False, self.rejected, limit, zero_limit)
        self.rejected = False
        return output_beats(result.hard, status)
