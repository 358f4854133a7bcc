#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import sge_model as model

CASES = ROOT / "tests" / "cases"
FRACTION_CORNERS = (0, 1, 1 << 19, (1 << 20) - 1)
CHARGE_MAX = (1 << 23) - 1
CHARGE_MIN = -(1 << 23)
GRID_MAX = (1 << 31) - 1
GRID_MIN = -(1 << 31)


def hex_word(value, bits):
    return "%0*x" % (bits // 4, model.to_unsigned(value, bits))


def hex_lines(values, bits):
    return "".join(hex_word(v, bits) + "\n" for v in values)


# grids

def uniform_grid(value):
    return [[[value] * 16 for _ in range(16)] for _ in range(16)]


def pattern_grid(sign_of):
    return [
        [[GRID_MAX if sign_of(x, y, z) else GRID_MIN for x in range(16)] for y in range(16)]
        for z in range(16)
    ]


def random_grid(rng, amplitude=1 << 31):
    return [
        [[rng.randrange(-amplitude, amplitude) for _ in range(16)] for _ in range(16)]
        for _ in range(16)
    ]


def grid_reader(grid):
    return lambda x, y, z: grid[z][y][x]


# particles

def random_charge(rng):
    magnitude = rng.randrange(1 << rng.randint(1, 23))
    if rng.random() < 0.03:
        return rng.choice((CHARGE_MAX, -CHARGE_MAX, CHARGE_MIN))
    return magnitude if rng.random() < 0.5 else -magnitude


def random_particle(rng, tag, charge=None):
    return model.Particle(
        x_frac=rng.randrange(1 << 20),
        x_index=rng.randrange(16),
        y_frac=rng.randrange(1 << 20),
        y_index=rng.randrange(16),
        z_frac=rng.randrange(1 << 20),
        z_index=rng.randrange(16),
        charge=random_charge(rng) if charge is None else charge,
        tag=tag & 0xFFFF,
        end_of_step=0,
    )


def flag_last(particles):
    return particles[:-1] + [particles[-1]._replace(end_of_step=1)]


class Case:
    def __init__(self, name, grids, particles, words=None):
        self.name = name
        self.grids = grids
        self.particles = particles
        self.words = words or [model.pack_particle(p) for p in particles]
        self.notes = None
        unpacked = [model.unpack_particle(word) for word in self.words]
        steps = sum(p.end_of_step | p.empty_step for p in unpacked[:-1])
        assert steps < len(grids), name
        loads = [model.grid_beats(grid) for grid in grids]
        self.results = {order: model.run(self.words, loads, order) for order in model.ORDERS}
        self.markers = [p.empty_step for p in unpacked]

    def files(self):
        files = {
            "count.hex": hex_lines([len(self.words), len(self.grids)], 32),
            "particles.hex": hex_lines(self.words, 128),
        }
        for g, grid in enumerate(self.grids):
            files["grid_%d.hex" % g] = hex_lines(model.grid_beats(grid), 128)
        # an empty_step record has no force record, so its lines hold zero
        for order, result in self.results.items():
            records = iter(result.records)
            energies = iter(result.energies)
            expected = [0 if marker else next(records) for marker in self.markers]
            energy = [0 if marker else next(energies) for marker in self.markers]
            files["expect%d.hex" % order] = hex_lines(expected, 128)
            files["energy%d.hex" % order] = hex_lines(energy, 64)
        if self.notes:
            files["notes.rst"] = self.notes
        return {"%s/%s" % (self.name, name): text for name, text in files.items()}


# cases

def small_case():
    rng = random.Random(0x5A11)
    particles = [random_particle(rng, n) for n in range(8)]
    return Case("small", [random_grid(rng)], particles)


def stream_case():
    rng = random.Random(0x57AE)
    particles = [random_particle(rng, rng.randrange(1 << 16)) for _ in range(300)]
    words = []
    for particle in particles:
        word = model.pack_particle(particle)
        # reserved bits are set on about half the records, since the block ignores them
        if rng.random() < 0.5:
            word |= rng.randrange(1, 1 << 14) << 114
        words.append(word)
    return Case("stream", [random_grid(rng)], particles, words)


def steps_case():
    rng = random.Random(0x57E9)
    grids = [random_grid(rng), random_grid(rng, 1 << 24), random_grid(rng, 1 << 12)]
    particles = []
    for step, size in enumerate((40, 41, 39)):
        batch = [random_particle(rng, (step << 8) | n) for n in range(size)]
        particles += flag_last(batch)
    return Case("steps", grids, particles)


def empty_steps_case():
    rng = random.Random(0xE5)
    grids = [random_grid(rng, 1 << 24) for _ in range(6)]
    words = []
    # steps 1, 2 and 4 have no particle; the marker of step 2 also carries
    # end_of_step and random fields, which it ignores
    for step, size in enumerate((30, 0, 0, 25, 0, 20)):
        batch = [random_particle(rng, (step << 8) | n) for n in range(size)]
        if batch:
            words += [model.pack_particle(p) for p in flag_last(batch)]
        else:
            marker = model.Particle(0, 0, 0, 0, 0, 0, 0, 0xFF00 | step, 0, 1)
            if step == 2:
                marker = random_particle(rng, 0xFF02)._replace(end_of_step=1, empty_step=1)
            words.append(model.pack_particle(marker))
    return Case("empty_steps", grids, [model.unpack_particle(word) for word in words], words)


def large_charge(rng, low_bits):
    magnitude = rng.randrange(1 << low_bits, CHARGE_MAX + 1)
    return magnitude if rng.random() < 0.5 else -magnitude


def random_case():
    # The full-range grid exercises the high bits of every product. On the
    # small grids large charges keep most forces unsaturated, so that an
    # error in the last bits of an accumulator changes the rounded force.
    rng = random.Random(0x4A9D)
    steps = (
        (1 << 31, 200, random_charge),
        (1 << 23, 600, lambda r: large_charge(r, 21)),
        (1 << 22, 600, lambda r: large_charge(r, 22)),
        (1 << 25, 600, lambda r: large_charge(r, 19)),
    )
    grids = []
    particles = []
    for step, (amplitude, size, charge) in enumerate(steps):
        grids.append(random_grid(rng, amplitude))
        batch = [random_particle(rng, (step << 12) | n, charge(rng)) for n in range(size)]
        particles += flag_last(batch)
    case = Case("random", grids, particles)
    for order, result in case.results.items():
        saturated = sum(1 for r in result.records if (r >> 114) & 1)
        assert saturated < len(particles) // 4, (order, saturated)
    return case


def edges_case():
    rng = random.Random(0xED9E)
    particles = []
    for n in range(256):
        particles.append(model.Particle(
            x_frac=FRACTION_CORNERS[(n // 16) % 4],
            x_index=n % 16,
            y_frac=FRACTION_CORNERS[n % 4],
            y_index=(n // 4) % 16,
            z_frac=FRACTION_CORNERS[(n // 16 + n) % 4],
            z_index=n // 16,
            charge=random_charge(rng),
            tag=n,
            end_of_step=0,
        ))

    # every index and corner fraction on every axis, so both wraps and all origins
    for axis in ("x", "y", "z"):
        seen = {(getattr(p, axis + "_index"), getattr(p, axis + "_frac")) for p in particles}
        assert len(seen) == 64, axis
        for order in model.ORDERS:
            stencils = [model.stencil_points(getattr(p, axis + "_index"), order) for p in particles]
            assert {s[0] for s in stencils} == set(range(16)), (axis, order)
            assert any(s.index(0) > 0 for s in stencils if 0 in s), (axis, order)
    return Case("edges", [random_grid(rng)], particles)


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def rounded_tie(value):
    return value != 0 and trailing_zeros(value) == 29


def tie_charge(rng, accumulator, kind, parity):
    if accumulator == 0:
        return None
    shift = 29 - trailing_zeros(accumulator)
    if not 0 <= shift <= 22:
        return None
    for _ in range(64):
        charge = rng.randrange(1, CHARGE_MAX >> shift, 2) << shift
        charge = charge if rng.random() < 0.5 else -charge
        value = accumulator * charge if kind == "energy" else -(accumulator * charge)
        quotient = value >> 30
        if quotient & 1 == parity and (kind == "energy" or GRID_MIN <= quotient < GRID_MAX):
            return charge
    return None


def ties_of(accumulators, charge, order):
    ties = set()
    for acc in accumulators[:3]:
        value = -(acc * charge)
        if rounded_tie(value) and GRID_MIN <= value >> 30 < GRID_MAX:
            ties.add((order, "force", (value >> 30) & 1))
    value = accumulators[3] * charge
    if rounded_tie(value):
        ties.add((order, "energy", (value >> 30) & 1))
    return ties


def extreme_case():
    rng = random.Random(0xE87E)
    grids = [
        uniform_grid(GRID_MAX),
        uniform_grid(GRID_MIN),
        pattern_grid(lambda x, y, z: (x ^ y ^ z) & 1),
        pattern_grid(lambda x, y, z: ((x ^ y ^ z) >> 1) & 1),
    ]
    charges = (CHARGE_MAX, -CHARGE_MAX, CHARGE_MIN)
    steps = []
    for g in range(len(grids)):
        batch = []
        for n in range(12):
            particle = random_particle(rng, (g << 8) | n, charges[n % 3])
            if n % 2:
                particle = particle._replace(
                    x_frac=rng.choice(FRACTION_CORNERS),
                    y_frac=rng.choice(FRACTION_CORNERS),
                    z_frac=rng.choice(FRACTION_CORNERS),
                )
            batch.append(particle)
        steps.append(batch)

    # a rounding tie needs exactly 29 trailing zeros in the product, so the
    # charge is built from the trailing zeros of an accumulator
    wanted = {(order, kind, parity) for order in model.ORDERS for kind in ("force", "energy") for parity in (0, 1)}
    found = set()
    for attempt in range(4000):
        missing = wanted - found
        if not missing:
            break
        order, kind, parity = sorted(missing)[attempt % len(missing)]
        step = attempt % len(grids)
        read = grid_reader(grids[step])
        particle = random_particle(rng, (step << 8) | (0x80 + len(steps[step])), 0)
        accumulators = model.gather(read, particle, order)
        choices = accumulators[3:] if kind == "energy" else accumulators[:3]
        charge = tie_charge(rng, rng.choice(choices), kind, parity)
        if charge is None:
            continue
        particle = particle._replace(charge=charge)
        gained = set()
        for gather_order in model.ORDERS:
            gained |= ties_of(model.gather(read, particle, gather_order), charge, gather_order)
        if gained - found:
            found |= gained
            steps[step].insert(rng.randrange(len(steps[step]) + 1), particle)
    assert not wanted - found, sorted(wanted - found)

    particles = []
    grid_of = []
    for g, batch in enumerate(steps):
        particles += flag_last(batch)
        grid_of += [g] * len(batch)
    case = Case("extreme", grids, particles)

    tie_particles = {order: [] for order in model.ORDERS}
    for n, (particle, g) in enumerate(zip(particles, grid_of)):
        for order in model.ORDERS:
            accumulators = model.gather(grid_reader(grids[g]), particle, order)
            if ties_of(accumulators, particle.charge, order):
                tie_particles[order].append(n)

    lines = []
    for order, result in case.results.items():
        positive = sum(1 for r in result.records if GRID_MAX in force_fields(r))
        negative = sum(1 for r in result.records if GRID_MIN in force_fields(r))
        saturated = sum(1 for r in result.records if (r >> 114) & 1)
        assert positive and negative and saturated, order
        lines.append((order, saturated, positive, negative))
    case.notes = extreme_notes(lines, tie_particles)
    return case


def force_fields(record):
    return [model.to_signed(record >> (32 * n), 32) for n in range(3)]


def extreme_notes(lines, tie_particles):
    text = [
        "Extreme case",
        "============",
        "",
        "Grid 0 holds 2^31-1 everywhere and grid 1 holds -2^31. Grid 2 alternates",
        "between the two from point to point (2^31-1 where x ^ y ^ z is odd) and",
        "grid 3 alternates in pairs of points (2^31-1 where bit 1 of x ^ y ^ z is",
        "set). Particles with the charges 2^23-1, -(2^23-1) and -2^23 drive the",
        "forces into saturation both ways.",
        "",
        "The other particles have a charge whose trailing zeros complement those",
        "of an accumulator, so that the product lands exactly halfway between two",
        "integers and is rounded to the even one. Both rounding directions occur",
        "for the forces and for the energy at each order.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Order",
        "     - Saturated records",
        "     - Records with a force of 2^31-1",
        "     - Records with a force of -2^31",
        "     - Particles with a rounding tie",
    ]
    for order, saturated, positive, negative in lines:
        text += [
            "   * - %d" % order,
            "     - %d" % saturated,
            "     - %d" % positive,
            "     - %d" % negative,
            "     - %s" % ", ".join(str(n) for n in tie_particles[order]),
        ]
    return "\n".join(text) + "\n"


def matching_fraction():
    # a fraction whose weight at offset 1 (order 4) equals the one at offset 3 (order 6)
    for frac in range(1 << 19, 3 << 18):
        theta4, _ = model.spline_weights(frac, 4)
        theta6, _ = model.spline_weights(frac, 6)
        if theta4[1] == theta6[3]:
            return frac
    raise AssertionError("no fraction gives equal weights at both orders")


def charge_for_energy(accumulator, energy):
    guess = (energy << 30) // accumulator
    for charge in range(guess - 4, guess + 5):
        if model.rne(accumulator * charge, 30) == energy:
            assert CHARGE_MIN <= charge <= CHARGE_MAX
            return charge
    raise AssertionError("energy %d cannot be reached" % energy)


def energy_case():
    # one point (8, 8, 8) large and one point (2, 2, 2) small, all others zero
    grid = uniform_grid(0)
    grid[8][8][8] = GRID_MAX
    grid[2][2][2] = 1 << 17
    frac = matching_fraction()
    read = grid_reader(grid)

    # the stencils at index 10 and 4 see one of the points each, with equal weights at both orders
    def placed(index, charge, tag):
        return model.Particle(frac, index, frac, index, frac, index, charge, tag, 0)

    large = model.gather(read, placed(10, 1, 0), 4)[3]
    small = model.gather(read, placed(4, 1, 0), 4)[3]
    for order in model.ORDERS:
        assert model.gather(read, placed(10, 1, 0), order)[3] == large
        assert model.gather(read, placed(4, 1, 0), order)[3] == small
    assert 0 < small < 1 << 30

    coarse = (0xFFFFFF00 << 30) // large
    start = model.rne(large * coarse, 30)
    plan = [
        (10, coarse),
        (4, charge_for_energy(small, 0xFFFFFFEE - start)),
    ]
    for energy in (5, 6, 7, 1, -2, 0x11):
        plan.append((4, charge_for_energy(small, energy)))
    plan.append((10, -2 * coarse))
    plan.append((10, coarse))
    rng = random.Random(0xE4E6)
    for _ in range(4):
        plan.append((4, charge_for_energy(small, rng.randrange(-5000, 5000))))
    particles = [placed(index, charge, n) for n, (index, charge) in enumerate(plan)]
    case = Case("energy", [grid], particles)
    assert case.results[4].energies == case.results[6].energies

    rows = []
    total = 0
    for n, energy in enumerate(case.results[4].energies):
        before = total
        total = (total + energy) & model.mask(64)
        rows.append((n, energy, total, (before >> 32) != (total >> 32)))
    assert rows[4][2] == 1 << 32 and rows[4][3]
    assert rows[6][3] and rows[7][3] and rows[8][2] >> 63 and rows[9][3]
    case.notes = energy_notes(rows, frac)
    return case


def energy_notes(rows, frac):
    text = [
        "Energy case",
        "===========",
        "",
        "The grid is zero except for the points (8, 8, 8), which holds 2^31-1,",
        "and (2, 2, 2), which holds 2^17. Every particle has the fraction 0x%05x" % frac,
        "on every axis and the index 10 or 4, so that its stencil contains exactly",
        "one of the two points. At this fraction the weight of that point is the",
        "same at order 4 and order 6, so energy4.hex and energy6.hex are",
        "identical and the table below holds at both orders.",
        "",
        "Particle 1 leaves the low word of the energy sum at 0xffffffee. Particle",
        "4 carries into bit 32, particle 6 borrows back below it and particle 7",
        "carries again. Particle 8 takes the sum below zero, so the high word",
        "becomes 0xffffffff, and particle 9 brings it back above zero. The last",
        "column marks every particle that changes the high word.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Particle",
        "     - Energy",
        "     - Sum after it",
        "     - High word changes",
    ]
    for n, energy, total, crossed in rows:
        text += [
            "   * - %d" % n,
            "     - %d" % energy,
            "     - ``%s_%s``" % (hex_word(total >> 32, 32), hex_word(total, 32)),
            "     - %s" % ("yes" if crossed else "no"),
        ]
    return "\n".join(text) + "\n"


# unit vectors

def spline_vectors():
    rng = random.Random(0x591E)
    fractions = list(FRACTION_CORNERS) + [rng.randrange(1 << 20) for _ in range(4000)]
    lines = []
    for frac in fractions:
        for order in model.ORDERS:
            theta, dtheta = model.spline_weights(frac, order)
            padding = [0] * (6 - order)
            fields = ["%05x" % frac, "%x" % order]
            fields += ["%05x" % model.to_unsigned(v, 18) for v in theta + padding]
            fields += ["%05x" % model.to_unsigned(v, 18) for v in dtheta + padding]
            lines.append(" ".join(fields) + "\n")
    return "".join(lines)


def finish_vectors():
    rng = random.Random(0xF1A1)
    half = 1 << 13
    corners = [
        0, 1, -1, (1 << 47) - 1, -(1 << 47), 1 << 46, -(1 << 46),
        half, -half, 3 * half, -3 * half, 5 * half,
    ]
    charges = [0, 1, -1, CHARGE_MAX, -CHARGE_MAX, CHARGE_MIN, 1 << 16, -(1 << 16)]
    vectors = []
    for n, acc in enumerate(corners):
        others = [corners[(n + k) % len(corners)] for k in (1, 2, 3)]
        for charge in charges:
            vectors.append((acc, *others, charge))

    # results within half an lsb of the saturation limits, with charge 1.0
    for limit in (GRID_MAX, GRID_MIN):
        for offset in (-2, -1, 0, 1, 2):
            target = ((limit << 1) + offset) << 13
            vectors.append((-target, target, -target, target, 1 << 16))

    for _ in range(2000):
        accs = []
        for _ in range(4):
            magnitude = rng.randrange(1 << rng.randint(1, 47))
            accs.append(magnitude if rng.random() < 0.5 else -magnitude - 1)
        charge = rng.randrange(1 << rng.randint(1, 23))
        charge = charge if rng.random() < 0.5 else -charge - 1
        vectors.append((*accs, charge))

    lines = []
    for acc_x, acc_y, acc_z, acc_e, charge in vectors:
        for acc in (acc_x, acc_y, acc_z, acc_e):
            assert -(1 << 47) <= acc < 1 << 47
        assert CHARGE_MIN <= charge <= CHARGE_MAX
        result = model.finish(acc_x, acc_y, acc_z, acc_e, charge)
        fields = [hex_word(a, 48) for a in (acc_x, acc_y, acc_z, acc_e)]
        fields.append(hex_word(charge, 24))
        fields += [hex_word(f, 32) for f in (result.force_x, result.force_y, result.force_z)]
        fields.append("%x" % int(result.saturated))
        fields.append(hex_word(result.energy, 64))
        lines.append(" ".join(fields) + "\n")
    return "".join(lines)


def generate():
    files = {}
    for build in (small_case, stream_case, steps_case, empty_steps_case, edges_case, extreme_case, energy_case, random_case):
        files.update(build().files())
    files["unit/spline_vectors.hex"] = spline_vectors()
    files["unit/finish_vectors.hex"] = finish_vectors()
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the cases (default tests/cases)")
    arguments = parser.parse_args()

    files = generate()
    # a case folder holds only generated files, so a leftover grid or notes file is stale
    folders = {arguments.out / Path(name).parent for name in files} - {arguments.out / "unit"}
    stale = [
        path for folder in folders if folder.is_dir()
        for path in folder.iterdir()
        if path.relative_to(arguments.out).as_posix() not in files
    ]

    if arguments.check:
        differ = [
            name for name, text in sorted(files.items())
            if not (arguments.out / name).is_file() or (arguments.out / name).read_text() != text
        ]
        for name in differ:
            print("differs: %s" % name)
        for path in stale:
            print("not generated: %s" % path)
        if differ or stale:
            print("cases are out of date, run tests/gen_cases.py")
            return 1
        print("%d case files match the model" % len(files))
        return 0

    for path in stale:
        path.unlink()
    for name, text in files.items():
        path = arguments.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print("wrote %d files under %s" % (len(files), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
