# Vertexer reference model

from dataclasses import dataclass, field

LANE_DEPTH = 256
BIN_COUNT = 256
PHI_BINS = 32
ETA_BINS = 16
SEED_COUNT = 8
RECORD_SLOTS = 4
WEIGHT_MAX = 508
CELL_MAX = 0xFFFF
SCALAR_PT_MAX = (1 << 18) - 1
MISSING_MIN = -65536
MISSING_MAX = 65535

ADDRESS_CUT_CHI2 = 0x010
ADDRESS_CUT_STUBS = 0x014
ADDRESS_CUT_PT = 0x018
ADDRESS_WINDOW = 0x040
ADDRESS_ETA_EDGE = 0x080
ADDRESS_COS = 0x100

ETA_EDGE_RESET = (
    -16474, -12051, -8722, -6183, -4205, -2608, -1247, 0,
    1247, 2608, 4205, 6183, 8722, 12051, 16474,
)

COS_RESET = (
    4095, 4093, 4088, 4081, 4071, 4059, 4044, 4027,
    4007, 3985, 3961, 3934, 3905, 3873, 3839, 3803,
    3765, 3724, 3681, 3636, 3588, 3539, 3487, 3433,
    3378, 3320, 3260, 3198, 3134, 3068, 3001, 2932,
    2861, 2788, 2713, 2637, 2559, 2480, 2399, 2317,
    2234, 2149, 2062, 1975, 1886, 1797, 1706, 1614,
    1521, 1427, 1332, 1237, 1141, 1044, 946, 848,
    750, 651, 551, 451, 351, 251, 151, 50,
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Hold the register file

def register_fields():
    fields = {
        ADDRESS_CUT_CHI2: 0xFFFF,
        ADDRESS_CUT_STUBS: 0x7,
        ADDRESS_CUT_PT: 0xFFFF,
    }
    for k in range(16):
        fields[ADDRESS_WINDOW + 4 * k] = 0xFF
    for k in range(15):
        fields[ADDRESS_ETA_EDGE + 4 * k] = 0xFFFF
    for a in range(64):
        fields[ADDRESS_COS + 4 * a] = 0xFFF
    return fields


WRITABLE_FIELDS = register_fields()


def reset_registers():
    registers = {
        ADDRESS_CUT_CHI2: (30 << 8) | 60,
        ADDRESS_CUT_STUBS: 4,
        ADDRESS_CUT_PT: 64,
    }
    for k in range(16):
        registers[ADDRESS_WINDOW + 4 * k] = 4 + 3 * k
    for k, edge in enumerate(ETA_EDGE_RESET):
        registers[ADDRESS_ETA_EDGE + 4 * k] = to_unsigned(edge, 16)
    for a, value in enumerate(COS_RESET):
        registers[ADDRESS_COS + 4 * a] = value
    return registers


class Config:
    def __init__(self, writes=()):
        self.registers = reset_registers()
        for address, data in writes:
            self.write(address, data)

    # Write one register, False for a refused write
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = WRITABLE_FIELDS.get(address)
        if mask is None:
            return False
        for byte in range(4):
            if not strobe >> byte & 1:
                mask &= ~(0xFF << 8 * byte)
        self.registers[address] = (self.registers[address] & ~mask) | (data & mask)
        return True

    @property
    def chi2_rphi_max(self):
        return self.registers[ADDRESS_CUT_CHI2] & 0xFF

    @property
    def chi2_rz_max(self):
        return self.registers[ADDRESS_CUT_CHI2] >> 8 & 0xFF

    @property
    def stub_min(self):
        return self.registers[ADDRESS_CUT_STUBS]

    @property
    def pt_min(self):
        return self.registers[ADDRESS_CUT_PT]

    @property
    def windows(self):
        return [self.registers[ADDRESS_WINDOW + 4 * k] for k in range(16)]

    @property
    def eta_edges(self):
        return [to_signed(self.registers[ADDRESS_ETA_EDGE + 4 * k], 16) for k in range(15)]

    @property
    def cos_table(self):
        return [self.registers[ADDRESS_COS + 4 * a] for a in range(64)]


# Pack and unpack tracks

TRACK_LAYOUT = (
    ("valid", 0, 1, False),
    ("pt", 1, 16, False),
    ("phi0", 17, 12, False),
    ("tanl", 29, 16, True),
    ("z0", 45, 12, True),
    ("chi2_rphi", 57, 8, False),
    ("chi2_rz", 65, 8, False),
    ("stub_count", 73, 3, False),
    ("spare", 76, 20, False),
)


@dataclass(frozen=True)
class Track:
    valid: int = 1
    pt: int = 0
    phi0: int = 0
    tanl: int = 0
    z0: int = 0
    chi2_rphi: int = 0
    chi2_rz: int = 0
    stub_count: int = 7
    spare: int = 0


def pack_track(track):
    word = 0
    for name, low, width, signed in TRACK_LAYOUT:
        value = getattr(track, name)
        limit = 1 << width
        if signed:
            if not -(limit >> 1) <= value < limit >> 1:
                raise ValueError(f"{name} {value} out of range")
        elif not 0 <= value < limit:
            raise ValueError(f"{name} {value} out of range")
        word |= to_unsigned(value, width) << low
    return word


def unpack_track(word):
    values = {}
    for name, low, width, signed in TRACK_LAYOUT:
        raw = word >> low & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
    return Track(**values)


# Apply the quality cuts

def passes(track, config):
    return (track.valid == 1
            and track.chi2_rphi <= config.chi2_rphi_max
            and track.chi2_rz <= config.chi2_rz_max
            and track.stub_count >= config.stub_min
            and track.pt >= config.pt_min)


def weight_of(pt):
    return min(pt >> 3, WEIGHT_MAX)


# Derive the track fields

def z_bin_of(z0):
    return (z0 + 2048) >> 4 & 0xFF


def window_index_of(tanl):
    return min(abs(tanl), 32767) >> 11 & 0xF


def eta_bin_of(tanl, edges):
    return sum(1 for edge in edges if tanl >= edge)


def phi_bin_of(phi0):
    return phi0 >> 7 & 0x1F


@dataclass(frozen=True)
class Stored:
    z0: int
    weight: int
    phi0: int
    z_bin: int
    window_index: int
    eta_bin: int
    phi_bin: int


def prepare(track, config):
    if not passes(track, config):
        return None
    return Stored(
        z0=track.z0,
        weight=weight_of(track.pt),
        phi0=track.phi0,
        z_bin=z_bin_of(track.z0),
        window_index=window_index_of(track.tanl),
        eta_bin=eta_bin_of(track.tanl, config.eta_edges),
        phi_bin=phi_bin_of(track.phi0),
    )


# Add with saturation

def saturating_fill(updates, size):
    cells = [0] * size
    saturated = False
    for index, weight in updates:
        total = cells[index] + weight
        if total > CELL_MAX:
            total = CELL_MAX
            saturated = True
        cells[index] = total
    return cells, saturated


# Fill the histograms

def fill_histogram(lane):
    return saturating_fill(((track.z_bin, track.weight) for track in lane if track), BIN_COUNT)


# Find the peaks

def peak_keys(h):
    def at(i):
        return h[i] if 0 <= i < len(h) else 0
    return [(at(i - 1) + at(i) + at(i + 1), at(i)) for i in range(len(h))]


def find_peaks(h):
    keys = peak_keys(h)

    def key(i):
        return keys[i] if 0 <= i < len(keys) else (0, 0)

    peaks = []
    for i, own in enumerate(keys):
        if (own[0] > 0
                and own > key(i - 1)
                and own > key(i - 2)
                and own >= key(i + 1)
                and own >= key(i + 2)):
            peaks.append(i)
    return peaks, keys


def choose_vertices(h, num_vertices):
    peaks, keys = find_peaks(h)
    ranked = sorted(peaks, key=lambda i: (-keys[i][0], -keys[i][1], i))
    return ranked[:num_vertices]


# Compute track components

def components(weight, phi0, cos_table):
    quadrant = phi0 >> 10 & 3
    a = phi0 >> 4 & 63
    near = (weight * cos_table[a] + 512) >> 10
    far = (weight * cos_table[63 - a] + 512) >> 10
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


# Associate tracks to vertices

def vertex_centre(z_bin):
    return 16 * z_bin + 8 - 2048


@dataclass
class VertexSum:
    z_bin: int
    track_count: int = 0
    scalar_pt: int = 0
    px: int = 0
    py: int = 0


def associate(lanes, vertex_bins, config):
    sums = [VertexSum(z_bin) for z_bin in vertex_bins]
    centres = [vertex_centre(z_bin) for z_bin in vertex_bins]
    windows = config.windows
    cos_table = config.cos_table
    jet_updates = [[] for _ in lanes]
    for lane_index, lane in enumerate(lanes):
        for track in lane:
            if track is None:
                continue
            px, py = components(track.weight, track.phi0, cos_table)
            for slot, centre in enumerate(centres):
                if abs(track.z0 - centre) > windows[track.window_index]:
                    continue
                total = sums[slot]
                total.track_count += 1
                total.scalar_pt = min(total.scalar_pt + track.weight, SCALAR_PT_MAX)
                total.px += px
                total.py += py
                if slot == 0:
                    cell = track.phi_bin * ETA_BINS + track.eta_bin
                    jet_updates[lane_index].append((cell, track.weight))
    return sums, jet_updates


# Clamp the missing sums

def clamp_missing(total):
    missing = -total
    if missing < MISSING_MIN:
        return MISSING_MIN, True
    if missing > MISSING_MAX:
        return MISSING_MAX, True
    return missing, False


# Fill the jet maps

def fill_jet_map(updates):
    return saturating_fill(updates, PHI_BINS * ETA_BINS)


# Find the jet seeds

def find_seeds(cells):
    found = []
    for phi in range(PHI_BINS):
        for eta in range(ETA_BINS):
            order = phi * ETA_BINS + eta
            value = cells[order]
            if value == 0:
                continue
            is_seed = True
            for phi_step in (-1, 0, 1):
                for eta_step in (-1, 0, 1):
                    neighbour_eta = eta + eta_step
                    if (phi_step, eta_step) == (0, 0) or not 0 <= neighbour_eta < ETA_BINS:
                        continue
                    neighbour = (phi + phi_step) % PHI_BINS * ETA_BINS + neighbour_eta
                    other = cells[neighbour]
                    if neighbour < order and not value > other:
                        is_seed = False
                    if neighbour > order and not value >= other:
                        is_seed = False
            if is_seed:
                found.append((value, order))
    found.sort(key=lambda item: (-item[0], item[1]))
    return [(order // ETA_BINS, order % ETA_BINS, value) for value, order in found[:SEED_COUNT]]


# Pack the record

@dataclass
class VertexSlot:
    z_bin: int = 0
    track_count: int = 0
    scalar_pt: int = 0
    missing_px: int = 0
    missing_py: int = 0


@dataclass
class Seed:
    phi: int = 0
    eta: int = 0
    pt: int = 0


@dataclass
class Record:
    event_number: int = 0
    vertex_count: int = 0
    hist_saturated: bool = False
    sum_saturated: bool = False
    jet_saturated: bool = False
    vertices: list = field(default_factory=list)
    seeds: list = field(default_factory=list)


def pack_vertex(slot):
    return (slot.z_bin
            | slot.track_count << 8
            | slot.scalar_pt << 18
            | to_unsigned(slot.missing_px, 17) << 36
            | to_unsigned(slot.missing_py, 17) << 53)


def unpack_vertex(bits):
    return VertexSlot(
        z_bin=bits & 0xFF,
        track_count=bits >> 8 & 0x3FF,
        scalar_pt=bits >> 18 & 0x3FFFF,
        missing_px=to_signed(bits >> 36, 17),
        missing_py=to_signed(bits >> 53, 17),
    )


def pack_seed(seed):
    return seed.phi | seed.eta << 5 | seed.pt << 9


def unpack_seed(bits):
    return Seed(phi=bits & 0x1F, eta=bits >> 5 & 0xF, pt=bits >> 9 & 0xFFFF)


def pack_record(record):
    if len(record.vertices) > RECORD_SLOTS or len(record.seeds) > SEED_COUNT:
        raise ValueError("too many slots for one record")
    bits = (record.event_number & 0xFFFF
            | record.vertex_count << 16
            | int(record.hist_saturated) << 19
            | int(record.sum_saturated) << 20
            | int(record.jet_saturated) << 21)
    for k, slot in enumerate(record.vertices):
        bits |= pack_vertex(slot) << (32 + 70 * k)
    for j, seed in enumerate(record.seeds):
        bits |= pack_seed(seed) << (312 + 25 * j)
    return bits


def unpack_record(bits):
    vertex_count = bits >> 16 & 7
    seeds = [unpack_seed(bits >> (312 + 25 * j)) for j in range(SEED_COUNT)]
    return Record(
        event_number=bits & 0xFFFF,
        vertex_count=vertex_count,
        hist_saturated=bool(bits >> 19 & 1),
        sum_saturated=bool(bits >> 20 & 1),
        jet_saturated=bool(bits >> 21 & 1),
        vertices=[unpack_vertex(bits >> (32 + 70 * k)) for k in range(vertex_count)],
        seeds=[seed for seed in seeds if seed.pt],
    )


def record_beats(bits):
    return [bits >> (128 * beat) & ((1 << 128) - 1) for beat in range(4)]


# Process one event

def process_event(lane_words, config, num_vertices=4, event_number=0):
    if not 2 <= num_vertices <= RECORD_SLOTS:
        raise ValueError("NUM_VERTICES must be 2 to 4")
    lanes = [[prepare(unpack_track(word), config) for word in words] for words in lane_words]

    histograms = [fill_histogram(lane) for lane in lanes]
    hist_saturated = any(saturated for _, saturated in histograms)
    h = [sum(column) for column in zip(*(bins for bins, _ in histograms))]

    vertex_bins = choose_vertices(h, num_vertices)
    sums, jet_updates = associate(lanes, vertex_bins, config)

    slots = []
    sum_saturated = False
    for total in sums:
        missing_px, px_clamped = clamp_missing(total.px)
        missing_py, py_clamped = clamp_missing(total.py)
        sum_saturated |= px_clamped or py_clamped
        slots.append(VertexSlot(total.z_bin, total.track_count, total.scalar_pt, missing_px, missing_py))

    maps = [fill_jet_map(updates) for updates in jet_updates]
    jet_saturated = any(saturated for _, saturated in maps)
    cells = [sum(column) for column in zip(*(cells for cells, _ in maps))]

    seeds = []
    for phi, eta, value in find_seeds(cells):
        if value > CELL_MAX:
            jet_saturated = True
        seeds.append(Seed(phi, eta, min(value, CELL_MAX)))

    return Record(
        event_number=event_number & 0xFFFF,
        vertex_count=len(slots),
        hist_saturated=hist_saturated,
        sum_saturated=sum_saturated,
        jet_saturated=jet_saturated,
        vertices=slots,
        seeds=seeds,
    )


# Split lanes into events

def split_events(beats):
    events = []
    current = []
    for last, word in beats:
        current.append(word)
        if last or len(current) == LANE_DEPTH:
            events.append(current)
            current = []
    if current:
        raise ValueError("lane stream ends inside an event")
    return events


def make_config(config=None):
    if isinstance(config, Config):
        return config
    return Config(writes=(config or {}).items())


def run_events(lane0, lane1, config=None, num_vertices=4, first_event=0):
    config = make_config(config)
    events0 = split_events(lane0)
    events1 = split_events(lane1)
    if len(events0) != len(events1):
        raise ValueError(f"lanes hold {len(events0)} and {len(events1)} events")
    return [process_event((words0, words1), config, num_vertices, first_event + number)
            for number, (words0, words1) in enumerate(zip(events0, events1))]


def run(lane0, lane1, config=None, num_vertices=4, first_event=0):
    return [pack_record(record) for record in run_events(lane0, lane1, config, num_vertices, first_event)]
