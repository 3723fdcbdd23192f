import argparse
import dataclasses
import pathlib
import sys

ROWS = 16
COLUMNS = 128
PAIRS = 8
LINES = 32
GROUPS = 32
HISTORY = 64
LAGS = 32
JOIN = 14

# delay of each lag in frames, one apart up to the join and two apart above it
DELAYS = tuple(7 + k if k <= JOIN else 2 * k - 7 for k in range(LAGS))
DELAYS_ONE_APART = tuple(7 + k for k in range(48))
TABLES = {32: DELAYS, 48: DELAYS_ONE_APART}

STEP_MIN = 615
STEP_MAX = 4096
POINTER_MASK = (1 << 17) - 1
SUM_LIMIT = 1 << 28
WEIGHT_LIMIT = 1 << 16
RECIPROCAL_MAX = (1 << 20) - 1
FIRST_SENT_LINE = 2
FIRST_SENT_POINTER = FIRST_SENT_LINE + ROWS

COEFFICIENTS = (
    (43, 170, 43, 0),
    (35, 170, 51, 0),
    (29, 167, 60, 0),
    (23, 163, 70, 0),
    (18, 156, 81, 1),
    (14, 150, 91, 1),
    (10, 142, 102, 2),
    (8, 132, 112, 4),
    (5, 123, 123, 5),
    (4, 112, 132, 8),
    (2, 102, 142, 10),
    (1, 91, 150, 14),
    (1, 81, 156, 18),
    (0, 70, 163, 23),
    (0, 60, 167, 29),
    (0, 51, 170, 35),
)

KIND_TEXTURE = 0
KIND_SPARSE = 1
KIND_FLAT = 2
KIND_NAMES = {"texture": KIND_TEXTURE, "sparse": KIND_SPARSE, "flat": KIND_FLAT}

WORD = 0xFFFFFFFF


def clamp_step(value):
    return min(max(value, STEP_MIN), STEP_MAX)


def check_coefficients(table):
    if len(table) != 16:
        raise ValueError("coefficient table needs 16 phases")
    for phase, row in enumerate(table):
        if len(row) != 4 or sum(row) != 256:
            raise ValueError(f"phase {phase}: coefficients {row} do not sum to 256")
        if min(row) < 0 or max(row) > 255:
            raise ValueError(f"phase {phase}: coefficient outside 8 bits")


# scenes

def scene_hash(line, column, seed):
    h = ((line & WORD) * 0x9E3779B1) & WORD
    h ^= (column * 0x85EBCA77) & WORD
    h ^= (seed * 0xC2B2AE3D) & WORD
    h ^= h >> 16
    h = (h * 0x7FEB352D) & WORD
    h ^= h >> 15
    h = (h * 0x846CA68B) & WORD
    h ^= h >> 16
    return h


def object_line(row, offset):
    difference = (4096 * row - offset) & WORD
    if difference & 0x80000000:
        difference -= 1 << 32
    return difference >> 12


def scene_pixel(row, column, offset, kind, seed):
    if kind == KIND_FLAT:
        return 64 + column
    line = object_line(row, offset)
    if kind == KIND_SPARSE and (line & 63) >= 6:
        return 64
    if kind not in (KIND_TEXTURE, KIND_SPARSE):
        raise ValueError(f"unknown scene kind {kind}")
    return (scene_hash(line, column, seed) >> 8) & 1023


def scene_frame(offset, kind, seed):
    return [[scene_pixel(row, column, offset, kind, seed) for column in range(COLUMNS)]
            for row in range(ROWS)]


# frame-level model

@dataclasses.dataclass
class FrameRecord:
    frame: int
    local: int
    restart: bool
    pointer: int
    line_pointer: int
    phase: int
    step: int
    finishing: int | None = None
    weight: int | None = None
    reciprocal: int | None = None
    sent: bool = False
    correlation: list | None = None
    peak: int | None = None
    valid: bool = False
    speed: int | None = None
    estimate: int | None = None
    locked: bool = False
    last_peak: int = 0


@dataclasses.dataclass
class Line:
    frame: int
    line: int
    data: bytes


def line_weight(distance, coefficients):
    total = 0
    for k in range(4):
        if 0 <= distance - 1 + k <= ROWS - 1:
            total += coefficients[k]
    return total


