"""Self-checks of the base matrix and the reference model; exits non-zero on a failure."""

import sys
from pathlib import Path

import numpy as np

import base_matrix
import gen_cases
import sungrebe_model as model
from channel import DEFAULT_AGG_LLR, DEFAULT_VIC_LLR, make_pair

failures = []


def expect(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(name)


def registers(limit=16):
    return model.Registers(limit, DEFAULT_AGG_LLR, DEFAULT_VIC_LLR)


def column(values):
    return np.array(values, dtype=np.int32)[:, None]


# Base matrix

def check_base_matrix():
    matrix = [list(row) for row in model.MATRIX]
    try:
        base_matrix.check(matrix)
        expect("base matrix meets every rule", True)
    except base_matrix.MatrixError as error:
        expect("base matrix meets every rule", False, str(error))

    # Plant a 4-cycle by matching one column pair's shift difference across two layers
    shift = {(k, c): s for k, row in enumerate(matrix) for c, s in row}
    a, b, x, y = next(
        (a, b, x, y)
        for a in range(base_matrix.LAYERS)
        for b in range(a + 1, base_matrix.LAYERS)
        for x in range(base_matrix.DATA_COLUMNS)
        for y in range(x + 1, base_matrix.DATA_COLUMNS)
        if {(a, x), (a, y), (b, x), (b, y)} <= shift.keys()
    )
    wanted = (shift[(a, x)] - shift[(a, y)] + shift[(b, y)]) % base_matrix.CIRCULANT
    broken = [list(row) for row in matrix]
    broken[b] = [(c, wanted if c == x else s) for c, s in broken[b]]
    try:
        base_matrix.check(broken)
        expect("planted 4-cycle is caught", False)
    except base_matrix.MatrixError:
        expect("planted 4-cycle is caught", True)

    rng = np.random.default_rng(1)
    clean = True
    for _ in range(8):
        data = rng.integers(0, 2, base_matrix.DATA_COLUMNS * base_matrix.CIRCULANT)
        codeword = base_matrix.encode(model.MATRIX, data)
        clean &= not base_matrix.syndrome(model.MATRIX, codeword).any()
        clean &= bool((codeword[:data.size] == data).all())
    expect("encoder codewords give H x = 0", clean)
    codeword[17] ^= 1
    expect("one flipped bit gives H x != 0", bool(base_matrix.syndrome(model.MATRIX, codeword).any()))


# Arithmetic

def check_lane_update():
    written, record = model.lane_update(column([5, -3, 7, 3, 10]), column([0, 0, 0, 0, 0]))
    expect("tie: first index, min2 = min1, offset 1", written[:, 0].tolist() == [3, -1, 5, 1, 8], written[:, 0].tolist())
    expect("tie: idx and minima", (record.idx[0], record.min1[0], record.min2[0], record.sgn[0]) == (1, 3, 3, 1))

    written, record = model.lane_update(column([31, 30, -31, 31]), column([-14, 0, 14, -9]))
    expect("Q of 45 clamps the minimum to 12", (record.min1[0], record.min2[0]) == (12, 12))
    expect("write-back saturates at +31 and -31", written[:, 0].tolist() == [31, 19, -31, 29], written[:, 0].tolist())

    written, record = model.lane_update(column([31, -31, 31, 20]), column([14, -9, -5, 14]))
    expect("saturated a with R_old of its sign is taken whole", (record.idx[0], record.min1[0]) == (3, 6))
    expect("held values written back", written[:, 0].tolist() == [26, -26, 31, -5], written[:, 0].tolist())

    written, _ = model.lane_update(column([0, 5, -6]), column([0, 0, 0]))
    expect("zero minimum: offset floors at 0, zero is positive", written[:, 0].tolist() == [-4, 5, -6], written[:, 0].tolist())

    record = model.CheckRecord(np.array([2]), np.array([9]), np.array([2]), np.array([0]), column([1, 0, 0, 1]).astype(np.uint8))
    expect("R rebuilt from the check record", model.rebuild_r(record)[:, 0].tolist() == [-1, 1, 8, -1])


def scalar_row(a, r_old):
    q = [x if abs(x) == 31 and r * x > 0 else x - r for x, r in zip(a, r_old)]
    m = [min(abs(x), 12) for x in q]
    idx = m.index(min(m))
    min1 = m[idx]
    min2 = min(m[:idx] + m[idx + 1:])
    sgn = sum(x < 0 for x in q) % 2
    written = []
    for p, x in enumerate(q):
        magnitude = max((min2 if p == idx else min1) - 1, 0)
        r_new = -magnitude if sgn ^ (x < 0) else magnitude
        written.append(max(-31, min(31, x + r_new)))
    return written


def check_lane_update_random():
    rng = np.random.default_rng(5)
    same = True
    for weight in (22, 25, 28):
        a = rng.integers(-31, 32, (weight, 64))
        r_old = rng.integers(-14, 15, (weight, 64))
        a[:, :8] = rng.integers(-2, 3, (weight, 8))
        a[:, 8:24] = rng.choice([-31, 31], (weight, 16))
        written, _ = model.lane_update(a, r_old)
        for lane in range(64):
            same &= written[:, lane].tolist() == scalar_row(a[:, lane].tolist(), r_old[:, lane].tolist())
    expect("lane update matches a scalar row update", same)


def check_adjust():
    table = np.array([0, 0, 0, 0, 0, 0, 0, 0, 3, 20, -10, 7, 0, 0, 0, 0], dtype=np.int32)
    raw = np.array([[25, 25, 4, 4]])
    old = np.array([[0, 1, 0, 1]], dtype=np.uint8)
    new = np.array([[1, 0, 0, 1]], dtype=np.uint8)
    levels = np.array([[2, 2, 2, 2]])
    hints = np.array([[1, 0, 1, 0]])
    adjusted, flips = model.adjust(raw, old, new, levels, hints, table)
    expect("adjust: new class minus old class, saturated", adjusted[0].tolist() == [12, 31, 4, 4], adjusted[0].tolist())
    expect("adjust: flips counted", flips == 2)

    raw = np.array([[31, -10, 31, -31]])
    old = np.array([[0, 0, 1, 1]], dtype=np.uint8)
    new = np.array([[1, 1, 0, 0]], dtype=np.uint8)
    hints = np.array([[0, 0, 1, 1]])
    adjusted, _ = model.adjust(raw, old, new, levels, hints, table)
    expect("adjust: saturated value kept against a change of the other sign", adjusted[0].tolist() == [31, -23, 31, -31],
           adjusted[0].tolist())


def check_registers():
    expect("table write of -32 stores -31", model.table_entry(0x20) == -31)
    expect("table field is signed", (model.table_entry(0x3F), model.table_entry(0x1F)) == (-1, 31))
    expect("limit 0 runs as 1", model.take_working_copy(model.Registers(limit=0)).limit == 1)


# Decode

def check_decode():
    pair = make_pair(7, 0.0, 0.0)
    result = model.decode(pair.job, model.take_working_copy(registers()))
    expect(
        "noise-free job stops at frame 16 with iterations 1",
        (result.stop_frame, result.status) == (16, 0x301),
        f"frame {result.stop_frame}, status {result.status:#x}",
    )
    expect("noise-free job decodes to its codewords", bool((result.victim_bits == pair.victim).all() and (result.aggressor_bits == pair.aggressor).all()))

    result = model.decode(pair.job, model.take_working_copy(registers(limit=1)))
    expect("noise-free job at limit 1 reports limit reached", result.status == 0x701, f"status {result.status:#x}")

    pair = make_pair(11, 0.45, 0.45)
    result = model.decode(pair.job, model.take_working_copy(registers(limit=1)))
    expect("noisy job at limit 1 reports limit reached, 1 iteration", result.limit_reached and result.iterations == 1 and result.stop_frame == 16)

    converged = 0
    syndromes_clean = True
    for seed in range(100, 104):
        pair = make_pair(seed, 0.3, 0.3)
        result = model.decode(pair.job, model.take_working_copy(registers()))
        if result.victim_converged and result.aggressor_converged:
            converged += 1
            syndromes_clean &= not model.codeword_syndrome(result.victim_bits).any()
            syndromes_clean &= not model.codeword_syndrome(result.aggressor_bits).any()
            syndromes_clean &= result.iterations == -(-result.stop_frame // 16)
    expect("light-noise jobs converge", converged == 4, f"{converged} of 4")
    expect("converged outputs give H x = 0", syndromes_clean)


# Streams

def check_streams():
    pair = make_pair(21, 0.4, 0.4)
    beats = model.job_beats(pair.job)
    parsed = model.parse_job(beats)
    same = all(np.array_equal(getattr(parsed, n), getattr(pair.job, n)) for n in ("hints", "agg_levels", "vic_levels"))
    expect("input beats parse back to the job", same and len(beats) == 180 and [t for t, _ in beats].count(1) == 1 and beats[-1][0] == 1)

    early = beats[:101]
    early[-1] = (1, early[-1][1])
    missing = [(0, d) for _, d in beats] + [(0, 1), (0, 2), (1, 3)]
    stream = beats + early + missing + beats
    jobs = model.split_stream(stream)
    expect("framing: jobs split on tlast", [(len(b), ok) for b, ok in jobs] == [(180, True), (101, False), (183, False), (180, True)])

    results, output = model.run_stream(stream, [registers()] * 4)
    expect("framing: status-only packet", output[65] == (1, 0x800) and output[66] == (1, 0x800))
    expect("output packet is 65 beats with tlast on the status", len(output) == 65 + 1 + 1 + 65 and [t for t, _ in output[:65]] == [0] * 64 + [1])

    bits = results[0].victim_bits.reshape(-1, 64)
    beat = output[1][1]
    expect("victim column 4b + i in field i", all(model.pack_bits(bits[4 + i]) == (beat >> (64 * i)) & ((1 << 64) - 1) for i in range(4)))
    bits = results[0].aggressor_bits.reshape(-1, 64)
    beat = output[33][1]
    expect("aggressor columns follow from beat 32", all(model.pack_bits(bits[4 + i]) == (beat >> (64 * i)) & ((1 << 64) - 1) for i in range(4)))


# Vector files

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SETS = ("workload", "mixed", "limit", "flips", "framing", "tables", "parity", "collapse")
DATA_BEATS = 2 * gen_cases.DATA_BEATS


def hex_values(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def as_beats(values):
    return [(value >> 256, value & ((1 << 256) - 1)) for value in values]


def check_cases():
    """Replay every job set on disk through the model and compare with its expected beats."""
    for name in SETS:
        paths = [CASES / f"{name}_{part}.hex" for part in ("in", "out", "cfg")]
        if not all(path.exists() for path in paths):
            expect(f"{name}: vector files present", False, "run model/gen_cases.py")
            continue
        inputs, outputs = (as_beats(hex_values(path)) for path in paths[:2])
        config = hex_values(paths[2])
        jobs = config[0]
        fields = [config[1 + 24 * j:25 + 24 * j] for j in range(jobs)]
        registers_per_job = [
            model.Registers(f[2], tuple(model.to_signed6(v) for v in f[3:7]), tuple(model.to_signed6(v) for v in f[7:23]))
            for f in fields
        ]
        results, expected = model.run_stream(inputs, registers_per_job)
        counts = sum(f[0] for f in fields) == len(inputs) and sum(f[1] for f in fields) == len(outputs)
        statuses = [f[23] for f in fields] == [min(r.total_flips, 0xFFFF) << 16 | r.status for r in results]
        expect(f"{name}: cfg agrees with the beat files", len(config) == 1 + 24 * jobs and counts and statuses)
        expect(f"{name}: model replay matches the expected beats", expected == outputs)

        sent_path = CASES / f"{name}_sent.hex"
        if sent_path.exists():
            sent = as_beats(hex_values(sent_path))
            starts = np.cumsum([0] + [f[1] for f in fields])
            agrees = len(sent) == DATA_BEATS * jobs
            for j in range(jobs if agrees else 0):
                for n, (marked, data) in enumerate(sent[DATA_BEATS * j:DATA_BEATS * (j + 1)]):
                    agrees &= not marked or (fields[j][1] == model.OUTPUT_BEATS and expected[starts[j] + n][1] == data)
            expect(f"{name}: data sent agree with the expected beats", agrees)


def check_sent_rule():
    pair = make_pair(7, 0.0, 0.0)
    result = model.decode(pair.job, model.take_working_copy(registers()))
    entry = gen_cases.Entry("clean", [], registers(), pair, ("victim", "aggressor"))
    parity_bit = base_matrix.DATA_COLUMNS * base_matrix.CIRCULANT + 5
    result.victim_bits[parity_bit] ^= 1
    try:
        gen_cases.check_sent("check", entry, result)
        expect("a wrong parity bit leaves the data as sent", True)
    except SystemExit as stop:
        expect("a wrong parity bit leaves the data as sent", False, str(stop))
    result.victim_bits[17] ^= 1
    try:
        gen_cases.check_sent("check", entry, result)
        expect("a wrong victim data bit stops gen_cases", False)
    except SystemExit as stop:
        expect("a wrong victim data bit stops gen_cases", "victim data" in str(stop), str(stop))


def main():
    check_base_matrix()
    check_lane_update()
    check_lane_update_random()
    check_adjust()
    check_registers()
    check_decode()
    check_streams()
    check_sent_rule()
    check_cases()
    if failures:
        print(f"check_model: {len(failures)} check(s) failed")
        return 1
    print("check_model: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
