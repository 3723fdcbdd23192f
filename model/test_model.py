import fractions
import pathlib
import random
import sys
import tempfile
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tdi_model as model


def run_constant(columns, step, frames):
    pixels = [list(columns) for _ in range(model.ROWS)]
    tdi = model.TdiModel(gain=0x10)
    lines = []
    for _ in range(frames):
        _, line = tdi.run_frame(pixels, step)
        if line is not None:
            lines.append(line)
    return lines


def test_coefficients_sum_to_256():
    for phase, row in enumerate(model.COEFFICIENTS):
        assert sum(row) == 256, f"phase {phase} sums to {sum(row)}"
    model.check_coefficients(model.COEFFICIENTS)


def test_coefficients_follow_the_spline():
    for phase, row in enumerate(model.COEFFICIENTS):
        t = fractions.Fraction(phase, 16)
        spline = [(1 - t) ** 3 / 6, (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
                  (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6, t ** 3 / 6]
        rounded = [int(256 * weight + fractions.Fraction(1, 2)) for weight in spline]
        largest = spline.index(max(spline))
        rounded[largest] += 256 - sum(rounded)
        assert tuple(rounded) == row, (phase, rounded, row)


def test_wrong_coefficient_is_rejected():
    table = [list(row) for row in model.COEFFICIENTS]
    table[5][1] += 1
    try:
        model.TdiModel(coefficients=table)
    except ValueError:
        return
    raise AssertionError("a table with a wrong entry was accepted")


def test_line_weights():
    for phase, taps in enumerate(model.COEFFICIENTS):
        c0, c1, c2, c3 = taps
        expected = {-2: c3, -1: c2 + c3, 0: c1 + c2 + c3, 14: c0 + c1 + c2, 15: c0 + c1, 16: c0}
        for distance in range(-2, 30):
            weight = model.line_weight(distance, taps)
            if distance in expected:
                assert weight == expected[distance], (phase, distance)
            elif 1 <= distance <= 13:
                assert weight == 256, (phase, distance)
            else:
                assert weight == 0, (phase, distance)
        assert sum(model.line_weight(d, taps) for d in range(-2, 30)) == 16 * 256


def test_constant_scene_gives_a_quarter():
    columns = [8 * c + c % 4 for c in range(model.COLUMNS)]
    for step, frames in ((4096, 24), (2048, 42), (1229, 74)):
        lines = run_constant(columns, step, frames)
        assert len(lines) >= 3, (step, len(lines))
        for line in lines:
            for value, out in zip(columns, line.data):
                if step == 4096:
                    assert out == (value + 2) // 4, (step, value, out)
                elif value % 4 != 2:
                    assert out == round(value / 4), (step, value, out)
                else:
                    assert out in (value // 4, value // 4 + 1), (step, value, out)


def test_first_sent_line():
    lines = run_constant([100] * model.COLUMNS, 4096, 20)
    assert (lines[0].frame, lines[0].line) == (18, 2)
    lines = run_constant([100] * model.COLUMNS, 2048, 40)
    assert (lines[0].frame, lines[0].line) == (37, 2)


def fitted(delays, centre, values):
    correlation = [0] * len(delays)
    correlation[centre - 1:centre + 2] = values
    return model.fit_peak(correlation, 256, delays)


def test_delay_table():
    delays = model.DELAYS
    assert len(delays) == model.LAGS == 32
    assert (delays[0], delays[1], delays[14], delays[15]) == (7, 8, 21, 23)
    assert (delays[30], delays[31]) == (53, 55)
    assert [b - a for a, b in zip(delays, delays[1:])] == [1] * 14 + [2] * 17
    assert model.DELAYS_ONE_APART == tuple(range(7, 55))
    assert model.TABLES == {32: model.DELAYS, 48: model.DELAYS_ONE_APART}


def test_bad_delay_table_is_rejected():
    for delays in ((7, 8), (7, 9, 9, 10), (7, 8, 64), (0, 1, 2)):
        try:
            model.TdiModel(delays=delays)
        except ValueError:
            continue
        raise AssertionError(f"delay table {delays} was accepted")


def test_fit_by_hand():
    for delays in model.TABLES.values():
        assert fitted(delays, 1, [100, 900, 100]) == (1, 4096)
        assert fitted(delays, 9, [0, 1000, 500]) == (9, 2026)

        correlation = [0] * len(delays)
        correlation[9] = 256
        assert model.fit_peak(correlation, 256, delays) == (9, None)
        correlation[9] = 257
        assert model.fit_peak(correlation, 256, delays)[1] is not None

        correlation = [0] * len(delays)
        correlation[0] = 5000
        assert model.fit_peak(correlation, 256, delays) == (0, None)
        correlation = [0] * len(delays)
        correlation[-1] = 5000
        assert model.fit_peak(correlation, 256, delays) == (len(delays) - 1, None)


def test_fit_at_the_ends_of_the_table():
    delays = model.DELAYS
    assert fitted(delays, 1, [1000, 1000, 0]) == (0, None)
    # den 2002 and num -999: almost half a frame below 8
    assert fitted(delays, 1, [999, 1000, 0]) == (1, 4368)
    assert fitted(delays, 30, [0, 1000, 0]) == (30, (1 << 15) // 53)
    # den 2400 and num 800: 53 + 2 / 3 frames
    assert fitted(delays, 30, [0, 1000, 800]) == (30, 610)
    correlation = [0] * 32
    correlation[30:32] = [900, 1000]
    assert model.fit_peak(correlation, 256, delays) == (31, None)


def test_fit_at_the_join():
    delays = model.DELAYS
    # lag 14 at 21 frames has neighbours at 20 and 23: rise 600, fall 300 gives
    # den 3000 and num 2100, the vertex at 21.7 frames
    assert fitted(delays, 14, [400, 1000, 700]) == (14, (1 << 15) * 3000 // (21 * 3000 + 2100))
    # rise 300, fall 600: 21.25 frames
    assert fitted(delays, 14, [700, 1000, 400]) == (14, (1 << 15) * 2400 // (21 * 2400 + 600))
    # samples of a parabola whose vertex lies at 21.5 frames
    assert fitted(delays, 14, [775, 975, 775]) == (14, (1 << 15) * 2 // 43)
    # k* = 15 toward 14, two frames each side: 23 - 2 / 6 frames
    assert fitted(delays, 15, [700, 1000, 400]) == (15, 1445)
    # k* = 13 toward 14 stays one frame apart
    assert fitted(delays, 13, [400, 1000, 700]) == (13, (1 << 15) * 1800 // (20 * 1800 + 300))
    # the one-apart table at the same lags
    assert fitted(model.DELAYS_ONE_APART, 14, [400, 1000, 700]) == (14, (1 << 15) * 1800 // 38100)


def test_fit_matches_the_parabola_vertex():
    generator = random.Random(11)
    for delays in model.TABLES.values():
        for _ in range(3000):
            correlation = [generator.randrange(-3000, 3000) for _ in delays]
            peak, speed = model.fit_peak(correlation, 256, delays)
            best = correlation[peak]
            if not 1 <= peak <= len(delays) - 2 or best <= 256:
                assert speed is None
                continue
            before, after = correlation[peak - 1], correlation[peak + 1]
            # the smallest-index rule leaves den > 0 for every interior peak
            den = 2 * (2 * best - before - after)
            assert den > 0 and speed is not None
            # vertex of the parabola through the three delays, exactly
            x0, x1, x2 = delays[peak - 1], delays[peak], delays[peak + 1]
            slope_low = fractions.Fraction(best - before, x1 - x0)
            slope_high = fractions.Fraction(after - best, x2 - x1)
            curve = (slope_high - slope_low) / (x2 - x0)
            delay = fractions.Fraction(x0 + x1, 2) - slope_low / (2 * curve)
            assert abs(delay - x1) <= fractions.Fraction(max(x1 - x0, x2 - x1), 2)
            assert speed == int(8 * 4096 / delay), (correlation, peak)
            if delays is model.DELAYS_ONE_APART:
                assert speed == (1 << 15) * den // ((7 + peak) * den + after - before)


def test_planted_peak_sets_the_step():
    pattern = [1000 if (c // 4) % 2 else 0 for c in range(model.COLUMNS)]
    blank = [0] * model.COLUMNS
    planted_row4 = 45
    planted_row12 = planted_row4 + 15
    tdi = model.TdiModel()
    records = []
    for frame in range(planted_row12 + 4):
        pixels = [list(blank) for _ in range(model.ROWS)]
        if frame == planted_row4:
            pixels[4] = list(pattern)
        if frame == planted_row12:
            pixels[12] = list(pattern)
        record, _ = tdi.run_frame(pixels, 2048)
        records.append(record)

    record = records[planted_row12]
    assert record.correlation[8] == 16 * 127 * 127 + 15 * 128 * 128
    assert (record.peak, record.valid, record.speed, record.estimate) == (8, True, 2184, 2184)
    assert not any(r.valid for r in records[:planted_row12])
    assert all(r.correlation is None for r in records[:56])
    assert records[56].correlation is not None
    assert records[planted_row12 + 1].step == 2048
    assert records[planted_row12 + 2].step == 2184
    assert records[planted_row12 + 3].step == 2184


def texture_records(speed, frames, delays=model.DELAYS, restarts=()):
    case = model.Case("x", frames, [(0, 0)], 0x2d19, [(0, speed)], 0, 0x10, [(0, 2048)], 0x100,
                      list(restarts))
    return model.run_case(case, delays)[1]


def test_first_estimate_in_the_57th_frame():
    records = texture_records(4096, 58, restarts=[1])
    assert all(r.correlation is None for r in records[:57])
    assert records[57].local == 56 and records[57].valid
    records = texture_records(4096, 57, model.DELAYS_ONE_APART)
    assert records[54].correlation is None and records[55].valid


def test_interior_peak_at_the_ends_of_the_range():
    for speed, peaks in ((4096, {1}), (615, {27, 28, 29, 30})):
        records = texture_records(speed, 62)
        estimates = records[56:]
        assert all(r.valid for r in estimates), speed
        assert {r.peak for r in estimates} <= peaks, (speed, [r.peak for r in estimates])
        error = abs(records[-1].estimate - speed) / speed
        assert error < 0.05, (speed, records[-1].estimate)


def test_estimate_figures():
    case = model.Case("x", 60, [(0, 0)], 0x2d19, [(0, 4096)], 0, 0x10, [(0, 2048)], 0x100, [])
    for table, first in ((32, 56), (48, 55)):
        figures = model.estimate_figures(case, model.TABLES[table])
        assert (figures["first"], figures["made"], figures["valid"]) == (first, 60 - first,
                                                                         60 - first)
        assert figures["peaks"] == (1, 1) and figures["delays"] == (8, 8)
    for speeds, restarts in (([(0, 4096), (30, 2048)], []), ([(0, 4096)], [10])):
        case = model.Case("x", 60, [(0, 0)], 0x2d19, speeds, 0, 0x10, [(0, 2048)], 0x100,
                          restarts)
        try:
            model.estimate_figures(case, model.DELAYS)
        except ValueError:
            continue
        raise AssertionError(f"estimate figures of {speeds} with restarts {restarts}")


def test_restart_clears_everything():
    case = model.Case("x", 45, [(0, 0)], 0x1234, [(0, 4096)], 0, 0x10, [(0, 4096)], 0x100, [20])
    _, _, lines = model.run_case(case)
    alone = model.Case("y", 25, [(0, 0)], 0x1234, [(0, 4096)], 20 * 4096, 0x10, [(0, 4096)],
                       0x100, [])
    _, _, expected = model.run_case(alone)
    after = [line for line in lines if line.frame >= 20]
    assert len(after) == len(expected) > 0
    for line, reference in zip(after, expected):
        assert (line.frame - 20, line.line, line.data) == (reference.frame, reference.line,
                                                           reference.data)


def test_merged_addends_match_rows():
    generator = random.Random(3)
    tdi = model.TdiModel()
    tdi.pointer = 0x0B500
    pixels = [[generator.randrange(1024) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]
    tdi.run_frame(pixels, 615)
    base, phase = 0x0B, 0x5
    expected = [[0] * model.COLUMNS for _ in range(model.LINES)]
    for row in range(model.ROWS):
        for k in range(4):
            line = (base - row - 1 + k) % model.LINES
            for column in range(model.COLUMNS):
                expected[line][column] += model.COEFFICIENTS[phase][k] * pixels[row][column]
    assert tdi.sums == expected


def test_step_change_after_a_clear_is_refused():
    text = """scene texture
seed 1
frames 10
velocity 4096
y0 0
gain 16
step_default 0:4096 5:2048
threshold 256
restart 4
"""
    with tempfile.TemporaryDirectory() as directory:
        path = pathlib.Path(directory) / "bad.case"
        path.write_text(text)
        try:
            model.read_case(path)
        except ValueError:
            pass
        else:
            raise AssertionError("a change on the frame after a clear was accepted")
        path.write_text(text.replace("5:2048", "6:2048"))
        assert model.read_case(path).step_default == [(0, 4096), (6, 2048)]


def test_object_line():
    assert model.object_line(0, 0) == 0
    assert model.object_line(0, 1) == -1
    assert model.object_line(15, 0x10000) == -1
    assert model.object_line(0, 0xFFFFF000) == 1
    assert model.object_line(3, 0x1800) == 1


def test_scene_kinds():
    assert model.scene_pixel(7, 100, 0x12345, model.KIND_FLAT, 9) == 164
    assert model.scene_pixel(6, 3, 0, model.KIND_SPARSE, 9) == 64
    texture = model.scene_pixel(5, 3, 0, model.KIND_TEXTURE, 9)
    assert model.scene_pixel(5, 3, 0, model.KIND_SPARSE, 9) == texture
    values = {model.scene_pixel(r, c, 0, model.KIND_TEXTURE, 1) for r in range(16) for c in range(128)}
    assert len(values) > 800


def test_column_timing():
    core = 8695
    edges = list(range(2 * model.COLUMNS * model.PAIRS))
    for parity, first in ((1, 11), (0, 12)):
        columns = model.column_timing(edges, core, core // 2, core, 0, parity)
        assert columns[0]["read"] == first
        assert columns[0]["beat"] == first + 19
        assert all(b["read"] - a["read"] == 8 for a, b in zip(columns, columns[1:]))
    figures = model.timing_figures(edges, core, core // 2, core, 0, 1)
    assert figures["read_to_beat"] == [12]
    assert figures["frame_cycles"] == (1024, 1024)


def test_random_steps_stay_in_range():
    generator = random.Random(7)
    tdi = model.TdiModel()
    for frame in range(40):
        pixels = [[generator.randrange(1024) for _ in range(model.COLUMNS)]
                  for _ in range(model.ROWS)]
        record, _ = tdi.run_frame(pixels, generator.randrange(1 << 13))
        assert model.STEP_MIN <= record.step <= model.STEP_MAX


def test_threshold_cases_reject_on_the_threshold_alone():
    for name, first, last in (("sweep_at_threshold", 56, 73), ("held_below_threshold", 62, 75)):
        case = model.read_case(model.CASES / f"{name}.case")
        _, records, _ = model.run_case(case)
        for record in records[first:last + 1]:
            correlation = record.correlation
            peak = record.peak
            assert 1 <= peak <= model.LAGS - 2, (name, record.frame, peak)
            assert correlation[peak] <= case.threshold, (name, record.frame)
            assert not record.valid, (name, record.frame)
            # one below the peak, the same correlations give a valid estimate
            assert model.fit_peak(correlation, correlation[peak] - 1)[1] is not None
        assert all(r.step == records[first + 2].step for r in records[first + 2:last + 3])


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