def normalize(total, weight, gain):
    if weight == 0:
        reciprocal = RECIPROCAL_MAX
    else:
        reciprocal = min((gain << 24) // weight, RECIPROCAL_MAX)
    value = min(255, (total * reciprocal + (1 << 29)) >> 30)
    return reciprocal, value


def gradients(pixel_row):
    bins = [sum(pixel_row[4 * g:4 * g + 4]) for g in range(GROUPS)]
    result = [0]
    for g in range(1, GROUPS):
        result.append(min(max((bins[g] - bins[g - 1]) >> 4, -128), 127))
    return result


def check_delays(delays):
    if len(delays) < 3:
        raise ValueError("a delay table needs three lags or more")
    if delays[0] < 1 or delays[-1] >= HISTORY:
        raise ValueError(f"delays must lie in 1 to {HISTORY - 1} frames")
    if any(b <= a for a, b in zip(delays, delays[1:])):
        raise ValueError("delays must increase")


def fit_peak(correlation, threshold, delays=DELAYS):
    best = max(correlation)
    peak = correlation.index(best)
    if not 1 <= peak <= len(delays) - 2:
        return peak, None
    if best <= threshold:
        return peak, None
    before = correlation[peak - 1]
    after = correlation[peak + 1]
    den = 2 * (2 * best - before - after)
    if den <= 0:
        return peak, None

    # parabola through the three delays, which are unequally spaced at the join
    below = delays[peak] - delays[peak - 1]
    above = delays[peak + 1] - delays[peak]
    rise = best - before
    fall = best - after
    fit_den = 2 * (above * rise + below * fall)
    fit_num = above * above * rise - below * below * fall
    delay = delays[peak] * fit_den + fit_num
    return peak, ((1 << 15) * fit_den) // delay


class TdiModel:

    def __init__(self, gain=0x10, threshold=0x0100, delays=DELAYS, coefficients=COEFFICIENTS):
        check_coefficients(coefficients)
        check_delays(delays)
        self.gain = gain
        self.threshold = threshold
        self.delays = tuple(delays)
        self.first_estimate = self.delays[-1] + 2
        self.coefficients = coefficients
        self.frame_index = 0
        self.clear()

    def clear(self):
        self.pointer = 0
        self.unwrapped = 0
        self.count = 0
        self.sums = [[0] * COLUMNS for _ in range(LINES)]
        self.weights = [0] * LINES
        self.history = []
        self.locked = False
        self.estimate = 0
        self.last_peak = 0
        self.pending = []

    def next_step(self, step_default):
        # s(f) comes from the estimate of frame f-2, which is pending[0]
        if self.count >= 2:
            locked, estimate = self.pending.pop(0)
            if locked:
                return estimate
        return clamp_step(step_default)

    def run_frame(self, pixels, step_default, restart=False):
        if restart:
            self.clear()
        coefficients = self.coefficients
        pointer = self.pointer
        base = pointer >> 12
        phase = (pointer >> 8) & 15
        step = self.next_step(step_default)
        record = FrameRecord(frame=self.frame_index, local=self.count, restart=restart,
                             pointer=pointer, line_pointer=base, phase=phase, step=step)
        self.frame_index += 1
        self.count += 1

        # weights of this frame
        taps = coefficients[phase]
        for line in range(LINES):
            distance = (base - line + 2) % LINES - 2
            self.weights[line] += line_weight(distance, taps)
            if self.weights[line] >= WEIGHT_LIMIT:
                raise OverflowError(f"weight of line {line} exceeds 16 bits")

        # merged addends, pair by pair
        upper_taps = list(taps) + [0]
        lower_taps = [0] + list(taps)
        for pair in range(PAIRS):
            lower = pixels[2 * pair]
            upper = pixels[2 * pair + 1]
            for j in range(5):
                line = (base - 2 * pair - 2 + j) % LINES
                if upper_taps[j] == 0 and lower_taps[j] == 0:
                    continue
                row_sum = self.sums[line]
                for column in range(COLUMNS):
                    addend = upper_taps[j] * upper[column] + lower_taps[j] * lower[column]
                    row_sum[column] += addend
                    if row_sum[column] >= SUM_LIMIT:
                        raise OverflowError(f"partial sum of line {line} exceeds 28 bits")

        # finishing line
        next_pointer = (pointer + step) & POINTER_MASK
        next_unwrapped = self.unwrapped + step
        finished = None
        if next_pointer >> 12 != base:
            line = (base - ROWS) % LINES
            weight = self.weights[line]
            reciprocal = 0
            data = bytearray()
            for column in range(COLUMNS):
                reciprocal, value = normalize(self.sums[line][column], weight, self.gain)
                data.append(value)
            record.finishing = line
            record.weight = weight
            record.reciprocal = reciprocal
            record.sent = (self.unwrapped >> 12) >= FIRST_SENT_POINTER
            if record.sent:
                finished = Line(frame=record.frame, line=line, data=bytes(data))
            self.sums[line] = [0] * COLUMNS
            self.weights[line] = 0
        self.pointer = next_pointer
        self.unwrapped = next_unwrapped

        # estimator
        upper_gradient = gradients(pixels[12])
        self.history.append(gradients(pixels[4]))
        if len(self.history) > HISTORY:
            self.history.pop(0)
        if self.count >= self.first_estimate:
            correlation = []
            for delay in self.delays:
                past = self.history[-1 - delay]
                correlation.append(sum(upper_gradient[g] * past[g] for g in range(1, GROUPS)))
            record.correlation = correlation
            peak, speed = fit_peak(correlation, self.threshold, self.delays)
            record.peak = peak
            if speed is not None:
                record.valid = True
                record.speed = speed
                if self.locked:
                    self.estimate = clamp_step(self.estimate + ((speed - self.estimate) >> 2))
                else:
                    self.estimate = clamp_step(speed)
                self.locked = True
                self.last_peak = peak
        record.estimate = self.estimate if self.locked else None
        record.locked = self.locked
        record.last_peak = self.last_peak
        self.pending.append((self.locked, self.estimate))
        return record, finished


# cases

@dataclasses.dataclass
class Case:
    name: str
    frames: int
    kind: list
    seed: int
    velocity: list
    offset: int
    gain: int
    step_default: list
    threshold: int
    restarts: list


def schedule_value(schedule, frame):
    value = schedule[0][1]
    for start, entry in schedule:
        if start <= frame:
            value = entry
    return value


def parse_schedule(tokens, key, names=None):
    schedule = []
    for token in tokens:
        start, _, value = token.rpartition(":")
        if names is not None and value in names:
            number = names[value]
        else:
            number = int(value, 0)
        schedule.append((int(start, 0) if start else 0, number))
    if not schedule or schedule[0][0] != 0:
        raise ValueError(f"{key}: schedule must start at frame 0")
    if any(b[0] <= a[0] for a, b in zip(schedule, schedule[1:])):
        raise ValueError(f"{key}: frames must increase")
    return schedule


def read_case(path):
    path = pathlib.Path(path)
    fields = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].split()
        if not text:
            continue
        key, values = text[0], text[1:]
        if key in fields:
            raise ValueError(f"{path}:{number}: {key} given twice")
        fields[key] = values
    required = {"scene", "seed", "frames", "velocity", "y0", "gain", "step_default", "threshold"}
    known = required | {"restart"}
    missing = required - fields.keys()
    unknown = fields.keys() - known
    if missing or unknown:
        raise ValueError(f"{path}: missing {sorted(missing)}, unknown {sorted(unknown)}")

    def single(key, bits):
        if len(fields[key]) != 1:
            raise ValueError(f"{path}: {key} takes one value")
        value = int(fields[key][0], 0)
        if not 0 <= value < 1 << bits:
            raise ValueError(f"{path}: {key} outside {bits} bits")
        return value

    case = Case(
        name=path.name.removesuffix(".case"),
        frames=single("frames", 16),
        kind=parse_schedule(fields["scene"], "scene", KIND_NAMES),
        seed=single("seed", 16),
        velocity=parse_schedule(fields["velocity"], "velocity"),
        offset=single("y0", 32),
        gain=single("gain", 8),
        step_default=parse_schedule(fields["step_default"], "step_default"),
        threshold=single("threshold", 16),
        restarts=sorted(int(value, 0) for value in fields.get("restart", [])),
    )
    for _, value in case.step_default:
        if not 0 <= value < 1 << 13:
            raise ValueError(f"{path}: step_default outside 13 bits")
    for restart in case.restarts:
        if not 0 < restart < case.frames:
            raise ValueError(f"{path}: restart {restart} outside the run")

    # a new value for s(m) is written during frame m-2, so none can reach s(1) of a segment
    for change, _ in case.step_default[1:]:
        start = max([0] + [restart for restart in case.restarts if restart <= change])
        if change == start + 1:
            raise ValueError(f"{path}: step_default changes at frame {change}, "
                             "the second frame after a clear")
    return case


