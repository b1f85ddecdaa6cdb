#!/usr/bin/env python3
# Bonito-HCF test case generator

import argparse
import math
import os
import random
import subprocess

# particle data in MeV and mm
PROTON_MASS = 938.272
PION_MASS = 139.570
LAMBDA_MASS = 1115.683
XI_MASS = 1321.71
LAMBDA_CTAU = 78.9
XI_CTAU = 49.1

# track kinds
PROTON = 0
PION = 1
OTHER = 2
MARKER = 3

# register addresses
CTRL = 0x04
SECTOR = 0x0C
LAM_DCA2 = 0x10
LAM_ZLO = 0x14
LAM_ZHI = 0x18
LAM_M2LO = 0x1C
LAM_M2HI = 0x20
XI_DCA2 = 0x24
XI_ZLO = 0x28
XI_ZHI = 0x2C
XI_M2LO = 0x30
XI_M2HI = 0x34

DEFAULTS = {
    SECTOR: 0,
    LAM_DCA2: 0x0400, LAM_ZLO: 0x0028, LAM_ZHI: 0x1000, LAM_M2LO: 1200000, LAM_M2HI: 1290000,
    XI_DCA2: 0x0400, XI_ZLO: 0x0008, XI_ZHI: 0x1000, XI_M2LO: 1700000, XI_M2HI: 1795000,
}
WIDE_LAMBDA = {LAM_DCA2: 0xFFFF, LAM_ZLO: 0, LAM_ZHI: 0xFFFF, LAM_M2LO: 0, LAM_M2HI: 0xFFFFFFFF}
WIDE_XI = {XI_DCA2: 0xFFFF, XI_ZLO: 0, XI_ZHI: 0xFFFF, XI_M2LO: 0, XI_M2HI: 0xFFFFFFFF}

CASE_SEEDS = {'reference': 11, 'random': 12, 'limits': 13, 'dense': 14, 'directed': 15, 'config': 16, 'vertex': 17, 'crowd': 18}
MAX_ATTEMPTS = 20000


class Track:
    def __init__(self, kind, fields, label=('none', 0, 'none')):
        self.kind = kind
        self.fields = fields
        self.label = label
        self.last = False

    def word(self):
        data = 0
        for index, value in enumerate(self.fields):
            data |= (value & 0xFFFF) << (16 * index)
        return (int(self.last) << 130) | (self.kind << 128) | data


class Event:
    def __init__(self, tracks, seed, title):
        self.tracks = tracks
        self.seed = seed
        self.title = title
        self.tracks[-1].last = True

    def stored_labels(self):
        protons = []
        pions = []
        for track in self.tracks:
            if track.kind in (PROTON, PION) and len(protons) + len(pions) < 256:
                (protons if track.kind == PROTON else pions).append(track.label)
        return protons, pions

    def true_decays(self, source):
        found = set()
        for track in self.tracks:
            if track.label[0] == source and track.kind in (PROTON, PION):
                found.add(track.label[1])
        return len(found)


# Kinematics

def norm(vector):
    return math.sqrt(sum(component * component for component in vector))


def direction(rng, slope_limit, slope_x=None):
    tx = rng.uniform(-slope_limit, slope_limit) if slope_x is None else slope_x
    ty = rng.uniform(-slope_limit, slope_limit)
    length = math.sqrt(1.0 + tx * tx + ty * ty)
    return (tx / length, ty / length, 1.0 / length)


def scaled(vector, factor):
    return tuple(component * factor for component in vector)


def target_vertex(rng):
    return (rng.gauss(0.0, 0.3), rng.gauss(0.0, 0.3), rng.uniform(-0.25, 0.25))


def decay_point(rng, origin, momentum, mass, ctau, z_low, z_high):
    """Decay point along the flight line, exponential in flight length, truncated to z_low..z_high."""
    p = norm(momentum)
    cos_z = momentum[2] / p
    mean = p / mass * ctau
    length_low = max(0.0, (z_low - origin[2]) / cos_z)
    length_high = (z_high - origin[2]) / cos_z
    upper = math.exp(-length_low / mean)
    lower = math.exp(-length_high / mean)
    length = -mean * math.log(upper - rng.random() * (upper - lower))
    unit = scaled(momentum, 1.0 / p)
    return tuple(origin[axis] + unit[axis] * length for axis in range(3))


def two_body(rng, parent, parent_mass, mass_a, mass_b):
    """Lab momenta of an isotropic two-body decay of a parent with momentum parent."""
    m2 = parent_mass * parent_mass
    p_star = math.sqrt((m2 - (mass_a + mass_b) ** 2) * (m2 - (mass_a - mass_b) ** 2)) / (2.0 * parent_mass)
    cos_theta = rng.uniform(-1.0, 1.0)
    sin_theta = math.sqrt(1.0 - cos_theta * cos_theta)
    phi = rng.uniform(0.0, 2.0 * math.pi)
    rest = (p_star * sin_theta * math.cos(phi), p_star * sin_theta * math.sin(phi), p_star * cos_theta)
    parent_energy = math.sqrt(norm(parent) ** 2 + m2)
    beta = scaled(parent, 1.0 / parent_energy)
    beta2 = sum(component * component for component in beta)
    gamma = parent_energy / parent_mass
    products = []
    for sign, mass in ((1.0, mass_a), (-1.0, mass_b)):
        momentum = scaled(rest, sign)
        energy = math.sqrt(p_star * p_star + mass * mass)
        along = sum(beta[axis] * momentum[axis] for axis in range(3))
        factor = (gamma - 1.0) * along / beta2 + gamma * energy
        products.append(tuple(momentum[axis] + factor * beta[axis] for axis in range(3)))
    return products


