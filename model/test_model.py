import importlib.util
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

MODEL_PATH = Path(__file__).resolve().parent / "sge_model.py"


def load_model(name="sge_model_checked", mutation=None):
    source = MODEL_PATH.read_text()
    if mutation is not None:
        original, replacement = mutation
        found = source.count(original)
        assert found == 1, "mutation target found %d times: %r" % (found, original)
        source = source.replace(original, replacement)
    spec = importlib.util.spec_from_loader(name, loader=None)
    module = importlib.util.module_from_spec(spec)
    exec(compile(source, str(MODEL_PATH), "exec"), module.__dict__)
    return module


MODEL = load_model()

ALL_FRACTIONS = np.arange(1 << 20, dtype=np.int64)
WEIGHT_LSB = 2.0 ** -18
DERIVATIVE_LSB = 2.0 ** -17


# floating-point cardinal b-spline

def bspline(t, order):
    t = np.asarray(t, dtype=np.float64)
    total = np.zeros_like(t)
    for k in range(order + 1):
        total += (-1) ** k * math.comb(order, k) * np.maximum(t - k, 0.0) ** (order - 1)
    return total / math.factorial(order - 1)


def bspline_slope(t, order, step=2.0 ** -12):
    return (bspline(t + step, order) - bspline(t - step, order)) / (2 * step)


def float_weights(frac, order):
    u = np.asarray(frac, dtype=np.float64) / 2.0 ** 20
    theta = [bspline(u + order - 1 - i, order) for i in range(order)]
    dtheta = [bspline_slope(u + order - 1 - i, order) for i in range(order)]
    return theta, dtheta


# b-spline weights

def check_weight_sums(model):
    # the recursion keeps the sum of Sn exact, so only the p final roundings remain
    for order in (4, 6):
        theta, dtheta = model.spline_weights(ALL_FRACTIONS, order)
        limit = order // 2
        weight_error = np.abs(sum(theta) - (1 << 18))
        derivative_error = np.abs(sum(dtheta))
        assert weight_error.max() <= limit, (order, int(weight_error.max()))
        assert derivative_error.max() <= limit, (order, int(derivative_error.max()))


def check_spline_ranges(model):
    for order in (4, 6):
        tables = model.spline_tables(ALL_FRACTIONS, order)
        scale = round(2 ** 28 / math.factorial(order - 1))
        for n, table in tables.items():
            assert min(int(a.min()) for a in table) >= 0, (order, n)
            assert max(int(a.max()) for a in table) < 1 << 28, (order, n)
            # every step multiplies the total by n - 1 exactly
            total = sum(table)
            expected = scale * math.factorial(n - 1)
            assert (total == expected).all(), (order, n)
        theta, dtheta = model.spline_weights(ALL_FRACTIONS, order)
        assert max(int(a.max()) for a in theta) <= 174763
        assert min(int(a.min()) for a in theta) >= 0
        assert max(int(np.abs(a).max()) for a in dtheta) <= 87381


def check_weights_match_bspline(model):
    for order in (4, 6):
        theta, _ = model.spline_weights(ALL_FRACTIONS, order)
        reference, _ = float_weights(ALL_FRACTIONS, order)
        for i in range(order):
            error = np.abs(theta[i] / 2.0 ** 18 - reference[i]) / WEIGHT_LSB
            assert error.max() <= 2.0, (order, i, float(error.max()))


def check_derivatives_match_difference(model):
    for order in (4, 6):
        _, dtheta = model.spline_weights(ALL_FRACTIONS, order)
        _, reference = float_weights(ALL_FRACTIONS, order)
        for i in range(order):
            error = np.abs(dtheta[i] / 2.0 ** 17 - reference[i]) / DERIVATIVE_LSB
            assert error.max() <= 2.0, (order, i, float(error.max()))


# gather against a floating-point reference

def random_grid(rng, amplitude):
    grid = np.array(
        [rng.randint(-amplitude, amplitude - 1) for _ in range(16 ** 3)],
        dtype=np.int64,
    )
    return grid.reshape(16, 16, 16)


