import argparse
import json
import sys
from dataclasses import dataclass, field

N_LAGS = 30
N_LAGS_MIN = 8
N_LAGS_MAX = 30
PIXELS = 512
LINES_PER_BLOCK = 8
SAMPLE_MAX = 4095
LANE_BITS = 27
FIELD_BITS = 26
DIFF_BITS = 27
SHIFT_MAX = 15
WEIGHT_BITS = 16
RESULT_MAX = 65535
FRAME_BLOCKS_MASK = 0xFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def check_n_lags(n_lags):
    if not N_LAGS_MIN <= n_lags <= N_LAGS_MAX:
        raise ValueError(f"N_LAGS {n_lags} outside {N_LAGS_MIN}..{N_LAGS_MAX}")


# BLOCK LEVEL

def lane_sums(history, samples, n_lags=N_LAGS):
    """Return [S_m, S_0, ..., S_L] for one pixel and one block.

    history holds the pixel's older samples, oldest first, at least n_lags of
    them. samples holds the block's eight samples, line 0 first.
    """
    if len(samples) != LINES_PER_BLOCK:
        raise ValueError("a block has eight samples per pixel")
    if len(history) < n_lags:
        raise ValueError("history shorter than N_LAGS")
    for sample in samples:
        if not 0 <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {sample} is not 12-bit unsigned")

    window = list(history[len(history) - n_lags:]) + list(samples)
    sums = [sum(samples)]
    for lag in range(n_lags + 1):
        total = 0
        for j in range(LINES_PER_BLOCK):
            total += window[n_lags + j] * window[n_lags + j - lag]
        if total >= 1 << LANE_BITS:
            raise AssertionError("lane sum exceeds 27 bits")
        sums.append(total)
    return sums


def update_field(average, block_sum, shift):
    """One accumulator update: B = floor(S/2), A' = A + ((B - A) >>> SHIFT)."""
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("SHIFT is 4 bits")
    if not 0 <= average < 1 << FIELD_BITS:
        raise ValueError("field is 26-bit unsigned")
    if not 0 <= block_sum < 1 << LANE_BITS:
        raise ValueError("lane sum is 27-bit unsigned")

    halved = block_sum >> 1
    difference = to_signed(halved - average, DIFF_BITS)
    updated = average + (difference >> shift)
    if not 0 <= updated < 1 << FIELD_BITS:
        raise AssertionError("updated field left 26 bits")
    return updated


def update_fields(fields, sums, shift):
    return [update_field(average, block_sum, shift)
            for average, block_sum in zip(fields, sums)]


# FLUX

def weight_value(register):
    """WEIGHT register contents (0..65535 or already signed) as a signed value."""
    return to_signed(register, WEIGHT_BITS)


def rounded_quotient(numerator, denominator):
    """floor((2N + D) / 2D) clamped to 0..65535, and 0 where D = 0."""
    if denominator == 0:
        return 0
    quotient = (2 * numerator + denominator) // (2 * denominator)
    return max(0, min(RESULT_MAX, quotient))


def flux(fields, weights, n_lags=N_LAGS):
    """Return (concentration, perfusion) of one pixel from its updated fields."""
    if len(fields) != n_lags + 2:
        raise ValueError("fields are mean, lag 0 and lags 1..N_LAGS")
    if len(weights) != n_lags + 1:
        raise ValueError("weights are WEIGHT[0..N_LAGS]")
    signed_weights = [weight_value(w) for w in weights]

    mean = fields[0]
    square = mean * mean
    covariances = [4 * fields[1 + lag] - square for lag in range(n_lags + 1)]

    concentration_sum = signed_weights[0] * covariances[0]
    perfusion_sum = 0
    for lag in range(1, n_lags + 1):
        perfusion_sum += signed_weights[lag] * covariances[lag]

    return (rounded_quotient(concentration_sum, square),
            rounded_quotient(perfusion_sum, square))


def result_word(concentration, perfusion):
    return (concentration << 16) | perfusion


# STREAM FRONT END

@dataclass
class StreamResult:
    counted_lines: int = 0
    line_errors: int = 0
    dropped_lines: int = 0
    blocks: list = field(default_factory=list)
    block_beats: list = field(default_factory=list)