def track_fields(vertex, momentum, mass, slope_limit=1.0):
    """Record fields of a straight track through vertex, or None when it does not fit the formats."""
    px, py, pz = momentum
    if pz <= 0.0:
        return None
    tx = px / pz
    ty = py / pz
    if abs(tx) > slope_limit or abs(ty) > slope_limit:
        return None
    x = round((vertex[0] - tx * vertex[2]) * 16.0)
    y = round((vertex[1] - ty * vertex[2]) * 16.0)
    slope_x = round(tx * 16384.0)
    slope_y = round(ty * 16384.0)
    momentum_x = round(px)
    momentum_y = round(py)
    momentum_z = round(pz)
    energy = round(math.sqrt(momentum_x ** 2 + momentum_y ** 2 + momentum_z ** 2 + mass * mass))
    signed = (x, y, slope_x, slope_y, momentum_x, momentum_y)
    if any(value < -32768 or value > 32767 for value in signed):
        return None
    if momentum_z > 65535 or energy > 65535:
        return None
    return [x, y, slope_x, slope_y, momentum_x, momentum_y, momentum_z, energy]


# Particles

def primary(rng, kind, number, slope_limit=0.45):
    mass = PROTON_MASS if kind == PROTON else PION_MASS
    minimum, mean = (400.0, 1800.0) if kind == PROTON else (150.0, 600.0)
    while True:
        momentum = scaled(direction(rng, slope_limit), minimum + rng.expovariate(1.0 / mean))
        fields = track_fields(target_vertex(rng), momentum, mass)
        if fields:
            return Track(kind, fields, ('primary', number, 'proton' if kind == PROTON else 'pion'))


def lambda_daughters(rng, origin, momentum, z_low, z_high, label, decay_z=None):
    """Proton and pion of a Lambda decay, or None when a daughter leaves the acceptance."""
    if decay_z is None:
        vertex = decay_point(rng, origin, momentum, LAMBDA_MASS, LAMBDA_CTAU, z_low, z_high)
    else:
        vertex = tuple(origin[axis] + momentum[axis] / momentum[2] * (decay_z - origin[2]) for axis in range(3))
    proton_momentum, pion_momentum = two_body(rng, momentum, LAMBDA_MASS, PROTON_MASS, PION_MASS)
    proton = track_fields(vertex, proton_momentum, PROTON_MASS)
    pion = track_fields(vertex, pion_momentum, PION_MASS)
    if not proton or not pion:
        return None
    return [Track(PROTON, proton, label + ('proton',)), Track(PION, pion, label + ('pion',))]


def lambda_decay(rng, number, p_low=600.0, p_mean=2500.0, slope_limit=0.35, z_low=15.0, z_high=950.0):
    while True:
        momentum = scaled(direction(rng, slope_limit), p_low + rng.expovariate(1.0 / p_mean))
        tracks = lambda_daughters(rng, target_vertex(rng), momentum, z_low, z_high, ('lambda', number))
        if tracks:
            return tracks


def xi_decay(rng, number, p_low=900.0, p_mean=3000.0, slope_limit=0.35, xi_z=None, lambda_z=None,
             slope_x=None):
    """Lambda daughters and bachelor pion of a Xi-minus decay."""
    while True:
        momentum = scaled(direction(rng, slope_limit, slope_x), p_low + rng.expovariate(1.0 / p_mean))
        origin = target_vertex(rng)
        if xi_z is None:
            vertex = decay_point(rng, origin, momentum, XI_MASS, XI_CTAU, 5.0, 500.0)
        else:
            vertex = tuple(origin[axis] + momentum[axis] / momentum[2] * (xi_z - origin[2]) for axis in range(3))
        lambda_momentum, bachelor_momentum = two_body(rng, momentum, XI_MASS, LAMBDA_MASS, PION_MASS)
        bachelor = track_fields(vertex, bachelor_momentum, PION_MASS)
        tracks = lambda_daughters(rng, vertex, lambda_momentum, vertex[2] + 5.0, 950.0, ('xi', number),
                                  decay_z=lambda_z)
        if bachelor and tracks:
            return tracks + [Track(PION, bachelor, ('xi', number, 'bachelor'))]


def cluster(rng, kind, count, point, slope_box, p_range, first_number=0):
    """Tracks of physical momentum that all pass through one point downstream of the target."""
    mass = PROTON_MASS if kind == PROTON else PION_MASS
    tracks = []
    while len(tracks) < count:
        tx = rng.uniform(*slope_box[0])
        ty = rng.uniform(*slope_box[1])
        p = rng.uniform(*p_range)
        length = math.sqrt(1.0 + tx * tx + ty * ty)
        fields = track_fields(point, (p * tx / length, p * ty / length, p / length), mass, slope_limit=1.9)
        if fields:
            tracks.append(Track(kind, fields, ('cluster', first_number + len(tracks), 'any')))
    return tracks


