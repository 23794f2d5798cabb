#!/usr/bin/env python3
"""Check-unit test vectors from the reference model: a few layers of both units."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ldpc_model as model  # noqa: E402

UNITS = 2
CHECKS_PER_UNIT = 16


def vector_word(vector):
    """Pack (reliability, symbol) entries, entry n at bits 11n + 10 to 11n."""
    value = 0
    for position, (reliability, symbol) in enumerate(vector):
        value |= (reliability << 6 | symbol) << (11 * position)
    return value


def unit_columns(unit):
    first = 2 * unit
    return [(first + step) % model.COLUMNS for step in range(model.COLUMNS)]


def random_config(generator):
    shift = [[generator.randrange(model.CIRCULANT) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]
    coefficient = [[generator.randrange(1, 64) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]
    return model.Config(shift, coefficient, 8)


def random_posteriors(generator, entries, magnitude):
    """Posteriors from random bit LLRs; a small magnitude gives many equal reliabilities."""
    posteriors = []
    for _ in range(model.COLUMNS):
        column = []
        for _ in range(model.CIRCULANT):
            llrs = [generator.randint(-magnitude, min(magnitude, 7)) for _ in range(6)]
            column.append(model.symbol_candidates(llrs, entries))
        posteriors.append(column)
    return posteriors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, required=True)
    parser.add_argument("--layers", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--magnitude", type=int, default=8)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    entries = arguments.entries
    arguments.output.mkdir(parents=True, exist_ok=True)
    print(f"make_vectors: entries {entries}, layers {arguments.layers}, seed {arguments.seed}, "
          f"magnitude {arguments.magnitude}")

    config = random_config(generator)
    posteriors = random_posteriors(generator, entries, arguments.magnitude)
    initial_states = [generator.getrandbits(model.BASIS_SIZE * 16 + 6 + 6 * model.COLUMNS) for _ in range(64)]

    # Code and starting contents
    with open(arguments.output / "config.hex", "w") as handle:
        for row in range(model.ROWS):
            for column in range(model.COLUMNS):
                handle.write(f"{config.coefficient[row][column] << 5 | config.shift[row][column]:03x}\n")
    with open(arguments.output / "posterior_initial.hex", "w") as handle:
        for column in range(model.COLUMNS):
            for index in range(model.CIRCULANT):
                handle.write(f"{vector_word(posteriors[column][index]):x}\n")
    with open(arguments.output / "state_initial.hex", "w") as handle:
        for word in initial_states:
            handle.write(f"{word:x}\n")

    # Run the layers and record each unit's edges in issue order
    states = [[None] * model.CIRCULANT for _ in range(model.ROWS)]
    writes = [[] for _ in range(UNITS)]
    vectors = [[] for _ in range(UNITS)]
    state_writes = [[] for _ in range(UNITS)]
    for layer in range(arguments.layers):
        row = layer % 2
        first_iteration = layer < 2
        for check in range(model.CIRCULANT):
            trace = []
            state = model.process_check(posteriors, config, row, check, states[row][check], first_iteration,
                                        entries, trace)
            states[row][check] = state
            unit = check // CHECKS_PER_UNIT
            by_column = {edge.column: edge for edge in trace}
            for column in unit_columns(unit):
                edge = by_column[column]
                hard_old = edge.posterior[0][1]
                writes[unit].append(hard_old << (11 * entries) | vector_word(edge.new_posterior))
                vectors[unit].append(hard_old << (11 * entries) | vector_word(edge.vector))
            state_writes[unit].append((32 * row + check) << 246 | state.word())
        print(f"make_vectors: layer {layer} (row {row}) done")

    for unit, name in enumerate(("a", "b")):
        with open(arguments.output / f"writes_{name}.hex", "w") as handle:
            handle.writelines(f"{word:x}\n" for word in writes[unit])
        with open(arguments.output / f"vectors_{name}.hex", "w") as handle:
            handle.writelines(f"{word:x}\n" for word in vectors[unit])
        with open(arguments.output / f"states_{name}.hex", "w") as handle:
            handle.writelines(f"{word:x}\n" for word in state_writes[unit])
    with open(arguments.output / "posterior_final.hex", "w") as handle:
        for column in range(model.COLUMNS):
            for index in range(model.CIRCULANT):
                handle.write(f"{vector_word(posteriors[column][index]):x}\n")
    print(f"make_vectors: {len(writes[0]) + len(writes[1])} edge writes, "
          f"{len(state_writes[0]) + len(state_writes[1])} state writes in {arguments.output}")


if __name__ == "__main__":
    main()