def random_particle(model, rng):
    magnitude = rng.randrange(1 << rng.randint(1, 23))
    charge = magnitude if rng.random() < 0.5 else -magnitude
    if rng.random() < 0.05:
        charge = rng.choice([(1 << 23) - 1, -(1 << 23)])
    return model.Particle(
        x_frac=rng.randrange(1 << 20),
        x_index=rng.randrange(16),
        y_frac=rng.randrange(1 << 20),
        y_index=rng.randrange(16),
        z_frac=rng.randrange(1 << 20),
        z_index=rng.randrange(16),
        charge=charge,
        tag=rng.randrange(1 << 16),
        end_of_step=0,
    )


def float_gather(grid, particle, order):
    """Return the exact field, derivative sums and error bounds in grid units."""
    axes = []
    for frac, index in (
        (particle.x_frac, particle.x_index),
        (particle.y_frac, particle.y_index),
        (particle.z_frac, particle.z_index),
    ):
        theta, dtheta = float_weights(np.array([frac]), order)
        points = [(index - order + 1 + i) % 16 for i in range(order)]
        axes.append((np.array([t[0] for t in theta]), np.array([d[0] for d in dtheta]), points))
    (wx, dx, xs), (wy, dy, ys), (wz, dz, zs) = axes
    values = grid[np.ix_(zs, ys, xs)].astype(np.float64)

    energy = np.einsum("kji,i,j,k->", values, wx, wy, wz)
    field_x = np.einsum("kji,i,j,k->", values, dx, wy, wz)
    field_y = np.einsum("kji,i,j,k->", values, wx, dy, wz)
    field_z = np.einsum("kji,i,j,k->", values, wx, wy, dz)

    # error bound of each accumulator, from 2-lsb weights and every truncation
    ew = 2 * WEIGHT_LSB
    ed = 2 * DERIVATIVE_LSB
    truncation = 2.0 ** -14
    magnitude = np.abs(values).sum(axis=2)
    sum_w = np.abs(np.einsum("kji,i->kj", values, wx))
    sum_d = np.abs(np.einsum("kji,i->kj", values, dx))
    error_sw = ew * magnitude + order * truncation
    error_sd = ed * magnitude + order * truncation
    wyz = np.outer(wz, wy)
    error_wyz = ew * (wz[:, None] + wy[None, :]) + ew * ew + 2.0 ** -19
    error_dyz = ed * wz[:, None] + ew * np.abs(dy)[None, :] + ed * ew + 2.0 ** -18
    error_wdz = ew * np.abs(dz)[:, None] + ed * wy[None, :] + ed * ew + 2.0 ** -18
    dyz = np.abs(np.outer(wz, dy))
    wdz = np.abs(np.outer(dz, wy))
    rows = order * order * truncation
    bound_e = (error_sw * (wyz + error_wyz) + sum_w * error_wyz).sum() + rows
    bound_x = (error_sd * (wyz + error_wyz) + sum_d * error_wyz).sum() + rows
    bound_y = (error_sw * (dyz + error_dyz) + sum_w * error_dyz).sum() + rows
    bound_z = (error_sw * (wdz + error_wdz) + sum_w * error_wdz).sum() + rows
    # float64 rounding of the reference itself
    slack = 1e-12 * np.abs(values).sum()
    return (
        (field_x, field_y, field_z, energy),
        (bound_x + slack, bound_y + slack, bound_z + slack, bound_e + slack),
    )