def wild(rng, kind, point):
    """Track through point with steep slopes and momentum fields anywhere in their ranges."""
    while True:
        tx = rng.uniform(-1.99, 1.99)
        ty = rng.uniform(-1.99, 1.99)
        x = round((point[0] - tx * point[2]) * 16.0)
        y = round((point[1] - ty * point[2]) * 16.0)
        if -32768 <= x <= 32767 and -32768 <= y <= 32767:
            break
    momentum = [rng.choice([-32768, 32767, rng.randint(-32768, 32767), rng.randint(-300, 300)]) for _ in range(2)]
    momentum.append(rng.choice([0, 65535, rng.randint(0, 65535), rng.randint(0, 400)]))
    momentum.append(rng.choice([0, 65535, rng.randint(0, 65535)]))
    return Track(kind, [x, y, round(tx * 16384.0), round(ty * 16384.0)] + momentum, ('wild', 0, 'any'))


def noise(rng, kind):
    return Track(kind, [rng.randint(-32768, 32767) for _ in range(6)] + [rng.randint(0, 65535) for _ in range(2)],
                 ('noise', 0, 'any'))


def filler(rng, kind):
    """An other or marker record, whose data the block ignores."""
    return Track(kind, [rng.randint(-32768, 32767) for _ in range(6)] + [rng.randint(0, 65535) for _ in range(2)],
                 ('ignored', 0, 'any'))


def fill_primaries(rng, tracks, protons, pions):
    have_protons = sum(1 for track in tracks if track.kind == PROTON)
    have_pions = sum(1 for track in tracks if track.kind == PION)
    tracks += [primary(rng, PROTON, number) for number in range(protons - have_protons)]
    tracks += [primary(rng, PION, number) for number in range(pions - have_pions)]
    rng.shuffle(tracks)
    return tracks


def signal(rng, lambdas, xis):
    tracks = []
    for number in range(xis):
        tracks += xi_decay(rng, number)
    for number in range(lambdas):
        tracks += lambda_decay(rng, number)
    return tracks


# Model runs

class Result:
    def __init__(self):
        self.lambdas = []
        self.xis = []
        self.end = {}


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def read_values(path):
    values = []
    with open(path) as handle:
        for line in handle:
            values += [int(token, 16) for token in line.split('//')[0].split()]
    if not values or values[0] != len(values) - 1:
        raise SystemExit('bonito_gen: bad count line in ' + path)
    return values[1:]


def parse_expected(path):
    results = [Result()]
    for word in read_values(path):
        kind = field(word, 110, 2)
        if kind == 0:
            results[-1].lambdas.append((field(word, 84, 6), field(word, 76, 8), field(word, 68, 8),
                                        field(word, 0, 20)))
        elif kind == 1:
            results[-1].xis.append((field(word, 84, 6), field(word, 68, 8), field(word, 0, 20)))
        else:
            results[-1].end = {
                'sector': field(word, 106, 4), 'event': field(word, 90, 16),
                'protons': field(word, 81, 9), 'pions': field(word, 72, 9), 'lambdas': field(word, 65, 7),
                'xis': field(word, 50, 15), 'other': field(word, 41, 9), 'overflow': field(word, 32, 9),
                'dropped': field(word, 17, 15)}
            results.append(Result())
    return results[:-1]


def write_trk(path, events, header):
    words = [track.word() for event in events for track in event.tracks]
    with open(path, 'w') as handle:
        handle.write('// generated by model/bonito_gen.py from %s; do not edit\n' % header)
        handle.write('%033x\n' % len(words))
        for word in words:
            handle.write('%033x\n' % word)


def write_cfg(path, writes, header):
    with open(path, 'w') as handle:
        handle.write('// generated by model/bonito_gen.py from %s; do not edit\n' % header)
        handle.write('%012x\n' % len(writes))
        for event, address, data in writes:
            handle.write('%012x\n' % ((event << 40) | (address << 32) | data))


def config_writes(event, registers):
    return [(event, address, registers[address]) for address in sorted(registers)] + [(event, CTRL, 1)]


class Runner:
    def __init__(self, model, lanes, work):
        self.model = model
        self.lanes = lanes
        self.work = work
        self.runs = 0

    def run(self, trk, cfg, exp):
        self.runs += 1
        command = [self.model, '--lanes', str(self.lanes), '--trk', trk, '--cfg', cfg, '--exp', exp]
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        if completed.returncode != 0:
            raise SystemExit('bonito_gen: model failed: ' + completed.stderr.strip())
        return parse_expected(exp)

    def trial(self, event, registers):
        """Run one event alone under a full register set."""
        base = os.path.join(self.work, 'trial')
        write_trk(base + '.trk', [event], 'a trial')
        write_cfg(base + '.cfg', config_writes(0, registers), 'a trial')
        return self.run(base + '.trk', base + '.cfg', base + '.exp')[0]


def search(runner, case, index, build, accept, registers=None):
    """Try seeds in order until the event built from one meets accept."""
    registers = registers if registers is not None else DEFAULTS
    for attempt in range(MAX_ATTEMPTS):
        seed = CASE_SEEDS[case] * 1000000 + index * 10000 + attempt
        event = build(random.Random(seed), seed)
        result = runner.trial(event, registers)
        if accept(event, result):
            return event
    raise SystemExit('bonito_gen: no seed found for %s event %d' % (case, index))


def true_lambda(event, result, index):
    protons, pions = event.stored_labels()
    _, proton, pion, _ = result.lambdas[index]
    a = protons[proton]
    b = pions[pion]
    return a[0] in ('lambda', 'xi') and a[:2] == b[:2] and a[2] == 'proton' and b[2] == 'pion'


