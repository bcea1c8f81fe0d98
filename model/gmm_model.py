"""Reference model of gmm_slice at transaction level, bit-exact to the interface specification."""

from dataclasses import dataclass, field

CHUNKS = 5
DIMENSIONS = 39
MAX_GAUSSIANS = 102
MAX_MIXTURES = 32
MAX_GROUPS = 6
TABLE_ENTRIES = 32
KILL_SCORE = -32768

PACKET_LAYOUT = 1
PACKET_SCALING = 2
PACKET_TABLE = 3
PACKET_SET = 4

RELEASE_WORKING = 1 << 61
RELEASE_FRAMES = 1 << 62
NO_STATE = 1 << 63


class ModelError(Exception):
    """A stream that the block could never finish, such as a request that
    waits for a set that never comes."""


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def set_beats(gaussians):
    return (CHUNKS * gaussians + 1) // 2


@dataclass
class Gaussian:
    means: list
    precisions: list
    constant: int


@dataclass
class ParameterSet:
    number: int
    gaussians: list
    mixtures: int
    slots: int
    distance_shift: int
    index_shift: int
    table: list


@dataclass
class Score:
    word: int
    request: int
    group: int


@dataclass
class RequestResult:
    index: int
    data: int
    scored: bool
    has_state: bool
    mixtures: int
    groups: int
    words: list = field(default_factory=list)


@dataclass
class StreamConfig:
    layout: tuple = None
    scaling: tuple = None
    table: list = None

    def complete(self):
        return self.layout is not None and self.scaling is not None and self.table is not None


def header_fields(header):
    return header & 0xF, (header >> 8) & 0xFFFF


def decode_gaussians(payload, count):
    words = []
    for beat in payload:
        words.append(beat & ((1 << 128) - 1))
        words.append(beat >> 128)
    result = []
    for g in range(count):
        means = []
        precisions = []
        constant = 0
        for chunk in range(CHUNKS):
            word = words[CHUNKS * g + chunk]
            for slot in range(8):
                pair = (word >> (16 * slot)) & 0xFFFF
                if chunk == CHUNKS - 1 and slot == 7:
                    constant = signed16(pair)
                else:
                    means.append(pair & 0xFF)
                    precisions.append(pair >> 8)
        result.append(Gaussian(means, precisions, constant))
    return result


def parse_parameters(beats):
    """Return the parameter sets that load, in stream order."""
    config = StreamConfig()
    loaded = []
    last_number = None
    position = 0
    while position < len(beats):
        header = beats[position]
        kind, length = header_fields(header)
        if position + 1 + length > len(beats):
            break
        payload = beats[position + 1:position + 1 + length]
        position += 1 + length

        if kind == PACKET_LAYOUT:
            mixtures = (header >> 32) & 0x3F
            slots = (header >> 40) & 0xFF
            if length == 0 and 1 <= mixtures <= MAX_MIXTURES:
                config.layout = (mixtures, slots)
        elif kind == PACKET_SCALING:
            if length == 0:
                config.scaling = ((header >> 32) & 0x1F, (header >> 40) & 0xF)
        elif kind == PACKET_TABLE:
            if length == 2:
                table = []
                for beat in payload:
                    for entry in range(16):
                        table.append((beat >> (16 * entry)) & 0xFFFF)
                config.table = table
        elif kind == PACKET_SET:
            count = (header >> 32) & 0x7F
            number = (header >> 40) & 0xFF
            if not 1 <= count <= MAX_GAUSSIANS:
                continue
            if length != set_beats(count):
                continue
            if not config.complete():
                continue
            if number == last_number:
                continue
            last_number = number
            mixtures, slots = config.layout
            distance_shift, index_shift = config.scaling
            loaded.append(ParameterSet(number, decode_gaussians(payload, count), mixtures, slots,
                                       distance_shift, index_shift, list(config.table)))
    return loaded


