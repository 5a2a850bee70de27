# Detector reference model

import argparse
import sys
from dataclasses import dataclass, field

LEVELS = 8
LLRS = 24
LEGAL_K = (8, 16, 24)
SCORE_MAX = 65535
RESIDUAL_MAX = 255
CLIP_MAX = 127

BEAT_CONFIG = 1
BEAT_R_FIRST = 2
BEAT_R_SECOND = 3
BEAT_VECTOR = 4
START_BIT = 96

WINDOW_NUMBERS = 4
ERROR_BITS = {"short": 44, "long": 45, "frame": 46, "orphan": 47}

# offset of r_kj in the raw R order
R_OFFSET = {(0, 1): 4, (0, 2): 6, (0, 3): 8, (1, 2): 10, (1, 3): 12, (2, 3): 14}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate8(value):
    return saturate(value, -128, 127)


# Real matrix

def real_matrix(r_reals):
    matrix = [[0] * LEVELS for _ in range(LEVELS)]
    for k in range(4):
        matrix[2 * k][2 * k] = r_reals[k]
        matrix[2 * k + 1][2 * k + 1] = r_reals[k]
        for j in range(k + 1, 4):
            real = r_reals[R_OFFSET[(k, j)]]
            imaginary = r_reals[R_OFFSET[(k, j)] + 1]
            matrix[2 * k][2 * j] = real
            matrix[2 * k][2 * j + 1] = -imaginary
            matrix[2 * k + 1][2 * j] = imaginary
            matrix[2 * k + 1][2 * j + 1] = real
    return matrix


# Symbols

def amplitude(child):
    return 2 * child - 7


def gray(child):
    return child ^ (child >> 1)


# Child scoring

def prior_penalty(code, level_priors):
    penalty = 0
    for j in range(3):
        if (code >> j) & 1:
            penalty += max(level_priors[j], 0)
        else:
            penalty += max(-level_priors[j], 0)
    return penalty


def child_score(parent_score, base, diagonal, child, shift, half, level_priors):
    shifted = base >> shift
    term = (diagonal * amplitude(child)) >> shift
    residual = min(abs(shifted - term), RESIDUAL_MAX)
    square = residual * residual
    distance = square + (square >> 1) if half else square
    return min(parent_score + distance + prior_penalty(gray(child), level_priors), SCORE_MAX)


# Max-log LLRs

def extrinsic_llrs(entries, priors, clip):
    _, best_score, best_history = entries[0]
    llrs = []
    for index in range(LLRS):
        level, bit = divmod(index, 3)
        best_bit = (gray(best_history[level]) >> bit) & 1
        llr = clip if best_bit == 0 else -clip
        for valid, score, history in entries[1:]:
            if valid and (gray(history[level]) >> bit) & 1 != best_bit:
                delta = score - best_score
                llr = delta if best_bit == 0 else -delta
                break
        clipped = saturate(llr, -clip, clip)
        llrs.append(saturate8(clipped - priors[index]))
    return llrs


# K-best search

def detect_vector(y, r_reals, priors, shift, half, clip, K):
    if K not in LEGAL_K:
        raise ValueError(f"K = {K} is not one of {LEGAL_K}")
    matrix = real_matrix(r_reals)
    root = (None,) * LEVELS
    entries = [(True, 0, root)] + [(False, SCORE_MAX, root)] * (K - 1)
    levels = [None] * LEVELS
    for level in range(LEVELS - 1, -1, -1):
        row = matrix[level]
        diagonal = row[level]
        level_priors = priors[3 * level:3 * level + 3]

        # list the children of every parent in parent order
        children = []
        for valid, score, history in entries:
            prefix = history[:level]
            suffix = history[level + 1:]
            # Children of an invalid parent report 65535, which keeps them in listing order behind every valid entry.
            if not valid:
                for child in range(8):
                    children.append((False, SCORE_MAX, prefix + (child,) + suffix))
                continue
            interference = sum(row[j] * amplitude(history[j]) for j in range(level + 1, LEVELS))
            base = y[level] - interference
            for child in range(8):
                score_of_child = child_score(score, base, diagonal, child, shift, half, level_priors)
                children.append((True, score_of_child, prefix + (child,) + suffix))

        # keep the K best; Python's sort is stable
        children.sort(key=lambda entry: (not entry[0], entry[1]))
        entries = children[:K]
        levels[level] = [(valid, score, list(history)) for valid, score, history in entries]

    return {"levels": levels, "llrs": extrinsic_llrs(entries, priors, clip)}


