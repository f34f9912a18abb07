from dataclasses import dataclass, field

NUM_STRIPS = 4
STORE_SLOTS = 24
MAX_SEEDS = 12
FRAME_CYCLES = 24
TILE_TAUS = 4
REGIONS = 8
TOP_TAUS = 12
SLOTS_PER_SRAM = 16
WORDS_PER_SLOT = 16
MAX_STORED = 32

CHARGED, ELECTRON, MUON, PHOTON, NEUTRAL = 1, 2, 3, 4, 5
LANES = ("own", "west", "east")
THREE_PRONG_PAIRS = ((1, 2), (1, 3), (1, 4), (2, 3), (2, 4), (3, 4))


def sat(value, bits):
    return min(value, (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def difference(a, b):
    return signed(a - b, 11)


def distance(a, b):
    return min(abs(difference(a, b)), 127)


def dr2(a, b):
    return distance(a.eta, b.eta) ** 2 + distance(a.phi, b.phi) ** 2


def mass_term(pt_a, pt_b, distance2):
    pp = sat((pt_a * pt_b) >> 6, 16)
    return sat((pp * distance2) >> 4, 16)


# tile configuration

TILE_FIELDS = {
    0: ("seed_min_pt", 14, 20),
    1: ("strip_deta", 8, 12),
    2: ("strip_dphi", 8, 46),
    3: ("signal_cone2", 16, 529),
    4: ("iso_cone2", 16, 4761),
    5: ("mass_strip_lo", 16, 74),
    6: ("mass_strip_hi", 16, 2458),
    7: ("mass_three_lo", 16, 655),
    8: ("mass_three_hi", 16, 3277),
}
CAL_BASE = 16
CAL_WIDTH = 10
CAL_DEFAULT = 256


def tile_register_indices():
    return list(TILE_FIELDS) + list(range(CAL_BASE, CAL_BASE + 24))


def tile_register_width(index):
    if index in TILE_FIELDS:
        return TILE_FIELDS[index][1]
    if CAL_BASE <= index < CAL_BASE + 24:
        return CAL_WIDTH
    return None


class TileConfig:
    def __init__(self):
        for name, _, default in TILE_FIELDS.values():
            setattr(self, name, default)
        self.cal = [[CAL_DEFAULT] * 8 for _ in range(3)]

    def write(self, index, value):
        width = tile_register_width(index)
        if width is None:
            return
        value &= (1 << width) - 1
        if index in TILE_FIELDS:
            setattr(self, TILE_FIELDS[index][0], value)
        else:
            mode, bin_ = divmod(index - CAL_BASE, 8)
            self.cal[mode][bin_] = value

    def read(self, index):
        if index in TILE_FIELDS:
            return getattr(self, TILE_FIELDS[index][0])
        if CAL_BASE <= index < CAL_BASE + 24:
            mode, bin_ = divmod(index - CAL_BASE, 8)
            return self.cal[mode][bin_]
        return 0

    def copy(self):
        other = TileConfig()
        for index in tile_register_indices():
            other.write(index, self.read(index))
        return other

    def __eq__(self, other):
        return all(self.read(i) == other.read(i) for i in tile_register_indices())


# candidates

@dataclass
class Candidate:
    pt: int
    eta: int
    phi: int
    type: int
    charge: int
    lane: str = "own"
    arrival: int = 0
    slot: int = -1

    @classmethod
    def decode(cls, word, lane="own", arrival=0):
        return cls(pt=word & 0x3FFF,
                   eta=signed(word >> 14, 10),
                   phi=signed(word >> 24, 10),
                   type=(word >> 34) & 7,
                   charge=(word >> 37) & 1,
                   lane=lane, arrival=arrival)

    def encode(self):
        return (self.pt & 0x3FFF) | (self.eta & 0x3FF) << 14 | (self.phi & 0x3FF) << 24 \
            | (self.type & 7) << 34 | (self.charge & 1) << 37

    @property
    def is_charged(self):
        return self.type == CHARGED

    @property
    def is_egamma(self):
        return self.type in (ELECTRON, PHOTON)

    @property
    def key(self):
        return self.pt << 20 | ((self.eta & 0x3FF) ^ 0x200) << 10 | ((self.phi & 0x3FF) ^ 0x200)

    @property
    def sign(self):
        return -1 if self.charge else 1


def encode_candidate(pt, eta, phi, type_, charge=0):
    return Candidate(pt, eta, phi, type_, charge).encode()


@dataclass
class Strip:
    index: int
    eta: int
    phi: int
    pt: int
    slots: frozenset
    members: list


@dataclass
class Hypothesis:
    index: int
    mode: int
    slots: frozenset
    valid: bool
    vis_pt: int
    mass: int = 0
    charge_sum: int = 0


@dataclass
class Tau:
    seed: Candidate
    hypothesis: Hypothesis
    iso: int
    pt: int
    charge: int

    @property
    def word(self):
        return self.pt | (self.seed.eta & 0x3FF) << 14 | (self.seed.phi & 0x3FF) << 24 \
            | self.hypothesis.mode << 34 | self.charge << 36 | self.iso << 37


@dataclass
class TileResult:
    store: list = field(default_factory=list)
    ordered: list = field(default_factory=list)
    seeds: list = field(default_factory=list)
    strips: list = field(default_factory=list)
    hypotheses: list = field(default_factory=list)
    ranked: list = field(default_factory=list)
    accepted: list = field(default_factory=list)
    taus: list = field(default_factory=list)
    output: list = field(default_factory=list)
    words: list = field(default_factory=list)


# tile

def fill_store(frame):
    slots = [None] * STORE_SLOTS
    charged = other = 0
    for cycle, lanes in enumerate(frame):
        for lane_index, word in enumerate(lanes):
            candidate = Candidate.decode(word, LANES[lane_index], 3 * cycle + lane_index)
            if candidate.pt == 0:
                continue
            full = charged + other == STORE_SLOTS
            if candidate.is_charged:
                if full and other == 0:
                    continue
                if full:
                    other -= 1
                candidate.slot = charged
                charged += 1
            elif full:
                continue
            else:
                candidate.slot = STORE_SLOTS - 1 - other
                other += 1
            slots[candidate.slot] = candidate
    return slots


def build_strips(ordered, config, num_strips):
    unused = [c for c in ordered if c.is_egamma]
    strips = []
    for k in range(num_strips):
        if not unused:
            strips.append(None)
            continue
        seed = unused[0]
        members = [c for c in unused
                   if abs(difference(c.eta, seed.eta)) <= config.strip_deta
                   and abs(difference(c.phi, seed.phi)) <= config.strip_dphi]
        taken = {c.slot for c in members}
        unused = [c for c in unused if c.slot not in taken]
        strips.append(Strip(k, seed.eta, seed.phi, sat(sum(c.pt for c in members), 14),
                            frozenset(c.slot for c in members), members))
    return strips


def seed_hypotheses(position, seeds, strips, config):
    s = seeds[position]
    cone = config.signal_cone2
    hypotheses = [Hypothesis(0, 0, frozenset([s.slot]), True, s.pt)]

    for k, strip in enumerate(strips):
        if strip is None:
            hypotheses.append(Hypothesis(1 + k, 1, frozenset([s.slot]), False, 0))
            continue
        mass = mass_term(s.pt, strip.pt, dr2(s, strip))
        valid = dr2(s, strip) <= cone and config.mass_strip_lo <= mass <= config.mass_strip_hi
        hypotheses.append(Hypothesis(1 + k, 1, strip.slots | {s.slot}, valid,
                                     sat(s.pt + strip.pt, 14), mass))

    for offset, (i, j) in enumerate(THREE_PRONG_PAIRS):
        index = len(strips) + 1 + offset
        if position + j >= len(seeds):
            hypotheses.append(Hypothesis(index, 2, frozenset([s.slot]), False, 0))
            continue
        a, b = seeds[position + i], seeds[position + j]
        mass = sat(mass_term(s.pt, a.pt, dr2(s, a)) + mass_term(s.pt, b.pt, dr2(s, b))
                   + mass_term(a.pt, b.pt, dr2(a, b)), 16)
        charge_sum = s.sign + a.sign + b.sign
        valid = (dr2(s, a) <= cone and dr2(s, b) <= cone and abs(charge_sum) == 1
                 and config.mass_three_lo <= mass <= config.mass_three_hi)
        hypotheses.append(Hypothesis(index, 2, frozenset([s.slot, a.slot, b.slot]), valid,
                                     sat(s.pt + a.pt + b.pt, 14), mass, charge_sum))
    return hypotheses


def make_tau(seed, hypothesis, store, config):
    iso = sat(sum(c.pt for c in store if c is not None and c.slot not in hypothesis.slots
                  and dr2(seed, c) <= config.iso_cone2), 14)
    bin_ = min(hypothesis.vis_pt >> 6, 7)
    factor = config.cal[hypothesis.mode][bin_]
    pt = sat((hypothesis.vis_pt * factor + 128) >> 8, 14)
    if hypothesis.mode == 2:
        charge = 1 if hypothesis.charge_sum == -1 else 0
    else:
        charge = seed.charge
    return Tau(seed, hypothesis, iso, pt, charge)


def run_tile(frame, config=None, num_strips=NUM_STRIPS, swap=None):
    """frame: 24 tuples (own, west, east) of 38-bit candidate words.

    swap names two store slots whose places in the order are exchanged, as a
    wrong order bit between neighbours in the order would do."""
    config = config or TileConfig()
    result = TileResult()

    # store and order
    result.store = fill_store(frame)
    stored = [c for c in result.store if c is not None]
    result.ordered = sorted(stored, key=lambda c: (-c.key, c.arrival))
    if swap is not None:
        places = [k for k, c in enumerate(result.ordered) if c.slot in swap]
        if len(places) == 2:
            a, b = places
            result.ordered[a], result.ordered[b] = result.ordered[b], result.ordered[a]

    # seeds and strips
    result.seeds = [c for c in result.ordered if c.is_charged][:MAX_SEEDS]
    result.strips = build_strips(result.ordered, config, num_strips)

    # hypotheses and ranking
    for position, seed in enumerate(result.seeds):
        if seed.pt < config.seed_min_pt:
            result.hypotheses.append([])
            result.ranked.append([])
            continue
        hypotheses = seed_hypotheses(position, result.seeds, result.strips, config)
        result.hypotheses.append(hypotheses)
        result.ranked.append(sorted((h for h in hypotheses if h.valid),
                                    key=lambda h: (-h.vis_pt, h.index)))

    # claim arbitration
    claimed = set()
    for seed, ranked in zip(result.seeds, result.ranked):
        for hypothesis in ranked:
            if not hypothesis.slots & claimed:
                claimed |= hypothesis.slots
                result.accepted.append((seed, hypothesis))
                break

    # own-lane taus and output list
    for seed, hypothesis in result.accepted:
        if seed.lane == "own":
            result.taus.append(make_tau(seed, hypothesis, result.store, config))
    sent = [tau for tau in result.taus if tau.pt > 0]
    result.output = sorted(sent, key=lambda tau: -tau.pt)[:TILE_TAUS]
    result.words = [tau.word for tau in result.output] + [0] * (TILE_TAUS - len(result.output))
    return result


def tile_taus(frame, config=None, num_strips=NUM_STRIPS):
    return run_tile(frame, config, num_strips).words


# top: ingress and SRAM

CANDIDATE_MASK = (1 << 38) - 1


def candidate_type(data):
    return (data >> 34) & 7


class RegionSram:
    def __init__(self):
        self.words = [0] * (SLOTS_PER_SRAM * WORDS_PER_SLOT)
        self.reset()

    def reset(self):
        self.counts = [(0, False, 0)] * SLOTS_PER_SRAM

    def write(self, slot, datas):
        """Store one region-event and return the number of cut candidates."""
        stored = [d for d in datas if d & 0x3FFF]
        cut = max(0, len(stored) - MAX_STORED)
        stored = stored[:MAX_STORED]
        charged = [d for d in stored if candidate_type(d) == CHARGED]
        other = [d for d in stored if candidate_type(d) != CHARGED]
        base = slot * WORDS_PER_SLOT

        for i in range(len(charged) // 2):
            self.words[base + i] = charged[2 * i] | charged[2 * i + 1] << 64
        for i in range(len(other) // 2):
            self.words[base + 15 - i] = other[2 * i] | other[2 * i + 1] << 64

        shared = bool(len(charged) % 2 or len(other) % 2)
        if shared:
            low = charged[-1] if len(charged) % 2 else 0
            high = other[-1] if len(other) % 2 else 0
            self.words[base + len(charged) // 2] = low | high << 64
        self.counts[slot] = (len(charged) // 2, shared, len(other) // 2)
        return cut

    def mark_empty(self, slot):
        self.counts[slot] = (0, False, 0)

    def read_order(self, slot):
        charged_words, shared, other_words = self.counts[slot]
        order = list(range(charged_words))
        if shared:
            order.append(charged_words)
        order += [15 - i for i in range(other_words)]
        return order[:FRAME_CYCLES // 2]

    def read(self, slot):
        """Own-lane sequence of 24 candidates (38 bits) of the slot."""
        sequence = []
        for index in self.read_order(slot):
            word = self.words[slot * WORDS_PER_SLOT + index]
            sequence += [word & CANDIDATE_MASK, (word >> 64) & CANDIDATE_MASK]
        return sequence + [0] * (FRAME_CYCLES - len(sequence))


# top: feeders

def shift_phi(word, offset):
    phi = (signed(word >> 24, 10) + offset) & 0x3FF
    return (word & ~(0x3FF << 24)) | phi << 24


def tile_frames(sequences, border):
    frames = []
    for r in range(REGIONS):
        west_sequence = sequences[(r - 1) % REGIONS]
        east_sequence = sequences[(r + 1) % REGIONS]
        frame = []
        for c in range(FRAME_CYCLES):
            west, east = west_sequence[c], east_sequence[c]
            west = shift_phi(west, -180) if signed(west >> 24, 10) >= 90 - border else 0
            east = shift_phi(east, 180) if signed(east >> 24, 10) < border - 90 else 0
            frame.append((sequences[r][c], west, east))
        frames.append(frame)
    return frames


# top: merge

def global_tau(word, tile):
    if word == 0:
        return 0
    phi = (signed(word >> 24, 10) + 180 * tile + 90) % 1440
    return (word & 0xFFFFFF) | phi << 24 | ((word >> 34) & 3) << 35 \
        | ((word >> 36) & 1) << 37 | ((word >> 37) & 0x3FFF) << 38


def numbered(word, number):
    """A top tau word with the event number in bits 55:52, empty words included."""
    return word | (number & 0xF) << 52


def merge_taus(tile_words):
    entries = [(tile, position, word)
               for tile, words in enumerate(tile_words) for position, word in enumerate(words)]
    entries.sort(key=lambda entry: (-(entry[2] & 0x3FFF), entry[0], entry[1]))
    return [global_tau(word, tile) for tile, _, word in entries[:TOP_TAUS]]


# top: registers

ID_VALUE = 0x54415531
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_BORDER = 0x00C
ADDRESS_EVENT_COUNT = 0x010
ADDRESS_TILE = 0x100
ADDRESS_CUT_EVENTS = 0x200
ADDRESS_CUT_CANDIDATES = 0x220
BORDER_DEFAULT = 20


class RegisterFile:
    def __init__(self):
        self.border_window = BORDER_DEFAULT
        self.tile = TileConfig()
        self.cut_events = [0] * REGIONS
        self.cut_candidates = [0] * REGIONS
        self.event_count = 0

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_BORDER:
            return self.border_window
        if address == ADDRESS_EVENT_COUNT:
            return self.event_count
        if ADDRESS_TILE <= address < ADDRESS_TILE + 256 and address % 4 == 0:
            return self.tile.read((address - ADDRESS_TILE) // 4)
        if ADDRESS_CUT_EVENTS <= address < ADDRESS_CUT_EVENTS + 32 and address % 4 == 0:
            return self.cut_events[(address - ADDRESS_CUT_EVENTS) // 4]
        if ADDRESS_CUT_CANDIDATES <= address < ADDRESS_CUT_CANDIDATES + 32 and address % 4 == 0:
            return self.cut_candidates[(address - ADDRESS_CUT_CANDIDATES) // 4]
        return 0

    def write(self, address, data, wstrb=0xF):
        """Returns True when the write starts an apply."""
        mask = sum(0xFF << 8 * i for i in range(4) if wstrb >> i & 1)

        def merged(old):
            return (old & ~mask) | (data & mask)

        if address == ADDRESS_CONTROL:
            return bool(merged(0) & 1)
        if address == ADDRESS_BORDER:
            self.border_window = merged(self.border_window) & 0xFF
        elif ADDRESS_TILE <= address < ADDRESS_TILE + 256 and address % 4 == 0:
            index = (address - ADDRESS_TILE) // 4
            self.tile.write(index, merged(self.tile.read(index)))
        return False

    def count_cut_event(self, region):
        self.cut_events[region] = sat(self.cut_events[region] + 1, 16)

    def count_cut_candidates(self, region, count):
        self.cut_candidates[region] = sat(self.cut_candidates[region] + count, 16)

    def count_event(self):
        """The number of the event being sent, and EVENT_COUNT one on."""
        number = self.event_count & 0xF
        self.event_count = (self.event_count + 1) & 0xFFFFFFFF
        return number


# top

@dataclass
class EventResult:
    index: int
    time: int
    sequences: list
    frames: list
    tiles: list
    words: list
    number: int = 0


class TopModel:
    """Feed words with word(); events run as soon as every region holds them."""

    def __init__(self, num_strips=NUM_STRIPS):
        self.num_strips = num_strips
        self.srams = [RegionSram() for _ in range(REGIONS)]
        self.results = []
        self.reset()

    def reset(self):
        """rst_n: the state after the reset. It clears each ingress's framing, so the
        first word that word() takes afterwards starts a region-event, whatever the
        stream sent before or during the reset. Words sent while rst_n is low are
        dropped and are not passed to word(). EVENT_COUNT is cleared, so the next
        event is number 0."""
        self.registers = RegisterFile()
        self.border = BORDER_DEFAULT
        self.config = TileConfig()
        for sram in self.srams:
            sram.reset()
        self.partial = [[] for _ in range(REGIONS)]
        self.received = [0] * REGIONS
        self.held = {}
        self.next_event = 0
        self.event_time = {}

    def write(self, address, data, wstrb=0xF):
        if self.registers.write(address, data, wstrb):
            self.apply()

    def read(self, address):
        return self.registers.read(address)

    def apply(self):
        self.border = self.registers.border_window
        self.config = self.registers.tile.copy()

    def word(self, region, last, data, time=0):
        self.partial[region].append(data)
        if last:
            self.region_event(region, self.partial[region], time)
            self.partial[region] = []

    def region_event(self, region, datas, time):
        k = self.received[region]
        self.received[region] += 1
        slot = k % SLOTS_PER_SRAM
        if k - SLOTS_PER_SRAM >= self.next_event:
            self.registers.count_cut_event(region)
            self.held[(region, k)] = None
        else:
            self.registers.count_cut_candidates(region, self.srams[region].write(slot, datas))
            self.held[(region, k)] = slot
        self.event_time[k] = max(self.event_time.get(k, 0), time)
        while all((r, self.next_event) in self.held for r in range(REGIONS)):
            self.run_event(self.next_event)
            self.next_event += 1

    def run_event(self, k):
        sequences = []
        for r in range(REGIONS):
            slot = self.held.pop((r, k))
            if slot is None:
                sequences.append([0] * FRAME_CYCLES)
            else:
                sequences.append(self.srams[r].read(slot))
                self.srams[r].mark_empty(slot)
        frames = tile_frames(sequences, self.border)
        tiles = [run_tile(frame, self.config, self.num_strips) for frame in frames]
        number = self.registers.count_event()
        words = [numbered(word, number) for word in merge_taus([tile.words for tile in tiles])]
        self.results.append(EventResult(k, self.event_time.pop(k), sequences, frames, tiles, words,
                                        number))


def split_events(words):
    events, current = [], []
    for last, data in words:
        current.append(data)
        if last:
            events.append(current)
            current = []
    return events


def run_streams(streams, config=None, border=BORDER_DEFAULT):
    """streams: per region a list of (last, data) words; returns the 12 top words of every event."""
    model = TopModel()
    model.config = config or TileConfig()
    model.border = border
    events = [split_events(words) for words in streams]
    for k in range(max(len(region) for region in events)):
        for region in range(REGIONS):
            event = events[region][k] if k < len(events[region]) else []
            for position, data in enumerate(event):
                model.word(region, position == len(event) - 1, data)
    return [result.words for result in model.results]