def check_forces_match_float_gather(model):
    rng = random.Random(4242)
    grids = [random_grid(rng, 1 << 31), random_grid(rng, 1 << 20), random_grid(rng, 1 << 8)]
    compared = 0
    for grid in grids:
        read = lambda x, y, z: int(grid[z, y, x])
        for _ in range(60):
            particle = random_particle(model, rng)
            for order in (4, 6):
                accumulators = model.gather(read, particle, order)
                result = model.finish(*accumulators, particle.charge)
                fields, bounds = float_gather(grid, particle, order)
                scale = abs(particle.charge) / 2.0 ** 16
                forces = (result.force_x, result.force_y, result.force_z)
                any_saturated = False
                for force, field, bound in zip(forces, fields[:3], bounds[:3]):
                    expected = -field * particle.charge / 2.0 ** 16
                    tolerance = scale * bound + 0.5 + 1e-6
                    if abs(expected) > 2.0 ** 31 + tolerance:
                        assert force == (2 ** 31 - 1 if expected > 0 else -2 ** 31), (particle, order)
                        any_saturated = True
                    elif abs(expected) < 2.0 ** 31 - 1 - tolerance:
                        assert abs(force - expected) <= tolerance, (particle, order, force, expected, tolerance)
                    else:
                        continue
                    compared += 1
                if any_saturated:
                    assert result.saturated, (particle, order)
                expected_energy = fields[3] * particle.charge / 2.0 ** 16
                tolerance = scale * bounds[3] + 0.5 + 1e-6
                assert abs(result.energy - expected_energy) <= tolerance, (particle, order)
                # the bound must stay far below the full-scale value to mean anything
                assert bounds[0] <= 1e-3 * (np.abs(grid).max() + 1) * 2
    assert compared > 1000


def check_accumulators_never_wrap(model):
    # grids that drive one accumulator to its largest magnitude for a particle
    rng = random.Random(7)
    special = [0, 1, 1 << 19, (1 << 20) - 1, 522007, 523438]
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    for order in (4, 6):
        for trial in range(24):
            fracs = [rng.choice(special) if trial < 16 else rng.randrange(1 << 20) for _ in range(3)]
            particle = model.Particle(fracs[0], 15, fracs[1], 0, fracs[2], 7, 1, 0, 0)
            theta_x, dtheta_x = model.spline_weights(particle.x_frac, order)
            theta_y, dtheta_y = model.spline_weights(particle.y_frac, order)
            theta_z, dtheta_z = model.spline_weights(particle.z_frac, order)
            xs = model.stencil_points(particle.x_index, order)
            ys = model.stencil_points(particle.y_index, order)
            zs = model.stencil_points(particle.z_index, order)
            for target in range(4):
                for sign in (1, -1):
                    grid = {}
                    for k, z in enumerate(zs):
                        for j, y in enumerate(ys):
                            for i, x in enumerate(xs):
                                factor = (
                                    dtheta_x[i] * theta_y[j] * theta_z[k],
                                    theta_x[i] * dtheta_y[j] * theta_z[k],
                                    theta_x[i] * theta_y[j] * dtheta_z[k],
                                    theta_x[i] * theta_y[j] * theta_z[k],
                                )[target]
                                grid[(x, y, z)] = top if factor * sign >= 0 else bottom
                    exact = [0, 0, 0, 0]
                    for k, z in enumerate(zs):
                        for j, y in enumerate(ys):
                            sw = sum((grid[(x, y, z)] * theta_x[i]) >> 4 for i, x in enumerate(xs))
                            sd = sum((grid[(x, y, z)] * dtheta_x[i]) >> 3 for i, x in enumerate(xs))
                            wyz = (theta_y[j] * theta_z[k] + (1 << 17)) >> 18
                            dyz = (dtheta_y[j] * theta_z[k] + (1 << 17)) >> 18
                            wdz = (theta_y[j] * dtheta_z[k] + (1 << 17)) >> 18
                            exact[0] += (sd * wyz) >> 18
                            exact[1] += (sw * dyz) >> 17
                            exact[2] += (sw * wdz) >> 17
                            exact[3] += (sw * wyz) >> 18
                    assert all(-(1 << 47) <= a < (1 << 47) for a in exact), (order, fracs, exact)
                    observed = model.gather(lambda x, y, z: grid[(x, y, z)], particle, order)
                    assert list(observed) == exact, (order, fracs, target, observed, exact)


# force rounding