# Decoder stand-in

def decoder_stand_in(llrs):
    return [saturate8(x + (x >> 1)) for x in llrs]


# Configuration

@dataclass(frozen=True)
class Config:
    passes: int = 1
    length: int = 1024
    shift: int = 0
    half: int = 0
    clip: int = CLIP_MAX
    restart: int = 0


def clamp_length(length):
    if length < 8:
        return 8
    if length > 1024:
        return 1024
    return length - length % 8


def decode_config(word):
    passes = word & 0x3
    length = (word >> 4) & 0x7FF
    shift = (word >> 16) & 0xF
    half = (word >> 20) & 0x1
    clip = (word >> 24) & 0x7F
    restart = (word >> 32) & 0xF
    return Config(
        passes=max(passes, 1),
        length=clamp_length(length),
        shift=min(shift, 11),
        half=half,
        clip=max(clip, 1),
        restart=restart,
    )


# QR beat packing

def beat_type(word):
    return (word >> 124) & 0xF


def pack_config(passes, length, shift, half, clip, restart, reserved=0):
    word = (BEAT_CONFIG << 124) | reserved
    word |= passes & 0x3
    word |= (length & 0x7FF) << 4
    word |= (shift & 0xF) << 16
    word |= (half & 0x1) << 20
    word |= (clip & 0x7F) << 24
    word |= (restart & 0xF) << 32
    return word


