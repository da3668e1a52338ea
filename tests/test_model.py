# ==========================================================================
# test_model.py  Reference model against cases and testbench traces
# ==========================================================================

import glob
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import frw_model  # noqa: E402

BENCH = os.path.join(ROOT, "build", "bench", "obj", "frw_tb")
TRACES = os.path.join(ROOT, "build", "bench", "traces")
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")))


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    beats = [frw_model.Beat(cycle, core, int(tag, 16), int(data, 16))
             for cycle, core, tag, data in case["beats"]]
    expected = {int(column): [frw_model.Word(int(tag, 16), int(data, 16)) for tag, data in words]
                for column, words in case["expected"].items()}
    return case, beats, expected


def case_trace(beats, words):
    """A trace as the testbench prints it, for the given beats and words."""
    lines = ["T RELEASE 0"]
    for beat in beats:
        lines.append(f"T IN {beat.cycle} {beat.core} {beat.tag:04x} {beat.data:040x}")
    cycle = beats[-1].cycle + 20
    for word in words:
        lines.append(f"T OUT {cycle} {word.tag:04x} {word.data:040x}")
        cycle += 1
    lines.append(f"T DRAINED {cycle + 10}")
    return lines


# ==========================================================================
# Model on the cases
# ==========================================================================

def test_cases_present():
    assert len(CASES) >= 4


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p)[:-5] for p in CASES])
def test_model_case(path):
    case, beats, expected = load_case(path)
    model = frw_model.Model()
    result = model.run(beats)
    assert model.problems == []
    for column in range(frw_model.COLUMNS):
        want = expected.get(column, [])
        got = result[column]
        assert len(got) == len(want), f"column {column}"
        for index, (seen, wanted) in enumerate(zip(got, want)):
            assert seen.tag == wanted.tag, f"column {column} word {index}"
            assert seen.data == wanted.data, f"column {column} word {index}"


def test_case_trace_passes_and_corruption_fails():
    _, beats, expected = load_case(os.path.join(ROOT, "tests", "cases", "seam_pair.json"))
    words = []
    for line in range(64):
        words += expected[0][4 * line:4 * line + 4] + expected[1][4 * line:4 * line + 4]
    for line in range(64):
        words += expected[0][256 + 2 * line:258 + 2 * line] + expected[1][256 + 2 * line:258 + 2 * line]
    lines = case_trace(beats, words)
    errors, count = frw_model.compare_trace(lines)
    assert errors == [] and count == 768

    # One sample bit flipped
    bad = list(lines)
    index = next(i for i, text in enumerate(bad) if text.startswith("T OUT"))
    parts = bad[index].split()
    parts[4] = f"{int(parts[4], 16) ^ (1 << 37):040x}"
    bad[index] = " ".join(parts)
    errors, _ = frw_model.compare_trace(bad)
    assert any("data expected" in text for text in errors)

    # A word dropped
    errors, _ = frw_model.compare_trace(lines[:index] + lines[index + 1:])
    assert errors


def test_rule_breaks_are_reported():
    _, beats, _ = load_case(os.path.join(ROOT, "tests", "cases", "seam_pair.json"))
    model = frw_model.Model()
    model.run([b for b in beats if not (b.core == 1 and (b.tag >> 14) == 0)])
    assert any("seam" in text for text in model.problems)


# ==========================================================================
# Testbench traces against the model
# ==========================================================================

@pytest.fixture(scope="module")
def bench():
    subprocess.run([os.path.join(ROOT, "scripts", "run_bench.sh"), "--build"], cwd=ROOT, check=True)
    return BENCH


def bench_trace(name, plusargs):
    os.makedirs(TRACES, exist_ok=True)
    path = os.path.join(TRACES, name + ".log")
    with open(path, "w") as handle:
        subprocess.run([BENCH, *plusargs, "+trace", "+period_ns=1"], cwd=ROOT, stdout=handle,
                       stderr=subprocess.STDOUT, timeout=300)
    with open(path) as handle:
        return handle.read().splitlines()


@pytest.mark.parametrize("name", ["directed_a", "directed_d", "reset"])
def test_bench_matches_model(bench, name):
    lines = bench_trace(name, [f"+test={name}"])
    errors, count = frw_model.compare_trace(lines)
    assert count > 0
    assert errors == [], "\n".join(errors[:10])


def test_corrupted_bench_trace_fails(bench):
    lines = bench_trace("directed_a", ["+test=directed_a"])
    outputs = [i for i, text in enumerate(lines) if text.startswith("T OUT")]
    assert outputs

    bad = list(lines)
    index = outputs[len(outputs) // 2]
    parts = bad[index].split()
    parts[4] = f"{int(parts[4], 16) ^ 1:040x}"
    bad[index] = " ".join(parts)
    errors, _ = frw_model.compare_trace(bad)
    assert any(f"cycle {parts[2]}" in text and "data expected" in text for text in errors)

    # Two words of one burst swapped
    bad = list(lines)
    first, second = outputs[10], outputs[11]
    bad[first], bad[second] = bad[second], bad[first]
    errors, _ = frw_model.compare_trace(bad)
    assert errors
