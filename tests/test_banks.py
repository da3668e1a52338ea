# ==========================================================================
# test_banks.py  Bench runs at the other accepted BANKS
# ==========================================================================

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "run_bench.sh")

BANKS = (3, 5, 6)
PATTERNS = ["seam_orders", "workload", "test=reset", "random +seed=1"]
RUNS = ["test=seam_orders", "test=workload", "test=reset", "test=random,seed=1"]
STALL_FREE_RUNS = ["test=seam_orders", "test=workload"]


# The three builds and their runs go at once with one build job each, which
# stays within three threads and takes about two thirds of the time of a
# sequence of three-job builds.
@pytest.fixture(scope="module")
def benches(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")

    started = {}
    for banks in BANKS:
        build = tmp_path_factory.mktemp(f"bench_banks_{banks}")
        environment = dict(os.environ, BENCH_BANKS=str(banks), BENCH_BUILD=str(build), BENCH_JOBS="1")
        process = subprocess.Popen([SCRIPT, *PATTERNS], cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        started[banks] = (process, build)
    yield started

    for process, _ in started.values():
        if process.poll() is None:
            process.kill()
            process.wait()


@pytest.mark.parametrize("banks", BANKS)
def test_bench_at_banks(benches, banks):
    process, build = benches[banks]
    output, _ = process.communicate(timeout=1800)
    assert "bench build failed" not in output, output
    assert process.returncode == 0, output
    for run in RUNS:
        assert re.search(rf"^{re.escape(run)}\s+PASS\s", output, re.MULTILINE), output

    # Each run is of the slice at this BANKS, with the slot check's depth
    depth = -(-384 // banks)
    for run in RUNS:
        log = (build / "logs" / f"{run}.log").read_text()
        assert f"slot check: BANKS {banks}, {depth} words a bank a slot" in log, log[-2000:]

        # No core ever held, wherever the stall count is printed
        stalls = re.findall(r"^FIGURE core_stall_cycles (\d+)$", log, re.MULTILINE)
        if run in STALL_FREE_RUNS:
            assert stalls, log[-2000:]
        assert stalls == ["0"] * len(stalls), f"{run}: core_stall_cycles {stalls}"

    # Output rate of the workload
    log = (build / "logs" / "test=workload.log").read_text()
    rate = re.search(r"^FIGURE out_words_per_cycle ([\d.]+)$", log, re.MULTILINE)
    assert rate and float(rate.group(1)) >= 0.8, log[-2000:]
