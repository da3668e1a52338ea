# ==========================================================================
# test_ci_check.py  The flow's placement check catches damage
# ==========================================================================

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build", "slice", "results", "asap7", "frw_slice", "base")


def run_check(tmp_path, folder=None, extra_sdc=None):
    env = dict(os.environ)
    if folder:
        env["CI_CHECK_DIR"] = folder
    if extra_sdc:
        env["CI_CHECK_EXTRA_SDC"] = extra_sdc
    log = str(tmp_path / "ci_check.log")
    result = subprocess.run(["make", "--no-print-directory", "slice-ci-check", f"CI_CHECK_LOG={log}",
                             "NUM_CORES=2"],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
    return result.returncode, open(log).read() if os.path.exists(log) else ""


def placed():
    path = os.path.join(RESULTS, "3_3_place_gp.odb")
    if not os.path.exists(path):
        pytest.fail(f"{path} is missing: run make ci-slice-gpl first")
    return path


def test_overlapping_macros_fail(tmp_path):
    source = placed()
    folder = tmp_path / "results"
    folder.mkdir()
    shutil.copy(os.path.join(RESULTS, "2_floorplan.sdc"), folder / "2_floorplan.sdc")
    subprocess.run(["openroad", "-python", "-exit", os.path.join(ROOT, "tests", "faults", "overlap_macros.py"),
                    "--", source, str(folder / "3_3_place_gp.odb")],
                   cwd=ROOT, check=True, capture_output=True, timeout=600)
    code, log = run_check(tmp_path, folder=str(folder))
    assert code != 0
    assert "overlap" in log


def test_unmatched_constraint_fails(tmp_path):
    placed()
    code, log = run_check(tmp_path, extra_sdc=os.path.join(ROOT, "tests", "faults", "unmatched.sdc"))
    assert code != 0
    assert "no_such_port" in log