def parse_frames(beats, frames_per_fetch):
    """Return the frame sets as lists of groups of frames of 40 feature bytes."""
    group_beats = CHUNKS * frames_per_fetch
    sets = []
    groups = []
    pending = []
    for data, last in beats:
        pending.append(data)
        if len(pending) == group_beats:
            frames = [[0] * 40 for _ in range(frames_per_fetch)]
            for index, beat in enumerate(pending):
                frame = index % frames_per_fetch
                chunk = index // frames_per_fetch
                for byte in range(8):
                    frames[frame][8 * chunk + byte] = (beat >> (8 * byte)) & 0xFF
            groups.append(frames)
            pending = []
        if last or len(groups) == MAX_GROUPS:
            if groups:
                sets.append(groups)
            groups = []
            pending = []
    return sets


def gaussian_score(gaussian, features, distance_shift):
    distance = 0
    for d in range(DIMENSIONS):
        e = abs(features[d] - gaussian.means[d])
        distance += e * e * gaussian.precisions[d]
    return sat16(gaussian.constant - (distance >> distance_shift))


def log_add(a, b, table, index_shift):
    h = max(a, b)
    w = abs(a - b) >> index_shift
    if w >= 1024:
        c = 0
    else:
        i = w >> 5
        r = w & 31
        t0 = table[i]
        t1 = table[i + 1] if i < TABLE_ENTRIES - 1 else 0
        c = t0 + ((t1 - t0) * r) // 32
    return min(h + c, 32767)


def state_score(parameter_set, slot, features):
    mixtures = parameter_set.mixtures
    value = None
    for m in range(mixtures):
        gaussian = parameter_set.gaussians[slot * mixtures + m]
        score = gaussian_score(gaussian, features, parameter_set.distance_shift)
        if value is None:
            value = score
        else:
            value = log_add(value, score, parameter_set.table, parameter_set.index_shift)
    return value


def pack_word(scores):
    word = 0
    for f, score in enumerate(scores):
        word |= (score & 0xFFFF) << (16 * f)
    return word


def execute(requests, parameter_sets, frame_sets, frames_per_fetch):
    """Run the requests in order and return (scores, per-request results)."""
    working = 0
    frames = 0
    scores = []
    results = []
    for index, data in enumerate(requests):
        has_state = not data & NO_STATE
        release_working = bool(data & RELEASE_WORKING)
        release_frames = bool(data & RELEASE_FRAMES)
        result = RequestResult(index, data, False, has_state, 0, 0)
        results.append(result)

        if has_state or release_working:
            if working >= len(parameter_sets):
                raise ModelError(f"request {index} waits for a working set that never loads")
        if has_state or release_frames:
            if frames >= len(frame_sets):
                raise ModelError(f"request {index} waits for a frame set that never fills")

        if has_state:
            current = parameter_sets[working]
            groups = frame_sets[frames]
            slot = data & 0xFF
            number = (data >> 8) & 0xFF
            scored = (number == current.number and slot < current.slots
                      and (slot + 1) * current.mixtures <= len(current.gaussians))
            result.scored = scored
            result.mixtures = current.mixtures
            result.groups = len(groups)
            for group_index, group in enumerate(groups):
                if scored:
                    values = [state_score(current, slot, features) for features in group]
                else:
                    values = [KILL_SCORE] * frames_per_fetch
                word = pack_word(values)
                result.words.append(word)
                scores.append(Score(word, index, group_index))

        if release_working:
            working += 1
        if release_frames:
            frames += 1
    return scores, results


def run(parameter_beats, frame_beats, requests, frames_per_fetch):
    """Score words and per-request results for one stretch between core resets.

    parameter_beats: 256-bit beats as the framer passes them to the core
    frame_beats: (data, last) pairs
    requests: 64-bit request beats
    """
    parameter_sets = parse_parameters(parameter_beats)
    frame_sets = parse_frames(frame_beats, frames_per_fetch)
    return execute(requests, parameter_sets, frame_sets, frames_per_fetch)
