from collections import namedtuple

FRACTION_BITS = 20
AXIS_POINTS = 16
ORDERS = (4, 6)
BEATS = 1024
BANKS = 8
BANK_WORDS = 256
ACCUMULATOR_BITS = 48

# normalizing constant KS = round(2^28 / (p-1)!) for each order
SPLINE_SCALE = {
    4: 44739243,
    6: 2236962,
}

Particle = namedtuple(
    "Particle",
    "x_frac x_index y_frac y_index z_frac z_index charge tag end_of_step empty_step",
    defaults=(0,),
)

Finish = namedtuple("Finish", "force_x force_y force_z saturated energy")

Result = namedtuple("Result", "records energies energy_sum count step_energies force_saturated")


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & mask(bits)


# b-spline recursion

def spline_tables(frac, order):
    """Return {n: [Sn[0], .., Sn[n-1]]} for n = 2 .. order.

    Works on Python integers and, elementwise, on numpy int64 arrays.
    """
    if order not in SPLINE_SCALE:
        raise ValueError("order must be 4 or 6")
    scale = SPLINE_SCALE[order]
    upper = (frac * scale) >> FRACTION_BITS
    tables = {2: [scale - upper, upper]}
    for n in range(3, order + 1):
        previous = tables[n - 1]

        def read(m):
            if 0 <= m < n - 1:
                return previous[m]
            return 0

        products = [(frac * previous[m]) >> FRACTION_BITS for m in range(n - 1)]

        def product(m):
            if 0 <= m < n - 1:
                return products[m]
            return 0

        tables[n] = [
            (n - 1 - m) * read(m - 1) + product(m - 1) + (m + 1) * read(m) - product(m)
            for m in range(n)
        ]
    return tables


def spline_numerators(frac, order):
    """Return Sp and (p-1) * (S(p-1)[m-1] - S(p-1)[m]), both with 28 fraction bits."""
    tables = spline_tables(frac, order)
    lower = tables[order - 1]

    def read(m):
        if 0 <= m < order - 1:
            return lower[m]
        return 0

    weights = list(tables[order])
    derivatives = [(order - 1) * (read(m - 1) - read(m)) for m in range(order)]
    return weights, derivatives


def spline_weights(frac, order):
    """Return (theta, dtheta), each a list of `order` integers.

    theta has 18 fraction bits and dtheta 17, both for the point at offset
    i from the stencil origin.
    """
    weights, derivatives = spline_numerators(frac, order)
    theta = [(w + (1 << 9)) >> 10 for w in weights]
    dtheta = [(d + (1 << 10)) >> 11 for d in derivatives]
    return theta, dtheta


# stencil

def stencil_origin(index, order):
    return (index - order + 1) % AXIS_POINTS


def stencil_points(index, order):
    origin = stencil_origin(index, order)
    return [(origin + i) % AXIS_POINTS for i in range(order)]


# gather arithmetic

def row_sums(grid_values, theta_x, dtheta_x):
    weighted = 0
    derivative = 0
    for g, weight, slope in zip(grid_values, theta_x, dtheta_x):
        weighted += (g * weight) >> 4
        derivative += (g * slope) >> 3
    return weighted, derivative


def yz_weights(theta_y, dtheta_y, theta_z, dtheta_z):
    half = 1 << 17
    weight = (theta_y * theta_z + half) >> 18
    derivative_y = (dtheta_y * theta_z + half) >> 18
    derivative_z = (theta_y * dtheta_z + half) >> 18
    return weight, derivative_y, derivative_z


def gather(read, particle, order):
    """Return the accumulators (AX, AY, AZ, AE) of one particle.

    read(x, y, z) gives the signed 32-bit grid value at a point.
    """
    theta_x, dtheta_x = spline_weights(particle.x_frac, order)
    theta_y, dtheta_y = spline_weights(particle.y_frac, order)
    theta_z, dtheta_z = spline_weights(particle.z_frac, order)
    xs = stencil_points(particle.x_index, order)
    ys = stencil_points(particle.y_index, order)
    zs = stencil_points(particle.z_index, order)

    acc_x = acc_y = acc_z = acc_e = 0
    for k, z in enumerate(zs):
        for j, y in enumerate(ys):
            values = [read(x, y, z) for x in xs]
            sum_w, sum_d = row_sums(values, theta_x, dtheta_x)
            w_yz, d_yz, w_dz = yz_weights(theta_y[j], dtheta_y[j], theta_z[k], dtheta_z[k])
            acc_x += (sum_d * w_yz) >> 18
            acc_y += (sum_w * d_yz) >> 17
            acc_z += (sum_w * w_dz) >> 17
            acc_e += (sum_w * w_yz) >> 18

    # 48-bit accumulators, which the arithmetic never overflows
    return tuple(to_signed(a, ACCUMULATOR_BITS) for a in (acc_x, acc_y, acc_z, acc_e))


# force and energy rounding

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat32(value):
    high = (1 << 31) - 1
    low = -(1 << 31)
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def finish(acc_x, acc_y, acc_z, acc_e, charge):
    force_x, saturated_x = sat32(rne(-(acc_x * charge), 30))
    force_y, saturated_y = sat32(rne(-(acc_y * charge), 30))
    force_z, saturated_z = sat32(rne(-(acc_z * charge), 30))
    energy = rne(acc_e * charge, 30)
    saturated = saturated_x or saturated_y or saturated_z
    return Finish(force_x, force_y, force_z, saturated, energy)