def true_xi(event, result, xi):
    protons, pions = event.stored_labels()
    lambda_index, pion, _ = xi
    _, proton, _, _ = result.lambdas[lambda_index]
    a = protons[proton]
    return (true_lambda(event, result, lambda_index) and a[0] == 'xi'
            and pions[pion][:2] == a[:2] and pions[pion][2] == 'bachelor')


# Cases

def reference_case(runner):
    events = []
    for index in range(4):
        def build(rng, seed):
            tracks = fill_primaries(rng, signal(rng, lambdas=2, xis=2), 64, 128)
            return Event(tracks, seed, 'reference event, 2 Lambda and 2 Xi-minus decays')

        # Fake Lambdas from displaced daughters and primaries make up most of the 16 with the default cuts.
        def accept(event, result):
            return (result.end['lambdas'] == 16 and result.end['dropped'] == 0
                    and any(true_xi(event, result, xi) for xi in result.xis))

        events.append(search(runner, 'reference', index, build, accept))
        print('  reference event %d: seed %d' % (index, events[-1].seed))
    return events, config_writes(0, {})


def random_case(runner):
    registers = {LAM_DCA2: 0x4000, LAM_ZLO: 0, LAM_ZHI: 0xFFFF, LAM_M2LO: 0, LAM_M2HI: 0xFFFFFFFF,
                 XI_DCA2: 0x4000, XI_ZLO: 0, XI_ZHI: 0xFFFF, XI_M2LO: 0, XI_M2HI: 0xFFFFFFFF, SECTOR: 0x9}
    styles = ['physics', 'cluster', 'wild', 'physics', 'cluster', 'noise', 'wild', 'cluster']
    events = []
    for index in range(40):
        seed = CASE_SEEDS['random'] * 1000000 + index * 10000
        rng = random.Random(seed)
        style = styles[index % len(styles)]
        protons = rng.randint(1, 9)
        pions = rng.randint(1, 12)
        point = (rng.uniform(-300.0, 300.0), rng.uniform(-300.0, 300.0), rng.uniform(20.0, 900.0))
        tracks = []
        if style == 'physics':
            if pions >= 2 and rng.random() < 0.6:
                tracks += xi_decay(rng, 0)
            if protons > len(tracks) // 3 and pions > 2 * (len(tracks) // 3):
                tracks += lambda_decay(rng, 0)
            tracks = fill_primaries(rng, tracks, protons, pions)
        elif style == 'cluster':
            tracks = cluster(rng, PROTON, protons, point, ((-0.6, 0.6), (-0.6, 0.6)), (500.0, 8000.0))
            tracks += cluster(rng, PION, pions, point, ((-0.9, 0.9), (-0.9, 0.9)), (150.0, 3000.0))
            rng.shuffle(tracks)
        elif style == 'wild':
            point = (rng.choice([1.0, -1.0]) * rng.uniform(1500.0, 4000.0),
                     rng.choice([1.0, -1.0]) * rng.uniform(0.0, 4000.0), rng.uniform(1500.0, 3000.0))
            tracks = [wild(rng, PROTON, point) for _ in range(protons)]
            tracks += [wild(rng, PION, point) for _ in range(pions)]
            rng.shuffle(tracks)
        else:
            tracks = [noise(rng, PROTON) for _ in range(protons)] + [noise(rng, PION) for _ in range(pions)]
            rng.shuffle(tracks)

        # sprinkle other and marker records, some of them closing the event
        for _ in range(rng.choice([0, 0, 1, 2, 3])):
            tracks.insert(rng.randint(0, len(tracks)), filler(rng, rng.choice([OTHER, OTHER, MARKER])))
        if rng.random() < 0.2:
            tracks.append(filler(rng, rng.choice([OTHER, MARKER])))
        events.append(Event(tracks, seed, 'random %s event' % style))
    return events, config_writes(0, registers)