def check_rounding(model):
    rng = random.Random(11)
    values = [0, 1, -1, 1 << 29, -(1 << 29), 3 << 29, -(3 << 29), 5 << 29, -(5 << 29)]
    values += [rng.randrange(-(1 << 72), 1 << 72) for _ in range(3000)]
    values += [(rng.randrange(-(1 << 40), 1 << 40) << 30) + (1 << 29) for _ in range(200)]
    for value in values:
        assert model.rne(value, 30) == round(Fraction(value, 1 << 30)), value
    limit = (1 << 31) - 1
    assert model.sat32(limit) == (limit, False)
    assert model.sat32(limit + 1) == (limit, True)
    assert model.sat32(-(1 << 31)) == (-(1 << 31), False)
    assert model.sat32(-(1 << 31) - 1) == (-(1 << 31), True)
    result = model.finish(1 << 13, -(1 << 13), 0, 1 << 13, 1 << 16)
    assert (result.force_x, result.force_y, result.force_z, result.energy) == (0, 0, 0, 0)
    result = model.finish(3 << 13, 0, 0, 3 << 13, 1 << 16)
    assert (result.force_x, result.energy) == (-2, 2)
    result = model.finish(-(1 << 46), 1 << 46, 1, 0, (1 << 23) - 1)
    assert (result.force_x, result.force_y, result.force_z, result.saturated) == (limit, -(1 << 31), 0, True)


# grid storage map

def check_subcube_banks(model):
    bank = {}
    for z in range(16):
        for y in range(16):
            for x in range(16):
                bank[(x, y, z)] = model.storage_location(x, y, z)[0]
    corner_ok = {}
    for (x, y, z) in bank:
        banks = {
            bank[((x + dx) % 16, (y + dy) % 16, (z + dz) % 16)]
            for dx in (0, 1)
            for dy in (0, 1)
            for dz in (0, 1)
        }
        corner_ok[(x, y, z)] = banks == set(range(8))
    for order in (4, 6):
        offsets = range(order - 1)
        for ox in range(16):
            for oy in range(16):
                for oz in range(16):
                    for a in offsets:
                        for b in offsets:
                            for c in offsets:
                                corner = ((ox + a) % 16, (oy + b) % 16, (oz + c) % 16)
                                assert corner_ok[corner], (order, ox, oy, oz, a, b, c)


def check_storage_is_one_to_one(model):
    seen = set()
    for z in range(16):
        for y in range(16):
            for x in range(16):
                bank, address, half = model.storage_location(x, y, z)
                assert 0 <= bank < 8 and 0 <= address < 256 and half in (0, 1)
                seen.add((bank, address, half))
    assert len(seen) == 4096


def check_beats_fill_whole_words(model):
    covered = set()
    for beat in range(1024):
        points = model.beat_points(beat)
        assert len(points) == 4
        words = {}
        for point in points:
            bank, address, half = model.storage_location(*point)
            words.setdefault((bank, address), set()).add(half)
            covered.add(point)
        assert len(words) == 2, beat
        assert len({bank for bank, _ in words}) == 2, beat
        assert all(halves == {0, 1} for halves in words.values()), beat
    assert len(covered) == 4096


def check_grid_load_round_trip(model):
    rng = random.Random(3)
    grid = [[[rng.randrange(-(1 << 31), 1 << 31) for _ in range(16)] for _ in range(16)] for _ in range(16)]
    beats = []
    for beat in range(1024):
        x0 = 4 * (beat & 3)
        y = (beat >> 2) & 15
        z = (beat >> 6) & 15
        word = 0
        for e in range(4):
            word |= (grid[z][y][x0 + e] & 0xFFFFFFFF) << (32 * e)
        beats.append(word)
    assert model.grid_beats(grid) == beats
    store = model.GridStore()
    store.load(beats)
    for z in range(16):
        for y in range(16):
            for x in range(16):
                assert store.read(x, y, z) == grid[z][y][x], (x, y, z)


# records and the stream