# records

def unpack_particle(word):
    return Particle(
        x_frac=word & mask(20),
        x_index=(word >> 20) & 0xF,
        y_frac=(word >> 24) & mask(20),
        y_index=(word >> 44) & 0xF,
        z_frac=(word >> 48) & mask(20),
        z_index=(word >> 68) & 0xF,
        charge=to_signed(word >> 72, 24),
        tag=(word >> 96) & 0xFFFF,
        end_of_step=(word >> 112) & 1,
        empty_step=(word >> 113) & 1,
    )


def pack_particle(particle):
    word = particle.x_frac & mask(20)
    word |= (particle.x_index & 0xF) << 20
    word |= (particle.y_frac & mask(20)) << 24
    word |= (particle.y_index & 0xF) << 44
    word |= (particle.z_frac & mask(20)) << 48
    word |= (particle.z_index & 0xF) << 68
    word |= to_unsigned(particle.charge, 24) << 72
    word |= (particle.tag & 0xFFFF) << 96
    word |= (particle.end_of_step & 1) << 112
    word |= (particle.empty_step & 1) << 113
    return word


def pack_force(force_x, force_y, force_z, tag, end_of_step, order6, saturated):
    word = to_unsigned(force_x, 32)
    word |= to_unsigned(force_y, 32) << 32
    word |= to_unsigned(force_z, 32) << 64
    word |= (tag & 0xFFFF) << 96
    word |= (end_of_step & 1) << 112
    word |= (1 if order6 else 0) << 113
    word |= (1 if saturated else 0) << 114
    return word


# grid load and storage

def beat_points(beat):
    x_base = 4 * (beat & 3)
    y = (beat >> 2) & 0xF
    z = (beat >> 6) & 0xF
    return [(x_base + e, y, z) for e in range(4)]


def storage_location(x, y, z):
    """Return (bank, address, half) of a grid point; half 1 is bits 63:32."""
    bank = ((z & 1) << 2) | ((y & 1) << 1) | (x & 1)
    skew = (((z >> 1) & 1) << 1) | ((y >> 1) & 1)
    address = ((z >> 1) << 5) | ((y >> 1) << 2) | (((x >> 2) & 3) ^ skew)
    half = (x >> 1) & 1
    return bank, address, half


def grid_beats(grid):
    """Return the 1,024 beats that load grid[z][y][x]."""
    beats = []
    for beat in range(BEATS):
        word = 0
        for e, (x, y, z) in enumerate(beat_points(beat)):
            word |= to_unsigned(grid[z][y][x], 32) << (32 * e)
        beats.append(word)
    return beats


class GridStore:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write_beat(self, beat, data):
        words = {}
        for e, (x, y, z) in enumerate(beat_points(beat)):
            bank, address, half = storage_location(x, y, z)
            words.setdefault((bank, address), [None, None])[half] = (data >> (32 * e)) & mask(32)
        for (bank, address), halves in words.items():
            if None in halves:
                raise AssertionError("beat %d leaves half a word in bank %d" % (beat, bank))
            self.banks[bank][address] = (halves[1] << 32) | halves[0]

    def load(self, beats):
        if len(beats) != BEATS:
            raise ValueError("a load is exactly %d beats" % BEATS)
        for beat, data in enumerate(beats):
            self.write_beat(beat, data)

    def read(self, x, y, z):
        bank, address, half = storage_location(x, y, z)
        word = self.banks[bank][address]
        return to_signed(word >> (32 * half), 32)


# behavioural model of the stream

def run(particle_words, grid_loads, order):
    """Gather a stream of particle records against a sequence of grid loads.

    order is 4, 6 or a sequence holding the order latched by each record
    (ignored for empty_step records). Records are taken in arrival order.
    The first record and every record after an end_of_step or empty_step
    record wait for the next grid load. An empty_step record gives no force
    record and no energy, and ends its step like a flagged particle.
    step_energies holds the energy of each step ended, in order, and
    force_saturated is the sticky STATUS flag after the stream, set by any
    saturated record (the stream starts from a reset or energy_clear).
    """
    if isinstance(order, int):
        orders = [order] * len(particle_words)
    else:
        orders = list(order)
    store = GridStore()
    loads = iter(grid_loads)
    loaded = False
    records = []
    energies = []
    energy_sum = 0
    count = 0
    step_energies = []
    force_saturated = False

    for word, particle_order in zip(particle_words, orders):
        if not loaded:
            beats = next(loads, None)
            if beats is None:
                raise ValueError("particle %d has no grid to gather against" % len(records))
            store.load(beats)
            loaded = True

        particle = unpack_particle(word)
        if particle.empty_step:
            step_energies.append(energy_sum)
            energy_sum = 0
            loaded = False
            continue

        accumulators = gather(store.read, particle, particle_order)
        result = finish(*accumulators, particle.charge)
        records.append(pack_force(
            result.force_x,
            result.force_y,
            result.force_z,
            particle.tag,
            particle.end_of_step,
            particle_order == 6,
            result.saturated,
        ))
        energies.append(result.energy)
        energy_sum = (energy_sum + result.energy) & mask(64)
        count = (count + 1) & mask(32)
        force_saturated = force_saturated or result.saturated

        if particle.end_of_step:
            step_energies.append(energy_sum)
            energy_sum = 0
            loaded = False

    return Result(records, energies, energy_sum, count, step_energies, force_saturated)