def limits_case(runner):
    wide = dict(WIDE_LAMBDA)
    wide[LAM_ZLO] = DEFAULTS[LAM_ZLO]
    events = []

    # empty event
    seed = CASE_SEEDS['limits'] * 1000000
    events.append(Event([filler(random.Random(seed), MARKER)], seed, 'empty event, one marker'))

    # overflow with other tracks
    def build_overflow(rng, seed):
        tracks = fill_primaries(rng, signal(rng, lambdas=3, xis=1), 90, 200)
        for _ in range(25):
            tracks.insert(rng.randint(0, len(tracks)), filler(rng, OTHER))
        tracks.append(filler(rng, OTHER))
        return Event(tracks, seed, 'overflow, 290 protons and pions and 26 other tracks')

    events.append(search(runner, 'limits', 1, build_overflow,
                         lambda event, result: result.end['overflow'] == 34 and result.end['lambdas'] >= 1, wide))

    # only protons, only pions
    def build_protons(rng, seed):
        tracks = [track for track in signal(rng, lambdas=3, xis=0) if track.kind == PROTON]
        tracks = fill_primaries(rng, tracks, 20, 0)
        return Event(tracks, seed, 'only protons')

    def build_pions(rng, seed):
        tracks = [track for track in signal(rng, lambdas=3, xis=1) if track.kind == PION]
        tracks = fill_primaries(rng, tracks, 0, 20)
        return Event(tracks, seed, 'only pions')

    events.append(search(runner, 'limits', 2, build_protons, lambda event, result: True, wide))
    events.append(search(runner, 'limits', 3, build_pions, lambda event, result: True, wide))

    # more than 64 Lambdas
    def build_many(rng, seed):
        point = (rng.uniform(-100.0, 100.0), rng.uniform(-100.0, 100.0), rng.uniform(100.0, 200.0))
        tracks = cluster(rng, PROTON, 10, point, ((0.0, 0.3), (-0.3, 0.3)), (800.0, 6000.0))
        tracks += cluster(rng, PION, 12, point, ((-0.6, -0.25), (-0.4, 0.4)), (150.0, 2000.0))
        rng.shuffle(tracks)
        tracks.append(filler(rng, MARKER))
        return Event(tracks, seed, 'more than 64 Lambdas, 10 protons and 12 pions through one point')

    events.append(search(runner, 'limits', 4, build_many,
                         lambda event, result: result.end['lambdas'] + result.end['dropped'] == 120, wide))

    # saturated counts, back to the default configuration
    def build_saturated(rng, seed):
        stored = fill_primaries(rng, signal(rng, lambdas=3, xis=0), 24, 232)
        for _ in range(40):
            stored.insert(rng.randint(0, len(stored)), filler(rng, OTHER))
        spill = [primary(rng, PROTON, number) for number in range(80)]
        spill += [primary(rng, PION, number) for number in range(480)]
        spill += [filler(rng, OTHER) for _ in range(490)]
        rng.shuffle(spill)
        return Event(stored + spill, seed, 'saturated other and overflow counts, 256 stored')

    events.append(search(runner, 'limits', 5, build_saturated,
                         lambda event, result: result.end['lambdas'] >= 1 and result.end['overflow'] == 511
                         and result.end['other'] == 511))
    writes = config_writes(0, wide) + config_writes(5, {key: DEFAULTS[key] for key in wide})
    return events, writes


def common_vertex(rng, pions, z_low, z_high):
    """Eight protons and some pions through one point downstream of the target, and that point."""
    point = (rng.uniform(-50.0, 50.0), rng.uniform(-50.0, 50.0), rng.uniform(z_low, z_high))
    tracks = cluster(rng, PROTON, 8, point, ((0.0, 0.35), (-0.35, 0.35)), (800.0, 9000.0))
    tracks += cluster(rng, PION, pions, point, ((-0.8, -0.25), (-0.6, 0.6)), (150.0, 3000.0))
    return point, tracks


def dense_case(runner):
    registers = dict(WIDE_LAMBDA)
    registers.update(WIDE_XI)

    def build(rng, seed):
        _, tracks = common_vertex(rng, 40, 100.0, 300.0)
        rng.shuffle(tracks)
        return Event(tracks, seed, 'dense, 8 protons and 40 pions through one point')

    def accept(event, result):
        return result.end['lambdas'] + result.end['dropped'] == 320

    return [search(runner, 'dense', 0, build, accept, registers)], config_writes(0, registers)


