"""Write the stimulus and expected results of the converter and packer testbenches from the model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ldpc_model import (CIRCULANT, COLUMNS, FRAME_BEATS, ROWS, Config, default_config, frame_beats,  # noqa: E402
                        output_beats, packet_beats, parse_packet, payload_symbols, status_word,
                        symbol_candidates)

EVENT_FRAME_START = 1
EVENT_FRAME_LOADED = 2
EVENT_COMMIT = 3
EVENT_REJECTED = 4
EVENT_RESET = 5


def random_llrs(rng):
    """LLRs of a frame, with many ties and saturated values."""
    llrs = []
    for _ in range(COLUMNS):
        column = []
        for _ in range(CIRCULANT):
            style = rng.randrange(4)
            if style == 0:
                column.append([rng.randrange(-8, 8) for _ in range(6)])
            elif style == 1:
                column.append([rng.choice((-1, 0, 1, 2)) for _ in range(6)])
            elif style == 2:
                column.append([rng.choice((-8, 7)) for _ in range(6)])
            else:
                column.append([rng.choice((0, 4, -4)) for _ in range(6)])
        llrs.append(column)
    return llrs


def random_config(rng):
    shift = [[rng.randrange(CIRCULANT) for _ in range(COLUMNS)] for _ in range(ROWS)]
    coefficient = [[rng.randrange(1, 64) for _ in range(COLUMNS)] for _ in range(ROWS)]
    return Config(shift, coefficient, rng.randrange(1, 16))


def candidates_word(llrs, entries):
    word = 0
    for number, (reliability, symbol) in enumerate(symbol_candidates(llrs, entries)):
        word |= (reliability << 6 | symbol) << (11 * number)
    return word


def llr_nibbles(data, lane):
    values = []
    for bit in range(6):
        nibble = data >> (24 * lane + 4 * bit) & 0xF
        values.append(nibble - 16 if nibble & 8 else nibble)
    return values


def table_word(config):
    shifts = 0
    coefficients = 0
    for row in range(ROWS):
        for column in range(COLUMNS):
            entry = row * COLUMNS + column
            shifts |= config.shift[row][column] << (5 * entry)
            coefficients |= config.coefficient[row][column] << (6 * entry)
    return config.limit << 528 | coefficients << 240 | shifts


class Converter:
    """Expected bank writes, events and tables of a converter run."""

    def __init__(self, entries):
        self.entries = entries
        self.config = default_config()
        self.stimulus = []
        self.loads = []
        self.events = []
        self.tables = []

    def beat(self, tuser, tlast, data):
        self.stimulus.append(tuser << 97 | tlast << 96 | data)

    def frame(self, beats, complete=True):
        """A data frame; complete is False when a reset cuts it off."""
        self.events.append(EVENT_FRAME_START)
        user_error = False
        for index, (tuser, tlast, data) in enumerate(beats):
            self.beat(tuser, tlast, data)
            if index > 0 and tuser:
                user_error = True
            if index < FRAME_BEATS:
                word = 0
                for lane in range(4):
                    word |= candidates_word(llr_nibbles(data, lane), self.entries) << (11 * self.entries * lane)
                self.loads.append(word << 8 | index)
        if complete:
            length_error = len(beats) != FRAME_BEATS
            self.events.append(EVENT_FRAME_LOADED | int(length_error) << 4 | int(user_error) << 5)

    def packet(self, beats, complete=True):
        for tuser, tlast, data in beats:
            self.beat(tuser, tlast, data)
        if not complete:
            return
        parsed = parse_packet(beats)
        if parsed is None:
            self.events.append(EVENT_REJECTED)
        else:
            self.config = parsed
            self.events.append(EVENT_COMMIT)
        self.tables.append(table_word(self.config))

    def reset(self, cycles):
        self.stimulus.append(1 << 98 | cycles)
        self.config = default_config()
        self.events.append(EVENT_RESET)
        self.tables.append(table_word(self.config))


def converter_run(rng, entries):
    run = Converter(entries)
    run.tables.append(table_word(run.config))

    # Frames and packets in sequence
    run.frame(frame_beats(random_llrs(rng)))
    config = random_config(rng)
    run.packet(packet_beats(config))
    run.frame(frame_beats(random_llrs(rng)))

    # Packet errors
    beats = packet_beats(random_config(rng))
    run.packet(beats[:3])
    run.packet(beats + [(1, 1, rng.getrandbits(96))])
    long_packet = [(tuser, 0, data) for tuser, _, data in beats] + [(1, 0, 0), (1, 1, 0)]
    run.packet(long_packet)
    zero = list(beats)
    zero[4] = (1, 0, zero[4][2] & ~(0x3F << (11 * 3 + 5)))
    run.packet(zero)
    no_limit = list(beats)
    no_limit[0] = (1, 0, no_limit[0][2] & ~(0xF << 88))
    run.packet(no_limit)
    low_user = list(beats)
    low_user[2] = (0, 0, low_user[2][2])
    run.packet(low_user)
    run.packet([(1, 1, beats[0][2])])

    # Valid packet with every field at its extreme
    extreme = Config([[31] * COLUMNS, [0] * COLUMNS], [[63] * COLUMNS, [1] * COLUMNS], 15)
    run.packet(packet_beats(extreme))

    # Frame errors
    beats = frame_beats(random_llrs(rng))
    short = beats[:100]
    short[-1] = (0, 1, short[-1][2])
    run.frame(short)
    extra = [(0, 0, rng.getrandbits(96)) for _ in range(4)] + [(0, 1, rng.getrandbits(96))]
    run.frame([(0, 0, data) for _, _, data in beats] + extra)
    user = list(beats)
    user[50] = (1, 0, user[50][2])
    run.frame(user)
    run.frame([(0, 1, beats[0][2])])
    last_user = list(beats)
    last_user[-1] = (1, 1, last_user[-1][2])
    run.frame(last_user)

    # Packet right before a frame
    run.packet(packet_beats(random_config(rng)))
    run.frame(frame_beats(random_llrs(rng)))

    # Resets inside a packet and inside a frame
    run.packet(packet_beats(random_config(rng))[:3], complete=False)
    run.reset(3)
    run.frame(frame_beats(random_llrs(rng))[:60], complete=False)
    run.reset(5)
    run.frame(frame_beats(random_llrs(rng)))
    run.packet(packet_beats(random_config(rng)))
    return run


def packer_frames(rng):
    """Frames of hard decisions and status fields, and the beats the packer must send."""
    frames = []
    for number in range(5):
        hard = [[rng.randrange(64) for _ in range(CIRCULANT)] for _ in range(COLUMNS)]
        iterations = rng.randrange(16)
        passed = rng.randrange(2)
        length_error = int(number == 2)
        user_error = int(number in (2, 3))
        rejected = rng.randrange(2)
        limit = rng.randrange(16)
        status = status_word(iterations, passed, length_error, user_error, rejected, limit)
        error = length_error or user_error
        beats = output_beats(None if error else hard, status)
        fields = iterations | passed << 4 | length_error << 5 | user_error << 6 | rejected << 7 | limit << 8
        frames.append((hard, fields, beats))
    return frames


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--entries", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # Converter vectors
    run = converter_run(rng, args.entries)
    write_lines(args.out / "stimulus.hex", run.stimulus + [3 << 98], 25)
    load_digits = (8 + 4 * 11 * args.entries + 3) // 4
    write_lines(args.out / "loads.hex", run.loads, load_digits)
    write_lines(args.out / "events.hex", run.events, 2)
    write_lines(args.out / "tables.hex", run.tables, 133)
    write_lines(args.out / "counts.hex", [len(run.loads), len(run.events), len(run.tables)], 8)
    print(f"converter: {len(run.stimulus)} beats, {len(run.loads)} writes, {len(run.events)} events, "
          f"{len(run.tables)} tables")

    # Packer vectors: symbols per bank word, status fields, expected beats
    symbols = []
    fields = []
    beats = []
    for hard, status_fields, frame_out in packer_frames(rng):
        for address in range(FRAME_BEATS):
            group, j = divmod(address, CIRCULANT)
            word = 0
            for bank in range(4):
                column = 4 * group + bank
                word |= hard[column][j] << (6 * bank)
            symbols.append(word)
        fields.append(status_fields)
        beats.extend(tlast << 64 | data for tlast, data in frame_out)
    write_lines(args.out / "bank_symbols.hex", symbols, 6)
    write_lines(args.out / "status.hex", fields, 3)
    write_lines(args.out / "output.hex", beats, 17)
    print(f"packer: {len(fields)} frames, {len(beats)} beats")


if __name__ == "__main__":
    main()
