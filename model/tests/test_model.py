"""Tests of the reference model."""

import itertools
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from channel import channel_llrs, encode, make_rng, random_payload, saturated_llrs  # noqa: E402
from ldpc_model import (CheckState, Decoder, build_basis, decode, default_config, edge_deltas,  # noqa: E402
                        frame_beats, beats_to_llrs, generate, gf_inverse, gf_multiply, merge, output_beats,
                        packet_beats, parse_packet, payload_symbols, sorted_list, subtract, symbol_candidates,
                        syndromes, converter_posteriors)


def test_field_is_a_field():
    for a in range(1, 64):
        assert gf_multiply(a, gf_inverse(a)) == 1
    for a, b, c in [(3, 7, 9), (63, 62, 1), (2, 33, 17)]:
        assert gf_multiply(a, b ^ c) == gf_multiply(a, b) ^ gf_multiply(a, c)
    assert gf_multiply(0x20, 2) == 0x03


def test_converter_matches_exhaustive_definition():
    rng = make_rng(3)
    for _ in range(200):
        llrs = [rng.randrange(-8, 8) for _ in range(6)]
        hard = sum(1 << b for b, v in enumerate(llrs) if v < 0)
        costs = []
        for symbol in range(64):
            cost = sum(abs(llrs[b]) for b in range(6) if (symbol ^ hard) >> b & 1)
            costs.append((min(cost, 31), symbol))
        for entries in (6, 8, 10):
            assert symbol_candidates(llrs, entries) == sorted(costs)[:entries]


def test_positive_llr_favours_zero():
    assert symbol_candidates([7] * 6, 8)[0] == (0, 0)
    assert symbol_candidates([-8] * 6, 8)[0] == (0, 63)
    assert symbol_candidates([-8] * 6, 8)[1][0] == 8


def test_half_split_dominance_holds():
    """The best candidates come from pairs (i, j) of the sorted halves with (i+1)(j+1) <= entries."""
    rng = make_rng(4)
    for _ in range(300):
        llrs = [rng.randrange(-8, 8) for _ in range(6)]
        hard = sum(1 << b for b, v in enumerate(llrs) if v < 0)
        magnitude = [abs(v) for v in llrs]

        def half(bits):
            return sorted((sum(magnitude[b] for b in bits if mask >> (b - bits[0]) & 1),
                           ((hard >> bits[0]) & 7) ^ mask, mask) for mask in range(8))
        high = half([3, 4, 5])
        low = half([0, 1, 2])
        for entries in (6, 8, 10):
            pool = []
            for i, j in itertools.product(range(8), range(8)):
                if (i + 1) * (j + 1) <= entries:
                    pool.append((min(high[i][0] + low[j][0], 31), high[i][1] << 3 | low[j][1]))
            assert sorted(pool)[:entries] == symbol_candidates(llrs, entries)


def test_subtract_uses_last_entry_as_default():
    posterior = [(0, 5), (3, 9), (4, 1), (7, 2)]
    message = [(0, 9), (2, 5)]
    assert subtract(posterior, message) == [(0, 5), (4, 1), (5, 9), (7, 2)]
    assert subtract(posterior, []) == posterior


def test_merge_combines_and_truncates():
    vector = [(0, 1), (2, 2), (5, 3)]
    message = [(0, 2), (1, 4)]
    assert merge(vector, message, 3) == [(0, 1), (1, 2), (5, 3)]
    assert merge(vector, message, 4)[3] == (5, 4)


def test_deltas_and_list_follow_the_tie_rule():
    vector = [(0, 10), (1, 11), (1, 12), (2, 13), (3, 14), (9, 15)]
    deltas = edge_deltas(vector, 1, 7)
    assert deltas == [(1, 7, 1), (1, 7, 6), (2, 7, 7), (3, 7, 4)]
    entries = sorted_list(deltas + [(1, 3, 60), (1, 3, 2)])
    assert entries[:2] == [(1, 3, 2), (1, 3, 60)]


def test_basis_skips_dependent_entries():
    basis = build_basis([(0, 0, 3), (0, 1, 5), (1, 2, 6), (1, 3, 8), (2, 4, 16), (2, 5, 32), (3, 6, 1), (4, 7, 2)])
    assert [delta for _, _, delta in basis] == [3, 5, 8, 16, 32, 1]


