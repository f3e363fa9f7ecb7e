"""Bit-exact reference model of the Sungrebe decoder, from input beats to output beats."""

from dataclasses import dataclass, field

import numpy as np

import base_matrix
from base_matrix import CIRCULANT, COLUMNS, DATA_COLUMNS, LAYERS

APP_LIMIT = 31
LLR_LIMIT = 31
MINIMUM_LIMIT = 12
OFFSET = 1
CLEAN_TARGET = LAYERS

HINT_BEATS = 36
COLUMN_BEATS = COLUMNS
JOB_BEATS = HINT_BEATS + COLUMN_BEATS
OUTPUT_BEATS = 65
BEAT_BITS = 256
FIELD_BITS = 64

RESET_LIMIT = 16
RESET_AGG_LLR = (12, 4, -4, -12)
RESET_VIC_LLR = tuple(v for v in RESET_AGG_LLR for _ in range(4))

MATRIX = base_matrix.build()


# Registers and working copies

@dataclass
class Registers:
    limit: int = RESET_LIMIT
    agg_llr: tuple = RESET_AGG_LLR
    vic_llr: tuple = RESET_VIC_LLR


def to_signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def table_entry(value):
    """What a 6-bit table register holds after a write of value (-32 stores -31)."""
    return max(to_signed6(value), -LLR_LIMIT)


@dataclass
class WorkingCopy:
    limit: int
    agg_llr: np.ndarray
    vic_llr: np.ndarray


def take_working_copy(registers):
    return WorkingCopy(
        limit=max(registers.limit & 0xFF, 1),
        agg_llr=np.array([table_entry(v) for v in registers.agg_llr], dtype=np.int32),
        vic_llr=np.array([table_entry(v) for v in registers.vic_llr], dtype=np.int32),
    )


# Arithmetic

def sat(values):
    return np.clip(values, -APP_LIMIT, APP_LIMIT)


def decision(values):
    return (np.asarray(values) < 0).astype(np.uint8)


# Layer geometry

@dataclass
class LayerMap:
    columns: np.ndarray
    lane_bits: np.ndarray


def layer_map(row):
    columns = np.array([c for c, _ in row])
    shifts = np.array([s for _, s in row])
    rows = np.arange(CIRCULANT)
    return LayerMap(columns, (rows[None, :] + shifts[:, None]) % CIRCULANT)


LAYER_MAPS = [layer_map(row) for row in MATRIX]


def to_lanes(column_values, geometry):
    """Column-order values (w x 64) to lane order: entry [p, r] is bit (r + s) of column p."""
    return np.take_along_axis(column_values, geometry.lane_bits, axis=1)


def to_columns(lane_values, geometry):
    column_values = np.empty_like(lane_values)
    np.put_along_axis(column_values, geometry.lane_bits, lane_values, axis=1)
    return column_values


# Check memory

@dataclass
class CheckRecord:
    min1: np.ndarray
    min2: np.ndarray
    idx: np.ndarray
    sgn: np.ndarray
    q_sign: np.ndarray


def rebuild_r(record):
    positions = np.arange(record.q_sign.shape[0])[:, None]
    chosen = np.where(positions == record.idx[None, :], record.min2[None, :], record.min1[None, :])
    magnitude = np.maximum(chosen - OFFSET, 0)
    flip = record.sgn[None, :] ^ record.q_sign
    return np.where(flip == 1, -magnitude, magnitude)


# Lane update

def extrinsic(a, r_old):
    """Q = a - R_old, except where a is saturated and R_old has its sign.

    A saturated value may hold only part of R_old, because the write that added R_old
    may have clipped, so such a value is taken whole.
    """
    held = (np.abs(a) == APP_LIMIT) & (np.sign(r_old) == np.sign(a))
    return np.where(held, a, a - r_old)


def lane_update(a, r_old):
    """Offset min-sum over one layer, with a and r_old as w x 64 arrays in lane order."""
    q = extrinsic(a, r_old)
    m = np.minimum(np.abs(q), MINIMUM_LIMIT)
    q_sign = decision(q)

    lanes = np.arange(q.shape[1])
    idx = np.argmin(m, axis=0)
    min1 = m[idx, lanes]
    others = m.copy()
    others[idx, lanes] = MINIMUM_LIMIT + 1
    min2 = others.min(axis=0)
    sgn = np.bitwise_xor.reduce(q_sign, axis=0)

    record = CheckRecord(min1, min2, idx, sgn, q_sign)
    written = sat(q + rebuild_r(record))
    return written, record


# Codeword state