def check_records(model):
    particle = model.Particle(0x12345, 0x6, 0xABCDE, 0xF, 0x00001, 0x9, -2, 0xBEEF, 1)
    word = model.pack_particle(particle)
    expected = (
        0x12345
        | 0x6 << 20
        | 0xABCDE << 24
        | 0xF << 44
        | 0x00001 << 48
        | 0x9 << 68
        | 0xFFFFFE << 72
        | 0xBEEF << 96
        | 1 << 112
    )
    assert word == expected, hex(word)
    assert model.unpack_particle(word | (0x3FFF << 114)) == particle
    assert model.unpack_particle(word | (1 << 113)) == particle._replace(empty_step=1)
    assert model.pack_particle(particle._replace(empty_step=1)) == word | (1 << 113)
    force = model.pack_force(-1, 2, -(1 << 31), 0x1234, 1, True, False)
    assert force == 0xFFFFFFFF | 2 << 32 | 0x80000000 << 64 | 0x1234 << 96 | 1 << 112 | 1 << 113
    force = model.pack_force(0, 0, 0, 0, 0, False, True)
    assert force == 1 << 114


def check_stream_follows_steps(model):
    rng = random.Random(5)
    grids = [random_grid(rng, 1 << 24) for _ in range(3)]
    loads = [model.grid_beats(grid.tolist()) for grid in grids]
    particles = []
    steps = []
    for step in range(3):
        for n in range(4):
            particle = random_particle(model, rng)._replace(end_of_step=int(n == 3))
            particles.append(particle)
            steps.append(step)
    words = [model.pack_particle(p) for p in particles]
    orders = [rng.choice((4, 6)) for _ in particles]
    result = model.run(words, loads, orders)
    total = 0
    for particle, step, order, record, energy in zip(particles, steps, orders, result.records, result.energies):
        grid = grids[step]
        accumulators = model.gather(lambda x, y, z: int(grid[z, y, x]), particle, order)
        finished = model.finish(*accumulators, particle.charge)
        assert record & 0xFFFFFFFF == finished.force_x & 0xFFFFFFFF
        assert (record >> 96) & 0xFFFF == particle.tag
        assert (record >> 112) & 1 == particle.end_of_step
        assert (record >> 113) & 1 == int(order == 6)
        assert energy == finished.energy
        total += finished.energy
    assert result.energy_sum == 0
    assert result.count == len(particles)
    assert len(result.step_energies) == 3


def check_empty_steps(model):
    rng = random.Random(7)
    grids = [random_grid(rng, 1 << 24) for _ in range(5)]
    loads = [model.grid_beats(grid.tolist()) for grid in grids]
    marker = random_particle(model, rng)._replace(empty_step=1)
    # steps 1 and 2 are empty, and step 4 is still open at the end
    plan = [(0, 3), (1, 0), (2, 0), (3, 2), (4, 2)]
    words = []
    expected = []
    step_energies = []
    for step, size in plan:
        energy = 0
        for n in range(size):
            particle = random_particle(model, rng)._replace(end_of_step=int(n == size - 1 and step < 4))
            words.append(model.pack_particle(particle))
            grid = grids[step]
            accumulators = model.gather(lambda x, y, z: int(grid[z, y, x]), particle, 4)
            finished = model.finish(*accumulators, particle.charge)
            expected.append((finished.force_x & 0xFFFFFFFF, particle.tag))
            energy += finished.energy
        if size == 0:
            words.append(model.pack_particle(marker))
        if step < 4:
            step_energies.append(energy % (1 << 64))
        else:
            open_energy = energy % (1 << 64)
    result = model.run(words, loads, 4)
    assert [(r & 0xFFFFFFFF, (r >> 96) & 0xFFFF) for r in result.records] == expected
    assert result.count == len(expected)
    assert result.step_energies == step_energies
    assert step_energies[1] == 0 and step_energies[2] == 0
    assert result.energy_sum == open_energy