def test_message_cut_follows_review_example():
    state = CheckState(basis=[(1, 4, 0x07), (2, 5, 0x01), (3, 6, 0x04), (5, 7, 0x08)], syndrome=0,
                       hard=[0] * 24)
    assert generate(state, 0, 1, 6) == [(0, 0), (1, 7), (2, 1), (2, 6), (3, 2), (3, 3)]
    assert len(generate(state, 0, 1, 8)) == 8
    ten = generate(state, 0, 1, 10)
    assert ten[8:] == [(5, 0x08), (5, 0x09)]


def test_own_entries_are_excluded():
    state = CheckState(basis=[(1, 4, 0x07), (2, 5, 0x01), (3, 4, 0x04), (5, 7, 0x08)], syndrome=0,
                       hard=[0] * 24)
    message = generate(state, 4, 1, 8)
    assert sorted(s for _, s in message) == sorted({0, 1, 8, 9})
    assert len(message) == 4


def test_clean_codeword_passes_after_one_iteration():
    config = default_config()
    codeword = encode(config, random_payload(make_rng(5)))
    result = decode(converter_posteriors(saturated_llrs(codeword), 8), config, 8)
    assert result.passed and result.iterations == 1 and result.layers == 2
    assert result.hard == codeword


@pytest.mark.parametrize("entries", [6, 8, 10])
def test_noisy_codeword_is_corrected(entries):
    config = default_config()
    rng = make_rng(6)
    codeword = encode(config, random_payload(rng))
    llrs = channel_llrs(codeword, 0.38, rng)
    result = decode(converter_posteriors(llrs, entries), config, entries)
    assert result.passed
    assert result.hard == codeword


def test_stop_is_never_before_the_second_layer():
    config = default_config()
    codeword = encode(config, random_payload(make_rng(7)))
    assert not any(syndromes(config, codeword))
    config.limit = 1
    result = decode(converter_posteriors(saturated_llrs(codeword), 8), config, 8)
    assert result.layers == 2


def test_stream_round_trip():
    rng = make_rng(8)
    llrs = [[[rng.randrange(-8, 8) for _ in range(6)] for _ in range(32)] for _ in range(24)]
    beats = frame_beats(llrs)
    assert len(beats) == 192 and beats[-1][1] == 1 and sum(b[1] for b in beats) == 1
    assert beats_to_llrs(beats) == llrs


def test_packet_round_trip_and_rejections():
    config = default_config()
    config.limit = 11
    assert parse_packet(packet_beats(config)) == config
    assert parse_packet(packet_beats(config)[:5]) is None
    zero = config.copy()
    zero.coefficient[1][4] = 0
    assert parse_packet(packet_beats(zero)) is None
    zero_limit = config.copy()
    zero_limit.limit = 0
    assert parse_packet(packet_beats(zero_limit)) is None
    user = packet_beats(config)
    user[3] = (0, 0, user[3][2])
    assert parse_packet(user) is None


def test_output_packing():
    hard = [[(k * 32 + j) % 64 for j in range(32)] for k in range(24)]
    beats = output_beats(hard, 0x1234)
    assert len(beats) == 67 and beats[-1] == (1, 0x1234)
    symbols = payload_symbols(hard)
    assert len(symbols) == 704
    assert beats[0][1] & 0x3F == hard[0][0]
    assert beats[0][1] >> 6 & 0x3F == hard[1][0]
    assert beats[0][1] >> 24 & 0x3F == hard[0][1]


def test_rejected_packet_is_flagged_once_and_changes_nothing():
    decoder = Decoder(entries=8)
    bad = default_config()
    bad.coefficient[0][0] = 0
    assert decoder.unit(packet_beats(bad)) == []
    assert decoder.config == default_config()
    codeword = encode(default_config(), random_payload(make_rng(9)))
    first = decoder.unit(frame_beats(saturated_llrs(codeword)))
    second = decoder.unit(frame_beats(saturated_llrs(codeword)))
    assert first[-1][1] >> 7 & 1 == 1
    assert second[-1][1] >> 7 & 1 == 0
    assert first[-1][1] & 0x1F == 0x11


def test_frame_errors_give_zero_payload():
    decoder = Decoder(entries=8)
    beats = frame_beats([[[7] * 6 for _ in range(32)] for _ in range(24)])
    short = beats[:10]
    short[-1] = (0, 1, 0)
    out = decoder.unit(short)
    assert all(data == 0 for _, data in out[:-1])
    assert out[-1] == (1, 1 << 5 | 8 << 8)
