"""Tests of the late-slot case generator."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from channel import make_rng  # noqa: E402
from generate_list_cases import SLOT_FAULT, inserted_list, late_slot_config, two_bit_frame  # noqa: E402
from ldpc_model import COLUMNS, build_basis, edge_deltas, sorted_list, symbol_candidates  # noqa: E402


def check_deltas(llrs, config, check):
    deltas = []
    for column in range(COLUMNS):
        index = (check + config.shift[0][column]) % 32
        vector = symbol_candidates(llrs[column][index], 6)
        deltas.extend(edge_deltas(vector, config.coefficient[0][column], column))
    return deltas


def test_insertion_gives_the_sorted_list():
    rng = make_rng(5)
    for _ in range(50):
        deltas = []
        for column in range(COLUMNS):
            vector = symbol_candidates([rng.randint(-3, 3) for _ in range(6)], 6)
            deltas.extend(edge_deltas(vector, rng.randrange(1, 64), column))
        assert inserted_list(deltas) == sorted_list(deltas)


def test_two_bit_frame_leaves_the_third_basis_entry_late():
    config = late_slot_config()
    llrs = two_bit_frame(make_rng(31000))
    late = 0
    for check in range(16):
        entries = inserted_list(check_deltas(llrs, config, check))
        basis = build_basis(entries)
        assert {delta for _, _, delta in basis[:2]} <= {1, 2, 3}
        if len(basis) > 2 and entries.index(basis[2]) >= 11:
            late += 1
    assert late > 0


def test_slot_fault_sets_one_delta_bit():
    config = late_slot_config()
    llrs = two_bit_frame(make_rng(31000))
    changed = 0
    for check in range(32):
        deltas = check_deltas(llrs, config, check)
        clean = inserted_list(deltas)
        faulted = inserted_list(deltas, SLOT_FAULT)
        for good, bad in zip(clean, faulted):
            if good != bad:
                changed += 1
                assert bad[:2] == good[:2] and bad[2] == good[2] | SLOT_FAULT[2]
    assert changed > 0