@dataclass
class Codeword:
    app: np.ndarray
    records: list = field(default_factory=lambda: [None] * LAYERS)
    clean_count: int = 0

    @property
    def converged(self):
        return self.clean_count == CLEAN_TARGET


@dataclass
class LayerPass:
    raw: np.ndarray
    lane_input: np.ndarray
    written: np.ndarray
    clean: bool
    updated: bool


def read_layer(codeword, geometry):
    return codeword.app[geometry.columns].copy()


def process_layer(codeword, layer, iteration, raw, lane_input):
    """Update one layer from column-order raw reads and lane inputs, and write it back.

    A converged codeword is left as it is: nothing is written and its count stays.
    """
    if codeword.converged:
        return LayerPass(raw, raw, raw, True, False)

    geometry = LAYER_MAPS[layer]
    a = to_lanes(lane_input, geometry)
    if iteration == 0:
        r_old = np.zeros_like(a)
    else:
        r_old = rebuild_r(codeword.records[layer])

    written_lanes, record = lane_update(a, r_old)
    codeword.records[layer] = record
    written = to_columns(written_lanes, geometry)
    codeword.app[geometry.columns] = written

    clean = layer_clean(raw, lane_input, written, a)
    codeword.clean_count = min(codeword.clean_count + 1, CLEAN_TARGET) if clean else 0
    return LayerPass(raw, lane_input, written, clean, True)


def layer_clean(raw, lane_input, written, lane_values):
    rows_satisfied = not np.bitwise_xor.reduce(decision(lane_values), axis=0).any()
    lane_decisions = decision(lane_input)
    unchanged = np.array_equal(decision(raw), lane_decisions) and np.array_equal(decision(written), lane_decisions)
    return rows_satisfied and unchanged


# Loader

@dataclass
class Job:
    hints: np.ndarray
    agg_levels: np.ndarray
    vic_levels: np.ndarray


@dataclass
class DecoderState:
    aggressor: Codeword
    victim: Codeword
    vic_levels: np.ndarray
    hints: np.ndarray
    vic_llr: np.ndarray


def victim_class(aggressor_decision, hints):
    return 2 * aggressor_decision.astype(np.int32) + hints


def load(job, copy):
    agg_app = copy.agg_llr[job.agg_levels]
    classes = victim_class(decision(agg_app), job.hints)
    vic_app = copy.vic_llr[4 * job.vic_levels + classes]
    return DecoderState(
        aggressor=Codeword(agg_app.astype(np.int32)),
        victim=Codeword(vic_app.astype(np.int32)),
        vic_levels=job.vic_levels,
        hints=job.hints,
        vic_llr=copy.vic_llr,
    )


# Neighbor adjust

def adjust(raw, old, new, levels, hints, vic_llr):
    """Victim lane inputs and flip count, from w x 64 arrays in column order."""
    base = 4 * levels + hints
    delta = vic_llr[base + 2 * new] - vic_llr[base + 2 * old]
    flipped = old != new
    # A saturated value is not moved back by a change of the opposite sign, for the
    # same reason as in extrinsic()
    held = (np.abs(raw) == APP_LIMIT) & (np.sign(delta) == -np.sign(raw))
    adjusted = np.where(held, raw, sat(raw + delta))
    return np.where(flipped, adjusted, raw), int(flipped.sum())


# Decode

@dataclass
class Result:
    iterations: int = 0
    victim_converged: bool = False
    aggressor_converged: bool = False
    limit_reached: bool = False
    framing_error: bool = False
    stop_frame: int = 0
    flips: list = field(default_factory=list)
    victim_bits: np.ndarray = None
    aggressor_bits: np.ndarray = None

    @property
    def status(self):
        return (
            (self.iterations & 0xFF)
            | int(self.victim_converged) << 8
            | int(self.aggressor_converged) << 9
            | int(self.limit_reached) << 10
            | int(self.framing_error) << 11
        )

    @property
    def total_flips(self):
        return sum(self.flips)


def aggressor_layer(state, layer, iteration):
    raw = read_layer(state.aggressor, LAYER_MAPS[layer])
    return process_layer(state.aggressor, layer, iteration, raw, raw)


def victim_layer(state, layer, iteration, aggressor_pass):
    geometry = LAYER_MAPS[layer]
    raw = read_layer(state.victim, geometry)
    old = decision(aggressor_pass.raw)
    new = decision(aggressor_pass.written)
    levels = state.vic_levels[geometry.columns]
    hints = state.hints[geometry.columns]
    lane_input, flips = adjust(raw, old, new, levels, hints, state.vic_llr)
    victim_pass = process_layer(state.victim, layer, iteration, raw, lane_input)
    return flips if victim_pass.updated else 0