def check_saturation_flag(model):
    # particles on one grid whose forces saturate in x alone, y alone, z alone or nowhere
    rng = random.Random(9)
    grid = random_grid(rng, 1 << 31)
    read = lambda x, y, z: int(grid[z, y, x])
    found = {}
    while len(found) < 4:
        particle = random_particle(model, rng)
        accumulators = model.gather(read, particle, 4)
        axes = tuple(model.sat32(model.rne(-(a * particle.charge), 30))[1] for a in accumulators[:3])
        kind = {(True, False, False): "x", (False, True, False): "y", (False, False, True): "z",
                (False, False, False): "none"}.get(axes)
        if kind is not None and kind not in found:
            found[kind] = particle
    load = [model.grid_beats(grid.tolist())]
    quiet = [model.pack_particle(found["none"])] * 3
    result = model.run(quiet, load, 4)
    assert not result.force_saturated
    for axis in "xyz":
        words = quiet[:1] + [model.pack_particle(found[axis])] + quiet
        result = model.run(words, load, 4)
        assert result.records[1] >> 114 & 1 == 1, axis
        assert all(r >> 114 & 1 == 0 for r in result.records[2:]), axis
        # sticky through the later records without saturation
        assert result.force_saturated, axis
        assert result.force_saturated == any(r >> 114 & 1 for r in result.records)


CHECKS = {
    "weight_sums": check_weight_sums,
    "spline_ranges": check_spline_ranges,
    "weights_match_bspline": check_weights_match_bspline,
    "derivatives_match_difference": check_derivatives_match_difference,
    "forces_match_float_gather": check_forces_match_float_gather,
    "accumulators_never_wrap": check_accumulators_never_wrap,
    "rounding": check_rounding,
    "subcube_banks": check_subcube_banks,
    "storage_is_one_to_one": check_storage_is_one_to_one,
    "beats_fill_whole_words": check_beats_fill_whole_words,
    "grid_load_round_trip": check_grid_load_round_trip,
    "records": check_records,
    "stream_follows_steps": check_stream_follows_steps,
    "empty_steps": check_empty_steps,
    "saturation_flag": check_saturation_flag,
}

# each check must reject a model with a deliberate fault
MUTATIONS = {
    "weight_sums": ("theta = [(w + (1 << 9)) >> 10", "theta = [(w + (1 << 10)) >> 10"),
    "spline_ranges": ("(n - 1 - m) * read(m - 1)", "(n - m) * read(m - 1)"),
    "weights_match_bspline": ("for w in weights]", "for w in reversed(weights)]"),
    "derivatives_match_difference": ("(order - 1) * (read(m - 1) - read(m))", "order * (read(m - 1) - read(m))"),
    "forces_match_float_gather": ("acc_y += (sum_w * d_yz) >> 17", "acc_y += (sum_w * d_yz) >> 18"),
    "accumulators_never_wrap": ("ACCUMULATOR_BITS = 48", "ACCUMULATOR_BITS = 46"),
    "rounding": ("remainder == half and quotient & 1", "remainder == half"),
    "subcube_banks": ("((y & 1) << 1) | (x & 1)", "((y & 1) << 1) | ((x >> 1) & 1)"),
    "storage_is_one_to_one": ("(((x >> 2) & 3) ^ skew)", "(((x >> 2) & 2) ^ skew)"),
    "beats_fill_whole_words": ("half = (x >> 1) & 1", "half = (y >> 1) & 1"),
    "grid_load_round_trip": ("y = (beat >> 2) & 0xF", "y = (beat >> 3) & 0xF"),
    "records": ("else 0) << 113", "else 0) << 114"),
    "stream_follows_steps": ("            loaded = False\n\n    return", "            pass\n\n    return"),
    "empty_steps": ("            loaded = False\n            continue", "            continue"),
    "saturation_flag": ("force_saturated or result.saturated", "result.saturated"),
}


def make_test(check):
    def test():
        check(MODEL)
    return test


def make_mutation_test(name, check, mutation):
    def test():
        broken = load_model("sge_model_" + name, mutation)
        try:
            check(broken)
        except AssertionError:
            return
        raise AssertionError("check %s passed a model with a fault" % name)
    return test


for _name, _check in CHECKS.items():
    globals()["test_" + _name] = make_test(_check)
    globals()["test_" + _name + "_rejects_fault"] = make_mutation_test(_name, _check, MUTATIONS[_name])


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAILED %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("passed %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