def pack_reals(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def unpack_reals(word, count, width):
    return [to_signed(word >> (width * i), width) for i in range(count)]


def pack_r_first(r_reals, start=False, reserved=0):
    word = (BEAT_R_FIRST << 124) | reserved | pack_reals(r_reals[0:8], 12)
    if start:
        word |= 1 << START_BIT
    return word


def pack_r_second(r_reals, reserved=0):
    return (BEAT_R_SECOND << 124) | reserved | pack_reals(r_reals[8:16], 12)


def pack_vector(y, reserved=0):
    return (BEAT_VECTOR << 124) | reserved | pack_reals(y, 14)


# Output beat packing

def pack_llrs(llrs):
    return pack_reals(llrs, 8)


def unpack_llrs(word):
    return unpack_reals(word, LLRS, 8)


def pack_header(window, pass_number, config, vectors, errors):
    word = window & 0x3
    word |= (pass_number & 0x3) << 2
    word |= (config.passes & 0x3) << 4
    word |= (config.length & 0x7FF) << 6
    word |= (vectors & 0x7FF) << 17
    word |= (config.shift & 0xF) << 28
    word |= (config.half & 0x1) << 32
    word |= (config.clip & 0x7F) << 33
    word |= (config.restart & 0xF) << 40
    for name in errors:
        word |= 1 << ERROR_BITS[name]
    return word


def pack_tag(restart, window, pass_number):
    return ((restart & 0xF) << 4) | ((window & 0x3) << 2) | (pass_number & 0x3)


# Window framing

@dataclass
class Window:
    config: Config
    errors: set = field(default_factory=set)
    groups: dict = field(default_factory=dict)
    vectors: list = field(default_factory=list)
    held_first: list = None


def frame_windows(qr_beats):
    next_config = Config()
    loading = None
    closed_at_length = False
    pending_errors = set()
    closed = []

    for word in qr_beats:
        kind = beat_type(word)

        # configuration
        if kind == BEAT_CONFIG:
            next_config = decode_config(word)

        # window start
        elif kind == BEAT_R_FIRST and (word >> START_BIT) & 1:
            errors = pending_errors
            pending_errors = set()
            if loading is not None:
                if loading.vectors:
                    if len(loading.vectors) < loading.config.length:
                        loading.errors.add("short")
                    closed.append(loading)
                else:
                    # An empty load restarts in its bank: its errors stay and it takes no window number.
                    errors = loading.errors | errors
            loading = Window(next_config, errors)
            loading.held_first = unpack_reals(word, 8, 12)
            closed_at_length = False

        # R first half
        elif kind == BEAT_R_FIRST:
            if loading is None:
                pending_errors.add("orphan")
            elif len(loading.vectors) % 8:
                loading.errors.add("frame")
            else:
                if loading.held_first is not None:
                    loading.errors.add("frame")
                loading.held_first = unpack_reals(word, 8, 12)

        # R second half
        elif kind == BEAT_R_SECOND:
            if loading is None:
                pending_errors.add("orphan")
            elif loading.held_first is None:
                loading.errors.add("frame")
            else:
                group = len(loading.vectors) // 8
                if group in loading.groups:
                    loading.errors.add("frame")
                loading.groups[group] = loading.held_first + unpack_reals(word, 8, 12)
                loading.held_first = None

        # vector
        elif kind == BEAT_VECTOR:
            if loading is None:
                pending_errors.add("long" if closed_at_length else "orphan")
                continue
            if loading.held_first is not None:
                loading.errors.add("frame")
                loading.held_first = None
            group = len(loading.vectors) // 8
            if group not in loading.groups:
                loading.errors.add("frame")
                continue
            loading.vectors.append((unpack_reals(word, 8, 14), loading.groups[group]))
            if len(loading.vectors) == loading.config.length:
                closed.append(loading)
                loading = None
                closed_at_length = True

        # unknown type
        elif loading is not None:
            loading.errors.add("frame")
        else:
            pending_errors.add("orphan")

    return closed, loading


# Whole block

def run_stream(qr_beats, K, decoder=decoder_stand_in, trace=None):
    closed, still_loading = frame_windows(qr_beats)
    out = []
    pri = []
    windows = []

    for number, window in enumerate(closed):
        window_id = number % WINDOW_NUMBERS
        config = window.config
        count = len(window.vectors)
        errors = sorted(window.errors)
        windows.append({"index": number, "window": window_id, "config": config, "vectors": count, "errors": errors})
        priors = [[0] * LLRS for _ in range(count)]

        for pass_number in range(1, config.passes + 1):
            out.append((1, 0, pack_header(window_id, pass_number, config, count, errors)))

            # detect every vector of the pass
            extrinsics = []
            for index, (y, r_reals) in enumerate(window.vectors):
                result = detect_vector(y, r_reals, priors[index], config.shift, config.half, config.clip, K)
                if trace is not None:
                    trace(number, pass_number, index, y, r_reals, priors[index], result)
                out.append((0, int(index == count - 1), pack_llrs(result["llrs"])))
                extrinsics.append(result["llrs"])

            # return the priors of the next pass
            if pass_number < config.passes:
                tag = pack_tag(config.restart, window_id, pass_number)
                priors = [decoder(llrs) for llrs in extrinsics]
                for index, values in enumerate(priors):
                    pri.append((int(index == 0), tag, pack_llrs(values)))

    unclosed = None
    if still_loading is not None:
        unclosed = {"config": still_loading.config, "vectors": len(still_loading.vectors)}
    return {"out": out, "pri": pri, "windows": windows, "unclosed": unclosed}


# Hex files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                words.append(int(text, 16))
    return words


# Trace printing

def print_trace(path, K, window_filter, pass_filter, vector_filter):
    def show(window, pass_number, vector, y, r_reals, priors, result):
        if window_filter is not None and window != window_filter:
            return
        if pass_filter is not None and pass_number != pass_filter:
            return
        if vector_filter is not None and vector != vector_filter:
            return
        print(f"window {window} pass {pass_number} vector {vector}")
        print(f"  y {y}")
        print(f"  r {r_reals}")
        print(f"  priors {priors}")
        for level in range(LEVELS - 1, -1, -1):
            print(f"  level {level}")
            for position, (valid, score, history) in enumerate(result["levels"][level]):
                decided = " ".join("-" if child is None else str(child) for child in reversed(history))
                print(f"    {position:2d} {'valid  ' if valid else 'invalid'} {score:5d}  [{decided}]")
        print(f"  llrs {result['llrs']}")

    outcome = run_stream(read_hex(path), K, trace=show)
    for summary in outcome["windows"]:
        print(f"window {summary['index']} (number {summary['window']}): {summary['vectors']} vectors, "
              f"{summary['config']}, errors {summary['errors']}")
    if outcome["unclosed"] is not None:
        print(f"still loading at the end: {outcome['unclosed']}")


def main(argv):
    parser = argparse.ArgumentParser(description="Tallapoosa-SD reference model")
    parser.add_argument("--trace", metavar="FILE", required=True, help="QR beat file to run, one hex word a line")
    parser.add_argument("--k", type=int, default=8, choices=LEGAL_K)
    parser.add_argument("--window", type=int, help="trace only this window, counted from 0")
    parser.add_argument("--pass", dest="pass_number", type=int, help="trace only this pass")
    parser.add_argument("--vector", type=int, help="trace only this vector")
    arguments = parser.parse_args(argv)
    print_trace(arguments.trace, arguments.k, arguments.window, arguments.pass_number, arguments.vector)


if __name__ == "__main__":
    main(sys.argv[1:])