def case_frames(case):
    offset = case.offset
    for frame in range(case.frames):
        yield {
            "frame": frame,
            "offset": offset,
            "kind": schedule_value(case.kind, frame),
            "seed": case.seed,
            "restart": frame in case.restarts,
            "step_default": schedule_value(case.step_default, frame),
        }
        offset = (offset + schedule_value(case.velocity, frame)) & WORD


def run_case(case, delays=DELAYS):
    model = TdiModel(gain=case.gain, threshold=case.threshold, delays=delays)
    frames = []
    records = []
    lines = []
    for frame in case_frames(case):
        pixels = scene_frame(frame["offset"], frame["kind"], frame["seed"])
        record, line = model.run_frame(pixels, frame["step_default"], frame["restart"])
        frames.append(frame)
        records.append(record)
        if line is not None:
            lines.append(line)
    return frames, records, lines


# input timing

def column_timing(pair_edges, pixel_period, pixel_phase, core_period, core_phase, rising_parity=0):
    """Read edge S and beat edge of each column, as core edge indices.

    Pixel edge P lies at pixel_phase + P * pixel_period and core edge i at
    core_phase + i * core_period, in one integer time unit. out_clk rises at
    the core edges i with i % 2 == rising_parity.
    """
    if len(pair_edges) % PAIRS:
        raise ValueError("pairs do not fill whole columns")

    def core_edge_after(time):
        index = -((core_phase - time) // core_period)
        if core_phase + index * core_period == time:
            raise ValueError(f"pixel edge at {time} meets a core edge")
        return index

    columns = []
    last_start = None
    for first in range(0, len(pair_edges), PAIRS):
        edge = pair_edges[first + PAIRS - 1]
        written = pixel_phase + (edge + 1) * pixel_period
        second = core_edge_after(written) + 1
        start = second + 1
        if last_start is not None:
            start = max(start, last_start + PAIRS)
        if start % 2 != rising_parity:
            start += 1
        columns.append({"read": start, "last_read": start + PAIRS - 1, "beat": start + PAIRS - 1 + 12})
        last_start = start
    return columns


def timing_figures(pair_edges, pixel_period, pixel_phase, core_period, core_phase, rising_parity=0):
    columns = column_timing(pair_edges, pixel_period, pixel_phase, core_period, core_phase,
                            rising_parity)
    latency = []
    for index, column in enumerate(columns):
        pin = pixel_phase + pair_edges[index * PAIRS + PAIRS - 1] * pixel_period
        beat = core_phase + column["beat"] * core_period
        latency.append((beat - pin) / core_period)
    frames = [columns[k]["read"] - columns[k - COLUMNS]["read"]
              for k in range(COLUMNS, len(columns), COLUMNS)]
    return {
        "read_to_beat": sorted({c["beat"] - c["last_read"] for c in columns}),
        "pin_to_beat": (min(latency), max(latency)),
        "frame_cycles": (min(frames), max(frames)) if frames else None,
    }


def paced_edges(pairs, interval_ps, pixel_period, start=0):
    """Pixel edge of each pair when a sensor at interval_ps per pair feeds a faster pixel clock."""
    edges = []
    last = -1
    for pair in range(pairs):
        edge = max(-((-(start + pair * interval_ps)) // pixel_period), last + 1)
        edges.append(edge)
        last = edge
    return edges


def report_timing(out):
    core = 8695
    half = core // 2
    pairs = 3 * COLUMNS * PAIRS
    patterns = [
        ("pixel clock at the core period, a pair every edge",
         list(range(pairs)), core, half),
        ("pixel clock at the core period, pairs paced at 100 MHz",
         paced_edges(pairs, 10000, core), core, half),
        ("pixel clock at 100 MHz, a pair every edge",
         list(range(pairs)), 10000, 1),
    ]
    for title, edges, period, phase in patterns:
        for parity in (0, 1):
            figures = timing_figures(edges, period, phase, core, 0, parity)
            low, high = figures["pin_to_beat"]
            out.write(f"{title}, out_clk rises on {'even' if parity == 0 else 'odd'} edges:\n"
                      f"  read of the last pair to beat: {figures['read_to_beat']} cycles\n"
                      f"  pixel edge of the last pair to beat: {low:.2f} to {high:.2f} cycles\n"
                      f"  frame: {figures['frame_cycles'][0]} to {figures['frame_cycles'][1]} cycles\n")


def report_case(case, out, delays=DELAYS):
    frames, records, lines = run_case(case, delays)
    out.write("frame local restart Q N phi step finish W R sent peak valid v E\n")
    for frame, record in zip(frames, records):
        fields = [record.frame, record.local, int(record.restart), f"{record.pointer:05x}",
                  record.line_pointer, record.phase, record.step,
                  "-" if record.finishing is None else record.finishing,
                  "-" if record.weight is None else record.weight,
                  "-" if record.reciprocal is None else record.reciprocal,
                  int(record.sent),
                  "-" if record.peak is None else record.peak, int(record.valid),
                  "-" if record.speed is None else record.speed,
                  "-" if record.estimate is None else record.estimate]
        out.write(" ".join(str(field) for field in fields) + "\n")
    out.write(f"{len(frames)} frames, {len(lines)} lines sent\n")


CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def estimate_figures(case, delays):
    if len(case.velocity) != 1 or case.restarts:
        raise ValueError(f"{case.name}: an estimate needs one speed and no restart")
    _, records, _ = run_case(case, delays)
    made = [record for record in records if record.correlation is not None]
    valid = [record for record in made if record.valid]
    if not valid:
        raise ValueError(f"{case.name}: no valid estimate with {len(delays)} lags")
    speeds = [record.speed for record in valid]
    peaks = [record.peak for record in valid]
    return {
        "speed": case.velocity[0][1],
        "first": made[0].frame,
        "made": len(made),
        "valid": len(valid),
        "peaks": (min(peaks), max(peaks)),
        "delays": (delays[min(peaks)], delays[max(peaks)]),
        "step": records[-1].estimate,
        "raw": sum(speeds) / len(speeds),
        "raw_range": (min(speeds), max(speeds)),
    }


def report_estimates(paths, tables, out):
    def error(value, speed):
        return f"{(value - speed) / 4096:+.4f} {100 * (value - speed) / speed:+6.2f}%"

    def span(low, high):
        return str(low) if low == high else f"{low}-{high}"

    rows = []
    for path in paths:
        case = read_case(path)
        for table in tables:
            rows.append((case, table, estimate_figures(case, TABLES[table])))
    rows.sort(key=lambda row: (-row[2]["speed"], -row[1]))

    out.write("E is the filtered step after the last frame and v the mean and range of the raw "
              "estimates, in rows per frame, with their errors against the true speed\n")
    heading = ("case", "speed", "lags", "first", "valid", "k*", "d(k*)", "E", "E error",
               "v mean", "v error", "v range")
    widths = (17, 6, 4, 5, 5, 5, 5, 6, 15, 6, 15, 13)
    out.write(" ".join(f"{name:<{width}}" for name, width in zip(heading, widths)).rstrip() + "\n")
    for case, table, figures in rows:
        speed = figures["speed"]
        low, high = figures["raw_range"]
        fields = (case.name, f"{speed / 4096:.4f}", table, figures["first"],
                  f"{figures['valid']}/{figures['made']}", span(*figures["peaks"]),
                  span(*figures["delays"]), f"{figures['step'] / 4096:.4f}",
                  error(figures["step"], speed), f"{figures['raw'] / 4096:.4f}",
                  error(figures["raw"], speed), f"{low / 4096:.4f}-{high / 4096:.4f}")
        out.write(" ".join(f"{field!s:<{width}}" for field, width in zip(fields, widths)).rstrip()
                  + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tignish-TDI reference model")
    parser.add_argument("cases", nargs="*", type=pathlib.Path,
                        help="case files to trace frame by frame, or to estimate with --estimates")
    parser.add_argument("--timing", action="store_true", help="print latency and frame figures")
    parser.add_argument("--estimates", action="store_true",
                        help="print the estimate errors of the cases, by default the estimator "
                             "cases, for both delay tables")
    parser.add_argument("--table", type=int, choices=sorted(TABLES),
                        help="delay table by its lag count: 32 (spaced, the default) or 48 "
                             "(one frame apart)")
    args = parser.parse_args(argv)
    if args.timing:
        report_timing(sys.stdout)
    if args.estimates:
        paths = args.cases or sorted(CASES.glob("estimator_*.case"))
        if not paths:
            print(f"no estimator cases in {CASES}", file=sys.stderr)
            return 1
        tables = [args.table] if args.table else sorted(TABLES, reverse=True)
        try:
            report_estimates(paths, tables, sys.stdout)
        except ValueError as error:
            print(error, file=sys.stderr)
            return 1
        return 0
    for path in args.cases:
        report_case(read_case(path), sys.stdout, TABLES[args.table or LAGS])
    if not args.timing and not args.cases:
        parser.print_usage()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