class StreamFrontEnd:
    """Line and block counting of the sample stream.

    feed() takes items ("beat", tdata, tlast), ("enable", value),
    ("clear_start",), ("clear_end",) and ("reset",). clear_start and clear_end
    are the rise and fall of CLEAR_BUSY. A reset drops ENABLE to 0 and starts
    the sweep, so it too needs a later clear_end. A block is handed over with
    its last accepted beat, as if its pass started at once.
    """

    def __init__(self):
        self.enabled = False
        self.busy = False
        self.synced = False
        self.discarding = False
        self.line = []
        self.lines = []
        self.beat_count = 0
        self.result = StreamResult()

    def _unsync(self):
        self.synced = False
        self.discarding = False
        self.line = []
        self.lines = []

    def set_enable(self, value):
        value = bool(value)
        if self.enabled and not value:
            self._unsync()
        if value and not self.enabled:
            self._unsync()
        self.enabled = value

    def clear_start(self):
        self.busy = True
        self._unsync()

    def clear_end(self):
        self.busy = False
        self._unsync()

    def reset(self):
        self.enabled = False
        self.busy = True
        self._unsync()

    def beat(self, tdata, tlast):
        self.beat_count += 1
        sample = tdata & SAMPLE_MAX
        tlast = bool(tlast)

        if not self.enabled or self.busy:
            return
        if not self.synced:
            if tlast:
                self.synced = True
            return
        if self.discarding:
            if tlast:
                self.discarding = False
            return

        self.line.append(sample)
        if len(self.line) < PIXELS:
            if tlast:
                self.line = []
                self.result.line_errors += 1
                self.result.dropped_lines += 1
            return

        # beat 511 ends the line with or without TLAST
        self.lines.append(self.line)
        self.line = []
        self.result.counted_lines += 1
        if not tlast:
            self.result.line_errors += 1
            self.discarding = True
        if len(self.lines) == LINES_PER_BLOCK:
            self.result.blocks.append(self.lines)
            self.result.block_beats.append(self.beat_count)
            self.lines = []

    def feed(self, items):
        for item in items:
            kind = item[0]
            if kind == "beat":
                self.beat(item[1], item[2])
            elif kind == "enable":
                self.set_enable(item[1])
            elif kind == "clear_start":
                self.clear_start()
            elif kind == "clear_end":
                self.clear_end()
            elif kind == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown stream item {item!r}")
        return self.result


# FRAME LEVEL

@dataclass
class Frame:
    passes: int
    frame_blocks: int
    results: list

    def words(self):
        return [result_word(c, p) for c, p in self.results]


class LdpModel:
    """Per-pixel state and the frame rules, one pass per block."""

    def __init__(self, n_lags=N_LAGS):
        check_n_lags(n_lags)
        self.n_lags = n_lags
        self.n_fields = n_lags + 2
        self.frames = []
        self.sweep()
        self.restart_frame()

    def sweep(self):
        self.fields = [[0] * self.n_fields for _ in range(PIXELS)]
        self.history = [[0] * self.n_lags for _ in range(PIXELS)]

    def restart_frame(self):
        self.frame_position = 0
        self.frame_blocks_in_force = 0

    def clear(self):
        self.restart_frame()
        self.sweep()

    def reset(self):
        self.clear()

    def run_pass(self, block, shift, frame_blocks, weights):
        """Run one pass over block[line][pixel]; return a Frame if it ends one.

        shift is SHIFT at the pass's first accumulator read, frame_blocks the
        FRAME_BLOCKS register at the pass start, weights WEIGHT[0..N_LAGS] as
        pixel 0 of the pass enters the weighted sum.
        """
        if len(block) != LINES_PER_BLOCK or any(len(line) != PIXELS for line in block):
            raise ValueError("a block is eight lines of 512 samples")

        if self.frame_position == 0:
            self.frame_blocks_in_force = frame_blocks & FRAME_BLOCKS_MASK
        ends_frame = False
        if self.frame_blocks_in_force != 0:
            self.frame_position += 1
            ends_frame = self.frame_position == self.frame_blocks_in_force

        results = []
        for pixel in range(PIXELS):
            samples = [block[line][pixel] & SAMPLE_MAX for line in range(LINES_PER_BLOCK)]
            sums = lane_sums(self.history[pixel], samples, self.n_lags)
            self.fields[pixel] = update_fields(self.fields[pixel], sums, shift)
            self.history[pixel] = (self.history[pixel] + samples)[-self.n_lags:]
            if ends_frame:
                results.append(flux(self.fields[pixel], weights, self.n_lags))

        if not ends_frame:
            return None
        frame = Frame(passes=self.frame_position,
                      frame_blocks=self.frame_blocks_in_force,
                      results=results)
        self.frames.append(frame)
        self.frame_position = 0
        return frame


@dataclass
class Registers:
    enable: int = 0
    shift: int = 0
    frame_blocks: int = 0
    weights: list = None


def run_stream(items, n_lags=N_LAGS):
    """Stream items and register writes through the front end and the model.

    Besides the stream items, ("shift", v), ("frame_blocks", v) and
    ("weight", k, v) write registers. Every pass takes the values in force
    when its block completes. Returns (StreamResult, frames).
    """
    model = LdpModel(n_lags)
    front = StreamFrontEnd()
    registers = Registers(weights=[0] * (n_lags + 1))
    handed_over = 0

    for item in items:
        kind = item[0]
        if kind == "shift":
            registers.shift = item[1] & 0xF
            continue
        if kind == "frame_blocks":
            registers.frame_blocks = item[1] & FRAME_BLOCKS_MASK
            continue
        if kind == "weight":
            registers.weights[item[1]] = item[2] & 0xFFFF
            continue

        if kind == "enable" and front.enabled and not item[1]:
            model.restart_frame()
        if kind == "clear_start":
            model.clear()
        if kind == "reset":
            model.reset()
            registers = Registers(weights=[0] * (n_lags + 1))

        front.feed([item])
        while handed_over < len(front.result.blocks):
            model.run_pass(front.result.blocks[handed_over], registers.shift,
                           registers.frame_blocks, list(registers.weights))
            handed_over += 1

    return front.result, model.frames


