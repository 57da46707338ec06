#!/usr/bin/env python3
"""Writes the stream cases in tests/cases/ from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import qra_model as model

MAX = model.ENTRY_MAX
MIN = model.ENTRY_MIN
ONE = 1 << model.ENTRY_FRACTION


class Case:
    def __init__(self, name, seed, tiles):
        self.name = name
        self.seed = seed
        self.tiles = tiles
        self.rng = random.Random(seed)
        self.frontals = []

    def entry(self, limit, nonzero=False):
        while True:
            value = model.random_entry(self.rng, limit)
            if value or not nonzero:
                return value

    def row(self, lead, limit=1.0):
        return [0] * lead + [self.entry(limit, nonzero=k == lead) for k in range(lead, self.tiles)]

    def tiny(self, bits=8):
        """Nonzero entry of either sign below 2^bits LSBs."""
        return self.rng.choice((-1, 1)) * self.rng.randrange(1, 1 << bits)

    def carry_row(self, lead):
        """A row whose entries make long carry chains: tiny values of both signs, values just
        either side of zero and of the range ends, and plain random values."""
        choices = [lambda: self.tiny(4), lambda: self.tiny(12), lambda: self.tiny(20),
                   lambda: self.rng.choice((MIN, MIN + 1, MAX, MAX - 1, -1, 1)),
                   lambda: self.rng.choice((-1, 1)) * (ONE - self.rng.randrange(4)),
                   lambda: self.entry(8.0)]
        row = [0] * lead + [self.rng.choice(choices)() for _ in range(lead, self.tiles)]
        if row[lead] == 0:
            row[lead] = self.tiny(8)
        return row

    def dependent_rows(self, base, count):
        """Rows that are exact or nearly exact combinations of earlier rows, so their
        residuals shrink to a few LSBs of either sign in every tile east of the pivot."""
        rows = []
        for _ in range(count):
            lead, row = self.rng.choice(base)
            other_lead, other = self.rng.choice(base)
            form = self.rng.randrange(5)
            if form == 0:
                new = list(row)
            elif form == 1:
                new = [model.saturate(-value) for value in row]
            elif form == 2:
                new = [value >> self.rng.randrange(1, 6) for value in row]
            elif form == 3:
                lead = min(lead, other_lead)
                new = [model.saturate(a + b) for a, b in zip(row, other)]
            else:
                new = [model.saturate(value + self.rng.randrange(-7, 8)) for value in row]
            new[:lead] = [0] * lead
            if new[lead] == 0:
                new[lead] = self.tiny(4)
            rows.append((lead, new))
        return rows

    def child_block(self, limit=0.5):
        """An R factor of random dense rows, as (lead, row) with lead = row number."""
        rows = [(0, self.row(0, limit)) for _ in range(self.tiles)]
        block = model.factor(rows, self.tiles).block()
        for p in range(self.tiles):
            if block[p][p] == 0:
                raise ValueError(f"{self.name}: child block has a zero diagonal at {p}")
        return [(p, block[p]) for p in range(self.tiles)]

    def bench_frontal(self):
        """Two children's blocks and TILES measurement rows, in the bench's order."""
        tagged = []
        for source in range(2):
            for number, (lead, row) in enumerate(self.child_block()):
                tagged.append((lead, source, number, row))
        for number in range(self.tiles):
            lead = self.rng.randrange(self.tiles // 2)
            tagged.append((lead, 2, number, self.row(lead)))
        tagged.sort(key=lambda item: (-item[0], item[1], item[2]))
        return [(lead, row) for lead, _, _, row in tagged]

    def add(self, rows, exponent=None, beat1_user=False):
        if exponent is None:
            exponent = self.rng.randrange(-16, 17)
        # Beat 1 must keep the start bit clear, because the ingress looks for it after a reset.
        users = [self.rng.getrandbits(16) & ~0x10 if beat1_user else 0 for _ in rows]
        self.frontals.append((exponent, rows, users))

    def beats(self):
        ingress = []
        egress = []
        waves = {"MOVE": 0, "ROTATE": 0}
        for exponent, rows, users in self.frontals:
            frontal = model.Frontal(self.tiles, exponent)
            for number, ((lead, row), user) in enumerate(zip(rows, users)):
                ingress += model.row_beats(row, lead, start=number == 0, last=number == len(rows) - 1,
                                           exponent=exponent, beat1_user=user)
                for kind, _ in frontal.apply(row, lead):
                    waves[kind] += 1
            egress += model.block_beats(frontal)

        # Replay through the stream reader
        replay, dropped = model.run_stream(ingress, self.tiles)
        if replay != egress or dropped:
            raise ValueError(f"{self.name}: stream replay differs from the direct factorization")
        return ingress, egress, waves

    def files(self):
        ingress, egress, waves = self.beats()
        header = f"// generated by model/make_cases.py: case {self.name}, TILES = {self.tiles}, seed {self.seed}\n"
        texts = {
            "rows.hex": header + "".join(model.beat_text(beat) + "\n" for beat in ingress),
            "blocks.hex": header + "".join(model.beat_text(beat) + "\n" for beat in egress),
            "count.hex": header + f"{len(ingress):08x}\n{len(egress):08x}\n",
        }
        rows = sum(len(rows) for _, rows, _ in self.frontals)
        saturated = sum(1 for beat in egress for entry in model.unpack_entries(beat[2], 8)
                        if entry in (MAX, MIN))
        largest = max(abs(entry) for beat in egress for entry in model.unpack_entries(beat[2], 8)) / ONE
        summary = (f"{self.name:14s} {len(self.frontals):2d} frontals {rows:4d} rows "
                   f"{len(ingress):5d} in {len(egress):5d} out  moves {waves['MOVE']:4d} "
                   f"rotations {waves['ROTATE']:5d}  waves/row {sum(waves.values()) / rows:5.2f}  "
                   f"saturated {saturated:3d}  largest |R| {largest:.3f}")
        return texts, summary


# Cases

def workload(tiles):
    case = Case("workload", 1, tiles)
    for _ in range(8):
        case.add(case.bench_frontal())
    return case


def corner_values(tiles):
    case = Case("corner_values", 2, tiles)

    # Output saturation
    rows = [(0, [MAX] * tiles), (0, [MIN] * tiles),
            (0, [MAX if k % 2 else MIN for k in range(tiles)])]
    rows += [(0, case.row(0, 8.0)) for _ in range(tiles)]
    case.add(rows, exponent=127)

    # Negative pivots on moves
    rows = [(0, [MIN, MAX, MIN, -1, 1] + [case.entry(8.0) for _ in range(tiles - 5)]),
            (tiles - 1, [0] * (tiles - 1) + [MIN]),
            (2, [0, 0, -ONE * 3 // 4] + [case.entry(2.0) for _ in range(tiles - 3)]),
            (1, [0, -1] + [case.entry(2.0) for _ in range(tiles - 2)]),
            (0, case.row(0, 2.0)), (0, case.row(0, 2.0))]
    case.add(rows, exponent=-128)

    # Zero pivots and all-zero rows
    zero_pivot = case.row(0, 2.0)
    zero_pivot[0] = 0
    late_zero_pivot = case.row(3, 2.0)
    late_zero_pivot[3] = 0
    rows = [(0, [0] * tiles), (0, case.row(0, 2.0)), (0, zero_pivot), (0, [0] * tiles),
            (3, late_zero_pivot), (3, [0] * tiles), (3, case.row(3, 2.0)), (2, case.row(2, 2.0)),
            (tiles - 1, [0] * tiles)]
    case.add(rows, exponent=0)

    # Extreme entries, random TUSER on beat 1
    choices = [MIN, MIN + 1, MAX, MAX - 1, -1, 0, 1]
    rows = []
    for _ in range(tiles + 4):
        lead = case.rng.randrange(tiles // 2)
        row = [0] * lead + [case.rng.choice(choices) if case.rng.random() < 0.6 else case.entry(8.0)
                            for _ in range(tiles - lead)]
        rows.append((lead, row))
    rows.sort(key=lambda item: -item[0])
    case.add(rows, exponent=-1, beat1_user=True)
    return case


def short_frontal(tiles):
    case = Case("short_frontal", 3, tiles)
    case.add([(0, case.row(0, 2.0))])

    single = case.row(5, 2.0)
    single[5] = -abs(single[5])
    case.add([(5, single)])

    case.add([(2, case.row(2)), (1, case.row(1)), (1, case.row(1))])

    leads = sorted((case.rng.randrange(tiles) for _ in range(tiles // 2)), reverse=True)
    case.add([(lead, case.row(lead)) for lead in leads])

    case.add([(0, case.row(0)) for _ in range(tiles - 1)])
    return case


def random_order(tiles):
    case = Case("random_order", 4, tiles)

    leads = [case.rng.randrange(tiles) for _ in range(2 * tiles)]
    case.add([(lead, case.row(lead)) for lead in leads])

    case.add([(lead, case.row(lead)) for lead in range(tiles)]
             + [(lead, case.row(lead)) for lead in sorted(case.rng.randrange(tiles) for _ in range(tiles))])

    rows = case.bench_frontal()
    case.rng.shuffle(rows)
    case.add(rows)

    case.add(list(reversed(case.bench_frontal())))
    return case


def reset_tail(tiles):
    case = Case("reset_tail", 5, tiles)
    for count in (3, 5, 2):
        leads = sorted((case.rng.randrange(tiles) for _ in range(count)), reverse=True)
        case.add([(lead, case.row(lead, 2.0)) for lead in leads])
    return case


def long_carry(tiles):
    case = Case("long_carry", 6, tiles)

    # Dense rows and their near copies
    for limit in (1.0, 2.0 ** -12):
        base = [(0, case.row(0, limit)) for _ in range(4)]
        case.add(base + case.dependent_rows(base, tiles))

    # Tiny and range-end entries
    case.add([(0, case.carry_row(0)) for _ in range(tiles + 4)])
    case.add([(0, [case.tiny(case.rng.randrange(1, 16)) for _ in range(tiles)]) for _ in range(tiles)])

    # Large R rows met by tiny rows, and the reverse
    rows = [(0, case.row(0, 4.0)) for _ in range(3)]
    rows += [(0, [case.tiny(6) for _ in range(tiles)]) for _ in range(tiles)]
    case.add(rows)
    rows = [(0, [case.tiny(6) for _ in range(tiles)]) for _ in range(3)]
    rows += [(0, case.row(0, 2.0)) for _ in range(tiles)]
    case.add(rows)

    # Near copies at higher leading columns, so late passes see them too
    rows = []
    for lead in sorted((case.rng.randrange(1, tiles) for _ in range(6)), reverse=True):
        base = [(lead, case.row(lead, 1.0))]
        rows += base + case.dependent_rows(base, 3)
    case.add(rows)
    return case


def random_stress(tiles):
    case = Case("random_stress", 7, tiles)
    for number in range(14):
        kind = number % 5
        if kind == 0:
            # Dense rows and near copies, which park behind each other
            base = [(0, case.row(0)) for _ in range(case.rng.randrange(tiles, 2 * tiles))]
            rows = base + case.dependent_rows(base, 4)
        elif kind == 1:
            # Bench frontal in shuffled order
            rows = case.bench_frontal()
            case.rng.shuffle(rows)
        elif kind == 2:
            # Moves of low rows while older rows still rotate
            upper = tiles // 2
            rows = [(lead, case.row(lead)) for lead in reversed(range(upper, tiles))]
            rows += [(upper, case.row(upper)) for _ in range(4)]
            rows += [(lead, case.row(lead)) for lead in reversed(range(upper))]
            rows += [(0, case.carry_row(0)) for _ in range(8)]
        elif kind == 3:
            # Random leading columns and long-carry entries
            leads = [case.rng.randrange(tiles) for _ in range(case.rng.randrange(2, 2 * tiles))]
            rows = [(lead, case.carry_row(lead)) for lead in leads]
        else:
            # Dense rows, then sorted random leading columns
            rows = [(0, case.row(0)) for _ in range(case.rng.randrange(4, tiles))]
            rows += [(lead, case.row(lead)) for lead in sorted((case.rng.randrange(tiles)
                                                                for _ in range(tiles)), reverse=True)]
        case.add(rows)
    return case


def reset_restart(tiles):
    case = Case("reset_restart", 8, tiles)

    # Frontal cut by the reset: dense rows keep many passes in flight.
    case.add([(0, case.row(0)) for _ in range(2 * tiles)])

    # Dense frontal sent from the first cycle after the reset. Its second row
    # parks at once behind the first row's move, while the launch history of
    # the lost frontal, on the same pass, would still be running.
    case.add([(0, case.row(0)) for _ in range(tiles // 2)])
    return case


def parked_move(tiles):
    case = Case("parked_move", 9, tiles)

    # The row leading at 8 is taken exactly 33 cycles after the second row 9
    # relaunches, so the word rule parks it in entry 1 while the row 10 holds
    # entry 0. It then leaves by a move from its entry with the row 10 as its
    # predecessor, and the two rows leading at 11 must still wait for the row 10.
    # The cycle counts hold only from an idle array.
    leads = [9, 9, 10, 7, 6, 5, 4, 3, 2, 1, 8, 11, 11]
    case.add([(lead, case.row(lead)) for lead in leads])
    return case


def parked_links(tiles):
    case = Case("parked_links", 10, tiles)
    last = tiles - 1

    # The dense rows keep the residual entries full, so that the third frontal's
    # oldest row waits for pass 15 in entry 9. When its predecessor leaves, the
    # entry inherits a stale link that names a younger row of the same frontal, and
    # that row later leaves by a move. Following the stale link would make the
    # oldest row's successor its own predecessor and hang the frontal. The cycle
    # counts hold at 16 tiles and only from an idle array.
    frontals = [[0] * 9 + [1] * 5,
                [last - 1, last - 1, last - 3, last - 4],
                [last, 0, last, last, last, 3, last - 1, last, last - 5, last - 1, last - 1, last - 3,
                 7, 6, 6, 6, 5, 2, 0],
                [4, 4, 4, 4]]
    for leads in frontals:
        case.add([(lead, case.row(lead)) for lead in leads])
    return case


CASES = [workload, corner_values, short_frontal, random_order, reset_tail, long_carry, random_stress,
         reset_restart, parked_move, parked_links]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tiles", type=int, help="tile count (default: rtl/qra_pkg.sv, else 16)")
    parser.add_argument("--out", default=str(model.REPOSITORY / "tests" / "cases"), help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in the output folder with a fresh generation")
    arguments = parser.parse_args()
    tiles = model.design_tiles(arguments.tiles)
    folder = Path(arguments.out)

    stale = []
    for make in CASES:
        case = make(tiles)
        texts, summary = case.files()
        print(summary)
        for suffix, text in texts.items():
            path = folder / f"{case.name}.{suffix}"
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path)
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    for path in stale:
        print(f"stale or missing: {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