def directed_case(runner):
    events = []

    # Xi-minus vertex downstream of its own Lambda, then the same decay with the Lambda further on
    def unchanged(event):
        return [track.fields for track in event.tracks if track.label[0] != 'xi' or track.label[2] == 'bachelor']

    def build_pair(rng, seed):
        state = rng.getstate()
        pair = []
        for lambda_z, title in ((200.0, 'Lambda at 200 mm, pion crossing its line at 800 mm'),
                                (900.0, 'control, Lambda at 900 mm, pion crossing its line at 800 mm')):
            rng.setstate(state)
            tracks = xi_decay(rng, 0, p_low=2500.0, p_mean=2000.0, slope_limit=0.2, xi_z=800.0, lambda_z=lambda_z)
            pair.append(Event(fill_primaries(rng, tracks, 6, 10), seed, title))
        return pair

    for attempt in range(MAX_ATTEMPTS):
        seed = CASE_SEEDS['directed'] * 1000000 + attempt
        upstream, control = build_pair(random.Random(seed), seed)
        first = runner.trial(upstream, DEFAULTS)
        second = runner.trial(control, DEFAULTS)
        if (unchanged(upstream) == unchanged(control) and first.end['lambdas'] == 1 and first.end['xis'] == 0 and true_lambda(upstream, first, 0)
                and second.end['lambdas'] == 1 and second.end['xis'] == 1 and true_xi(control, second,
                                                                                      second.xis[0])):
            events += [upstream, control]
            break
    else:
        raise SystemExit('bonito_gen: no seed found for the directed Xi-minus pair')

    # only Lambda on the last proton and the last pion
    def build_last(rng, seed):
        tracks = fill_primaries(rng, [], 6, 10)
        proton, pion = lambda_decay(rng, 0)
        return Event(tracks + [proton, pion], seed, 'only Lambda on the last proton and the last pion')

    def accept_last(event, result):
        return (result.end['lambdas'] == 1 and result.lambdas[0][1] == 6 and result.lambdas[0][2] == 10
                and result.end['xis'] == 0)

    events.append(search(runner, 'directed', 2, build_last, accept_last))

    # largest momenta and energies
    def build_fast_lambda(rng, seed):
        tracks = lambda_decay(rng, 0, p_low=70000.0, p_mean=4000.0, slope_limit=0.05, z_low=30.0, z_high=1000.0)
        return Event(fill_primaries(rng, tracks, 4, 6), seed, 'Lambda of about 72 GeV/c')

    def accept_fast_lambda(event, result):
        proton = [track for track in event.tracks if track.label[0] == 'lambda' and track.kind == PROTON][0]
        return (result.end['lambdas'] == 1 and true_lambda(event, result, 0) and proton.fields[7] >= 64000)

    def build_steep_lambda(rng, seed):
        while True:
            momentum = scaled(direction(rng, 0.05, slope_x=0.5), rng.uniform(66000.0, 72000.0))
            tracks = lambda_daughters(rng, target_vertex(rng), momentum, 30.0, 1000.0, ('lambda', 0))
            if tracks:
                return Event(fill_primaries(rng, tracks, 4, 6), seed, 'Lambda with px near the field limit')

    def accept_steep_lambda(event, result):
        proton = [track for track in event.tracks if track.label[0] == 'lambda' and track.kind == PROTON][0]
        return (result.end['lambdas'] == 1 and true_lambda(event, result, 0) and proton.fields[4] >= 27000)

    def build_fast_xi(rng, seed):
        tracks = xi_decay(rng, 0, p_low=88000.0, p_mean=3000.0, slope_limit=0.05, slope_x=-0.45)
        return Event(fill_primaries(rng, tracks, 4, 6), seed, 'Xi-minus of about 90 GeV/c')

    def accept_fast_xi(event, result):
        proton = [track for track in event.tracks if track.label[0] == 'xi' and track.kind == PROTON][0]
        return (result.end['lambdas'] == 1 and result.end['xis'] == 1 and true_xi(event, result, result.xis[0])
                and proton.fields[7] >= 60000)

    events.append(search(runner, 'directed', 3, build_fast_lambda, accept_fast_lambda))
    events.append(search(runner, 'directed', 4, build_steep_lambda, accept_steep_lambda))
    events.append(search(runner, 'directed', 5, build_fast_xi, accept_fast_xi))

    # Lambdas on proton indices from 64 to 127 and from 128 up, so that the high index bits reach every lane
    def decays(rng, first, count):
        tracks = []
        for number in range(first, first + count):
            tracks += lambda_decay(rng, number)
        rng.shuffle(tracks)
        return tracks

    def build_high(rng, seed):
        tracks = fill_primaries(rng, [], 66, 12)
        tracks += decays(rng, 0, 4)
        tracks += [primary(rng, PROTON, number) for number in range(60)]
        tracks += decays(rng, 4, 4)
        return Event(tracks, seed, 'Lambdas on protons 64 to 127 and 128 up, in every lane')

    def accept_high(event, result):
        found = {(proton % runner.lanes, proton >= 128) for _, proton, _, _ in result.lambdas if proton >= 64}
        wanted = {(lane, high) for lane in range(runner.lanes) for high in (False, True)}
        return result.end['dropped'] == 0 and wanted <= found

    events.append(search(runner, 'directed', 6, build_high, accept_high))
    return events, config_writes(0, {})


def pair_terms(held, pion):
    """Cross, dot and S of two record lines, as the lanes and the builder form them."""
    dx = held[0] - pion[0]
    dy = held[1] - pion[1]
    dtx = held[2] - pion[2]
    dty = held[3] - pion[3]
    return dx * dty - dy * dtx, dx * dtx + dy * dty, dtx * dtx + dty * dty


def clamp(value, low, high):
    return max(low, min(high, value))