# SAMPLE PATTERNS

def xorshift_sample(seed, block, line, pixel):
    """Reproducible 12-bit sample, all arithmetic modulo 2**32."""
    mask = 0xFFFFFFFF
    index = (block * LINES_PER_BLOCK + line) * PIXELS + pixel
    state = (index * 2654435761 + seed * 40503 + 1) & mask
    state ^= (state << 13) & mask
    state ^= state >> 17
    state ^= (state << 5) & mask
    return (state >> 8) & SAMPLE_MAX


def pattern_sample(pattern, block, line, pixel):
    kind = pattern.get("kind", "xorshift")
    if kind == "xorshift":
        return xorshift_sample(pattern.get("seed", 1), block, line, pixel)
    if kind == "constant":
        return pattern["value"] & SAMPLE_MAX
    if kind == "ramp":
        return (pixel * 8 + line + block * 3) & SAMPLE_MAX
    raise ValueError(f"unknown sample pattern {kind!r}")


def make_block(pattern, block):
    return [[pattern_sample(pattern, block, line, pixel) for pixel in range(PIXELS)]
            for line in range(LINES_PER_BLOCK)]


# CASE FILES

def weight_list(spec, n_lags, current):
    weights = list(current)
    if isinstance(spec, int):
        return [spec] * (n_lags + 1)
    if isinstance(spec, list):
        if len(spec) != n_lags + 1:
            raise ValueError("weight list needs N_LAGS + 1 entries")
        return list(spec)
    for key, value in spec.items():
        if key == "perfusion":
            for lag in range(1, n_lags + 1):
                weights[lag] = value
        elif key == "concentration":
            weights[0] = value
        else:
            weights[int(key)] = value
    return weights


def run_case(case, n_lags=None):
    """Run a case description; return (frames, stimulus beats)."""
    if n_lags is None:
        n_lags = case.get("n_lags", N_LAGS)
    pattern = case.get("samples", {"kind": "xorshift", "seed": 1})
    model = LdpModel(n_lags)
    registers = Registers(weights=[0] * (n_lags + 1))
    stimulus = [(0, 1)]
    block_index = 0

    for step in case["steps"]:
        if "write" in step:
            write = step["write"]
            if "shift" in write:
                registers.shift = write["shift"] & 0xF
            if "frame_blocks" in write:
                registers.frame_blocks = write["frame_blocks"] & FRAME_BLOCKS_MASK
            if "weight" in write:
                registers.weights = weight_list(write["weight"], n_lags, registers.weights)
        if step.get("clear"):
            model.clear()
            stimulus.append((0, 1))
        if step.get("disable"):
            model.restart_frame()
            stimulus.append((0, 1))
        for _ in range(step.get("blocks", 0)):
            block = make_block(pattern, block_index)
            block_index += 1
            for line in block:
                for pixel, sample in enumerate(line):
                    stimulus.append((sample, int(pixel == PIXELS - 1)))
            model.run_pass(block, registers.shift, registers.frame_blocks,
                           list(registers.weights))

    return model.frames, stimulus


CASE_HELP = """\
A case is a JSON object:
  n_lags   N_LAGS (default 30)
  samples  {"kind": "xorshift", "seed": S}, {"kind": "constant", "value": V}
           or {"kind": "ramp"}
  steps    list of steps, each with any of
             "write": {"shift": V, "frame_blocks": V, "weight": W}
             "clear": true     CLEAR between blocks
             "disable": true   ENABLE 0 and 1 between blocks
             "blocks": N       N blocks of the pattern, back to back
A weight W is one value for all, a list of N_LAGS + 1 values, or an object
with keys "concentration", "perfusion" or lag numbers. Registers start at 0.
The stimulus starts with a beat with TLAST that synchronizes the lines, and
has another after every clear or disable.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.ldp_model",
        description="Expected result beats of a Lensel-LDP case, one hex word a line.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog=CASE_HELP)
    parser.add_argument("case", help="case description (JSON)")
    parser.add_argument("--n-lags", type=int, default=None,
                        help="override the case's N_LAGS")
    parser.add_argument("--stimulus", action="store_true",
                        help="write the sample beats as {tlast, tdata} instead")
    args = parser.parse_args(argv)

    with open(args.case) as handle:
        case = json.load(handle)
    frames, stimulus = run_case(case, args.n_lags)

    out = sys.stdout
    if args.stimulus:
        for sample, last in stimulus:
            out.write(f"{(last << 16) | sample:05x}\n")
        return 0
    for number, frame in enumerate(frames):
        out.write(f"// frame {number} after {frame.passes} passes\n")
        for word in frame.words():
            out.write(f"{word:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