def decode(job, copy):
    state = load(job, copy)
    result = Result()
    frames = LAYERS * copy.limit
    stop_frame = None

    for frame in range(frames):
        layer = frame % LAYERS
        iteration = frame // LAYERS
        aggressor_pass = aggressor_layer(state, layer, iteration)

        # Decision point
        if state.aggressor.converged and state.victim.converged:
            stop_frame = frame
            break

        result.flips.append(victim_layer(state, layer, iteration, aggressor_pass))

    if stop_frame is None:
        result.stop_frame = frames
        result.iterations = copy.limit
        result.limit_reached = True
    else:
        result.stop_frame = stop_frame
        result.iterations = -(-stop_frame // LAYERS)

    result.victim_converged = state.victim.converged
    result.aggressor_converged = state.aggressor.converged
    result.victim_bits = decision(state.victim.app).reshape(-1)
    result.aggressor_bits = decision(state.aggressor.app).reshape(-1)
    return result


# Input stream

def job_beats(job):
    """The 180 beats of a job as (tlast, data) pairs, tlast on the last."""
    beats = []
    for b in range(HINT_BEATS):
        data = 0
        for i in range(4):
            data |= pack_bits(job.hints[4 * b + i]) << (FIELD_BITS * i)
        beats.append(data)
    for c in range(COLUMNS):
        beats.append(pack_levels(job.vic_levels[c]) << 128 | pack_levels(job.agg_levels[c]))
    return [(int(n == JOB_BEATS - 1), data) for n, data in enumerate(beats)]


def pack_bits(bits):
    return int.from_bytes(np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes(), "little")


def unpack_bits(value, count):
    raw = np.frombuffer(value.to_bytes(count // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")[:count]


def pack_levels(levels):
    bits = np.stack([levels & 1, levels >> 1], axis=1).reshape(-1)
    return pack_bits(bits)


def unpack_levels(value):
    bits = unpack_bits(value, 2 * CIRCULANT).reshape(CIRCULANT, 2)
    return (bits[:, 0] + 2 * bits[:, 1]).astype(np.int64)


def parse_job(beats):
    hints = np.zeros((COLUMNS, CIRCULANT), dtype=np.int64)
    agg_levels = np.zeros((COLUMNS, CIRCULANT), dtype=np.int64)
    vic_levels = np.zeros((COLUMNS, CIRCULANT), dtype=np.int64)
    for b in range(HINT_BEATS):
        fields = unpack_bits(beats[b][1], BEAT_BITS).reshape(4, FIELD_BITS)
        hints[4 * b:4 * b + 4] = fields
    for c in range(COLUMNS):
        data = beats[HINT_BEATS + c][1]
        agg_levels[c] = unpack_levels(data & ((1 << 128) - 1))
        vic_levels[c] = unpack_levels(data >> 128)
    return Job(hints, agg_levels, vic_levels)


def split_stream(beats):
    """Cut an input stream into jobs as the loader does: (beats, framed) for each job."""
    jobs = []
    position = 0
    while position < len(beats):
        start = position
        beat = 0
        while position < len(beats):
            tlast = beats[position][0]
            position += 1
            if tlast or beat == JOB_BEATS - 1:
                break
            beat += 1
        framed = beat == JOB_BEATS - 1 and tlast
        if beat == JOB_BEATS - 1 and not tlast:
            while position < len(beats) and not beats[position][0]:
                position += 1
            position += 1
        jobs.append((beats[start:position], framed))
    return jobs


# Output stream

def output_beats(result):
    """Output packet as (tlast, data) pairs."""
    if result.framing_error:
        return [(1, result.status)]
    beats = []
    for bits in (result.victim_bits, result.aggressor_bits):
        columns = bits.reshape(COLUMNS, CIRCULANT)
        for b in range(DATA_COLUMNS // 4):
            data = 0
            for i in range(4):
                data |= pack_bits(columns[4 * b + i]) << (FIELD_BITS * i)
            beats.append((0, data))
    beats.append((1, result.status))
    return beats


# Stream run

def run_stream(beats, registers_per_job):
    """Results and output beats of an input stream, with the registers programmed before each job."""
    results = []
    output = []
    jobs = split_stream(beats)
    if len(jobs) != len(registers_per_job):
        raise ValueError(f"{len(jobs)} jobs in the stream, {len(registers_per_job)} register sets")
    for (job_stream, framed), registers in zip(jobs, registers_per_job):
        if framed:
            result = decode(parse_job(job_stream), take_working_copy(registers))
        else:
            result = Result(framing_error=True)
        results.append(result)
        output += output_beats(result)
    return results, output


def codeword_syndrome(bits):
    return base_matrix.syndrome(MATRIX, bits)