def lambda_line(proton, pion):
    """Vertex z and line fields (x, y, tx, ty) of a Lambda, as the builder computes them."""
    _, dot, s = pair_terms(proton, pion)
    vz = clamp((-dot * 4096) // s, 0, 65535)
    vx = clamp(((proton[0] + pion[0]) * 4096 + (proton[2] + pion[2]) * vz) >> 13, -32768, 32767)
    vy = clamp(((proton[1] + pion[1]) * 4096 + (proton[3] + pion[3]) * vz) >> 13, -32768, 32767)
    px = proton[4] + pion[4]
    py = proton[5] + pion[5]
    pz = proton[6] + pion[6]
    tx = clamp((px * 16384) // pz, -32768, 32767) if pz else 0
    ty = clamp((py * 16384) // pz, -32768, 32767) if pz else 0
    x = clamp((vx * 4096 - tx * vz) >> 12, -32768, 32767)
    y = clamp((vy * 4096 - ty * vz) >> 12, -32768, 32767)
    return vz, (vx, vy), [x, y, tx, ty]


def xi_depth(line, pion, registers):
    """Depth and Sn of a Xi-pass pair that meets the closest-approach and lower cuts, else None."""
    cross, dot, s = pair_terms(line, pion)
    sn = s >> 12
    crossn = cross >> 12
    if sn == 0 or sn >= 1 << 18 or crossn < -(1 << 17) or crossn >= 1 << 17:
        return None
    if crossn * crossn * 4096 > registers[XI_DCA2] * sn or -dot < registers[XI_ZLO] * sn:
        return None
    return -dot, sn


def probe_pion(rng, line, vz, downstream, registers):
    """Pion that crosses the Lambda line one vz step upstream of vz (passes the Xi cut) or downstream (fails it).

    The slope differences are 1024 and 64, so S is exactly 257 * 2^12 and each 1/16 mm step across the small
    difference moves the depth by a quarter of the cut's step. No bit of the Lambda's vz can then change
    without one of its two probes changing its Xi result.
    """
    large = rng.choice([-1024, 1024])
    small = rng.choice([-64, 64])
    differences = (large, small) if rng.random() < 0.5 else (small, large)
    slopes = [line[2] - differences[0], line[3] - differences[1]]
    start = [line[axis] + round(differences[axis] * vz / 4096.0) for axis in range(2)]
    fine = 0 if abs(differences[0]) == 64 else 1
    for offset in sorted(range(-48, 49), key=abs):
        position = list(start)
        position[fine] += offset
        if any(value < -32768 or value > 32767 for value in position + slopes):
            return None
        fields = position + slopes + [0, 0, 0, 4000]
        terms = xi_depth(line, fields, registers)
        if terms is None:
            continue
        depth, sn = terms
        low, high = (vz * sn, (vz + 1) * sn) if downstream else ((vz - 1) * sn, vz * sn)
        if low < depth <= high:
            return fields
    return None


def vertex_case(runner):
    # Open the upper cuts and the Xi mass window, so that a Xi-minus candidate depends on its Lambda's vz.
    registers = {LAM_ZHI: 0xFFFF, XI_ZHI: 0xFFFF, XI_M2LO: 0, XI_M2HI: 0xFFFFFFFF, SECTOR: 0x3}
    active = dict(DEFAULTS)
    active.update(registers)

    # Build one decay whose Lambda line has its vertex near the wanted vz and whose tracks fit the formats.
    def decay(rng, number, wanted):
        while True:
            momentum = scaled(direction(rng, 0.06), rng.uniform(3000.0, 9000.0))
            tracks = lambda_daughters(rng, target_vertex(rng), momentum, 0.0, 0.0, ('lambda', number),
                                      decay_z=wanted / 4.0 + rng.uniform(-0.2, 0.2))
            if not tracks:
                continue
            vz, vertex, line = lambda_line(tracks[0].fields, tracks[1].fields)
            if all(abs(value) < 30000 for value in list(vertex) + line):
                return tracks, vz, line

    # A trial event reuses the tracks of the last one, so clear their last flags first.
    def unframed(tracks):
        for track in tracks:
            track.last = False
        return Event(tracks, 0, 'trial')

    # Add decays one at a time, so that a proton and a pion of different decays never make a Lambda and
    # decay d stays Lambda d.
    def build(index, targets, exact):
        seed = CASE_SEEDS['vertex'] * 1000000 + index * 10000
        rng = random.Random(seed)
        protons = []
        pions = []
        lambdas = []
        for number, wanted in enumerate(targets):
            for attempt in range(MAX_ATTEMPTS):
                tracks, vz, line = decay(rng, number, wanted)
                if exact and vz != wanted:
                    continue
                trial = unframed(protons + [tracks[0]] + pions + [tracks[1]])
                result = runner.trial(trial, active)
                if (result.end['lambdas'] == number + 1 and result.lambdas[number][1:3] == (number, number)
                        and result.end['dropped'] == 0):
                    break
            else:
                raise SystemExit('bonito_gen: no decay found for vertex event %d Lambda %d' % (index, number))
            protons.append(tracks[0])
            pions.append(tracks[1])
            lambdas.append((vz, line))

        # two probe pions for every Lambda, one on each side of its vz
        probes = []
        for number, (vz, line) in enumerate(lambdas):
            for downstream in (False, True):
                while True:
                    fields = probe_pion(rng, line, vz, downstream, active)
                    if fields:
                        break
                probes.append(Track(PION, fields, ('probe', number, 'downstream' if downstream else 'upstream')))
        rng.shuffle(probes)
        event = unframed(protons + pions + probes)
        event.seed = seed
        event.title = 'vertex event %d, 64 Lambdas, two probe pions each' % index
        return event, [vz for vz, _ in lambdas]

    # The second event's vertices are the bitwise complements of the first's, so every bit of every table
    # entry is 1 in one event and 0 in the other.
    rng = random.Random(CASE_SEEDS['vertex'] * 1000000)
    first, values = build(0, [rng.randint(1700, 63800) for _ in range(64)], False)
    second, complements = build(1, [0xFFFF - value for value in values], True)
    print('  vertex events: vz of the first event from %d to %d' % (min(values), max(values)))

    # every upstream probe must make a Xi-minus candidate with its own Lambda, and no downstream probe
    for event in (first, second):
        result = runner.trial(event, active)
        _, pions = event.stored_labels()
        found = {(index, pions[pion]) for index, pion, _ in result.xis}
        for number in range(64):
            if (number, ('probe', number, 'upstream')) not in found:
                raise SystemExit('bonito_gen: upstream probe of Lambda %d makes no candidate' % number)
            if (number, ('probe', number, 'downstream')) in found:
                raise SystemExit('bonito_gen: downstream probe of Lambda %d makes a candidate' % number)
    return [first, second], config_writes(0, registers)


def crowd_case(runner):
    registers = dict(WIDE_LAMBDA)
    registers.update(WIDE_XI)

    # Forty more pions cross the Lambda lines 30 mm upstream of the common vertex. The Xi pass then streams
    # long groups in which about 60% of the pairs are candidates, while the builder, far behind the short
    # Lambda pass, still writes Lambda records, so that the two often reach the result buffer together.
    def build(rng, seed):
        point, tracks = common_vertex(rng, 24, 300.0, 500.0)
        upstream = (point[0], point[1], point[2] - 30.0)
        tracks += cluster(rng, PION, 40, upstream, ((-0.9, 0.9), (-0.9, 0.9)), (150.0, 3000.0), 24)
        rng.shuffle(tracks)
        return Event(tracks, seed, 'crowded, 8 protons and 24 pions through one point, 40 pions upstream')

    def accept(event, result):
        return result.end['lambdas'] == 64 and result.end['xis'] >= 1000

    events = [search(runner, 'crowd', index, build, accept, registers) for index in range(2)]
    return events, config_writes(0, registers)


def config_case(runner):
    steps = [
        {SECTOR: 0x5},
        {SECTOR: 0x6, LAM_M2LO: 1235000, LAM_M2HI: 1255000},
        {SECTOR: 0x7, LAM_M2LO: 1200000, LAM_ZLO: 0x0190, XI_M2HI: 1760000},
    ]
    active = dict(DEFAULTS)
    events = []
    writes = []
    for index, step in enumerate(steps):
        previous = dict(active)
        active.update(step)

        def build(rng, seed):
            tracks = signal(rng, lambdas=6, xis=2)
            first = tracks[:2]
            rest = fill_primaries(rng, tracks[2:], 31, 63)
            return Event(first + rest, seed, 'configuration step %d' % index)

        def accept(event, result, previous=previous):
            early = any(proton == 0 for _, proton, _, _ in result.lambdas)
            if result.end['lambdas'] < 3 or result.end['xis'] < 1 or not early:
                return False
            if index == 0:
                return True
            return runner.trial(event, previous).end['lambdas'] != result.end['lambdas']

        events.append(search(runner, 'config', index, build, accept, active))
        writes += config_writes(index, step)
    return events, writes


BUILDERS = {'reference': reference_case, 'random': random_case, 'limits': limits_case, 'dense': dense_case,
            'directed': directed_case, 'config': config_case, 'vertex': vertex_case, 'crowd': crowd_case}


# Output

def summary(name, events, writes, results, lanes):
    lines = ['%s: generated by model/bonito_gen.py, expected records by model/bonito_model.c with %d lanes'
             % (name, lanes), '']
    lines.append('Configuration writes (event, address, data):')
    lines += ['  %d 0x%02x 0x%08x' % write for write in writes]
    lines.append('')
    header = '%5s %10s %6s %6s %6s %6s %8s %8s %8s %6s %6s %6s %6s %6s  %s' % (
        'event', 'seed', 'recs', 'prot', 'pion', 'other', 'overflow', 'true L', 'lambdas', 'drop', 'true X',
        'xi', 'max E', 'max p', 'content')
    lines.append(header)
    totals = [0, 0, 0]
    for index, (event, result) in enumerate(zip(events, results)):
        end = result.end
        real_lambdas = sum(1 for number in range(len(result.lambdas)) if true_lambda(event, result, number))
        real_xis = sum(1 for xi in result.xis if true_xi(event, result, xi))
        generated = event.true_decays('lambda') + event.true_decays('xi')
        tracks = [track for track in event.tracks if track.kind in (PROTON, PION)] or [Track(MARKER, [0] * 8)]
        largest_energy = max(track.fields[7] for track in tracks)
        largest_momentum = max(max(abs(track.fields[4]), abs(track.fields[5]), track.fields[6]) for track in tracks)
        lines.append('%5d %10d %6d %6d %6d %6d %8d %8s %8d %6d %6s %6d %6d %6d  %s' % (
            index, event.seed, len(event.tracks), end['protons'], end['pions'], end['other'], end['overflow'],
            '%d/%d' % (real_lambdas, generated), end['lambdas'], end['dropped'],
            '%d/%d' % (real_xis, event.true_decays('xi')), end['xis'], largest_energy, largest_momentum,
            event.title))
        totals[0] += end['lambdas']
        totals[1] += end['dropped']
        totals[2] += end['xis']
    lines.append('')
    lines.append('Totals: %d Lambdas kept, %d dropped, %d Xi-minus candidates.' % tuple(totals))
    lines.append('The true columns give the found candidates whose daughters come from one generated decay,'
                 ' over the decays generated in the event. Max E and max p are the largest energy and momentum'
                 ' component fields of the event in MeV.')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Generate the Bonito-HCF test cases')
    parser.add_argument('--model', required=True, help='compiled bonito_model')
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--out', required=True, help='case folder')
    parser.add_argument('--work', required=True, help='scratch folder')
    parser.add_argument('cases', nargs='*', default=list(BUILDERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    runner = Runner(args.model, args.lanes, args.work)

    for name in args.cases:
        print('case %s' % name)
        events, writes = BUILDERS[name](runner)
        base = os.path.join(args.out, name)
        header = 'case seed %d' % CASE_SEEDS[name]
        write_trk(base + '.trk', events, header)
        write_cfg(base + '.cfg', writes, header)
        results = runner.run(base + '.trk', base + '.cfg', base + '.exp')

        # later writes must meet an event that sends a Lambda record
        for event, _, _ in writes:
            if event > 0 and not results[event - 1].lambdas:
                raise SystemExit('bonito_gen: %s writes for event %d follow an event without Lambdas'
                                 % (name, event))
        lines = sum(1 for _ in open(base + '.trk')) + sum(1 for _ in open(base + '.exp'))
        if lines >= 65536:
            raise SystemExit('bonito_gen: %s is too large for the testbench arrays' % name)

        text = summary(name, events, writes, results, args.lanes)
        with open(base + '.info', 'w') as handle:
            handle.write(text)
        print(text)
    print('%d model runs' % runner.runs)


if __name__ == '__main__':
    main()
