"""Write the bench case whose late list slots enter the basis into tests/cases/, or tests/cases_a1/ at revision A1."""

import argparse
import contextlib
import sys
from unittest import mock

import ldpc_model
from channel import make_rng
from generate_cases import CASES_BY_REVISION, Case, package_entries
from ldpc_model import (CIRCULANT, COLUMNS, DELTAS_PER_EDGE, LIST_SIZE, PAYLOAD_COLUMNS, ROWS, build_basis,
                        converter_posteriors, decode, default_config)

CASE_NAME = "late_slot"
GENERATOR = "model/generate_list_cases.py"
CHECKS_PER_UNIT = 16
FRAMES = 2
SEED_LIMIT = 200
LATE_POSITION = 11
WEAK_BITS = (0, 1)
WEAK_LLR = 2
UNCERTAIN_SHARE = 0.3

# A delta put in slot 11 of unit A's list by the second of its edge's four inputs gets bit 5 set
SLOT_FAULT = (LATE_POSITION, 1, 0x20)


def late_slot_config():
    """Default shifts with every coefficient 1, so that a delta is the plain symbol difference."""
    config = default_config()
    config.coefficient = [[1] * COLUMNS for _ in range(ROWS)]
    return config


def two_bit_frame(rng):
    """Bits 0 and 1 near zero in about a third of the symbols, and every other bit at full confidence.

    The list entries below reliability 7 then lie in the span of 1 and 2, and those of reliability 7 that follow
    them give the basis its third entry, often from slot 11 or later.
    """
    llrs = []
    for _ in range(COLUMNS):
        column = []
        for _ in range(CIRCULANT):
            uncertain = rng.random() < UNCERTAIN_SHARE
            column.append([rng.randint(-WEAK_LLR, WEAK_LLR) if uncertain and bit in WEAK_BITS else rng.choice((7, -8))
                           for bit in range(6)])
        llrs.append(column)
    return llrs


def inserted_list(deltas, fault=None):
    """The list as a unit builds it, one edge of four deltas per cycle in issue order.

    A delta goes behind every old entry of an equal or lower key (reliability, edge). The fault (position,
    input, mask) ORs mask into the delta field of an entry that the insertion writes from that input to that
    position.
    """
    entries = []
    for first in range(0, len(deltas), DELTAS_PER_EDGE):
        merged = []
        old = 0
        for index, delta in enumerate(sorted(deltas[first:first + DELTAS_PER_EDGE])):
            while old < len(entries) and entries[old][:2] <= delta[:2]:
                merged.append(entries[old])
                old += 1
            if fault is not None and (len(merged), index) == fault[:2]:
                delta = (delta[0], delta[1], delta[2] | fault[2])
            merged.append(delta)
        merged.extend(entries[old:])
        entries = merged[:LIST_SIZE]
    return entries


class ListProbe:
    """Counts of the unit-A lists of one decode."""

    def __init__(self, fault):
        self.fault = fault
        self.check = 0
        self.faulted = 0
        self.late_basis = 0

    # Swap the model's list for the insertion while a decode runs. The fault acts on a slot during insertion, which
    # the model's one sort does not have.
    @contextlib.contextmanager
    def active(self):
        process_check = ldpc_model.process_check

        # Note the check, whose number gives its unit
        def noted_check(posteriors, config, row, check, *arguments, **keywords):
            self.check = check
            return process_check(posteriors, config, row, check, *arguments, **keywords)

        # Build unit A's lists by insertion, with the fault if one is given
        def unit_list(deltas):
            reference = sorted(deltas)[:LIST_SIZE]
            if self.check >= CHECKS_PER_UNIT:
                return reference
            entries = inserted_list(deltas)
            if entries != reference:
                raise AssertionError(f"insertion order gives another list for check {self.check}")
            if any(entry in entries[LATE_POSITION:] for entry in build_basis(entries)[:3]):
                self.late_basis += 1
            if self.fault is None:
                return entries
            faulted = inserted_list(deltas, self.fault)
            if faulted != entries:
                self.faulted += 1
            return faulted

        with mock.patch.object(ldpc_model, "process_check", noted_check), \
                mock.patch.object(ldpc_model, "sorted_list", unit_list):
            yield self


def decode_frame(llrs, config, entries, fault=None):
    probe = ListProbe(fault)
    with probe.active():
        result = decode(converter_posteriors(llrs, entries), config, entries)
    return result, probe


def payload_difference(first, second):
    return sum(first.hard[k][j] != second.hard[k][j] for k in range(PAYLOAD_COLUMNS)
               for j in range(CIRCULANT))


def case_late_slot(entries, revision):
    """Two frames in which a fault in slot 11 of unit A's list changes the output."""
    config = late_slot_config()
    case = Case(entries, revision, GENERATOR)
    case.packet(config)
    found = 0
    # Keep the first frames whose output the fault changes
    for seed in range(SEED_LIMIT):
        llrs = two_bit_frame(make_rng(31000 + seed))
        expected, probe = decode_frame(llrs, config, entries)
        faulted, fault_probe = decode_frame(llrs, config, entries, SLOT_FAULT)
        symbols = payload_difference(expected, faulted)
        status_changed = (expected.iterations, expected.passed) != (faulted.iterations, faulted.passed)
        print(f"  seed {seed}: {probe.late_basis} unit-A lists with a basis entry from slot {LATE_POSITION} on, "
              f"{fault_probe.faulted} lists changed by the slot fault, {symbols} payload symbols changed", flush=True)
        if symbols == 0 and not status_changed:
            continue
        case.frame(config, llrs, f"seed {seed}, {symbols} payload symbols change with the slot fault")
        found += 1
        if found == FRAMES:
            return case
    raise RuntimeError(f"fewer than {FRAMES} frames in {SEED_LIMIT} seeds show the slot fault")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--entries", type=int, default=None)
    parser.add_argument("--revision", choices=ldpc_model.REVISIONS, default="A0")
    arguments = parser.parse_args()
    entries = arguments.entries or package_entries()
    print(f"case {CASE_NAME} (ENTRIES {entries}, revision {arguments.revision})", flush=True)
    case = case_late_slot(entries, arguments.revision)
    CASES_BY_REVISION[arguments.revision].mkdir(parents=True, exist_ok=True)
    notes = case.write(CASE_NAME)
    for note in notes:
        print(f"  {note}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
