# ==========================================================================
# test_bench_cases.py  Bench cases and checks on faulted RTL
# ==========================================================================

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "run_bench.sh")

# The seam link register keeps its value through reset. A reset of three or
# more internal cycles still clears the capturing register, so only the
# reset at the two-cycle minimum with a beat on the link shows the fault.
SEAM_LINK = [(
    "frw_seam_tx.sv",
    "    if (!rst_n)\n"
    "      seam_out_valid <= 1'b0;\n"
    "    else\n"
    "      seam_out_valid <= launch;\n",
    "    seam_out_valid <= launch;\n",
)]

# Column 7 takes a tile width write two cycles late, so its pending copy
# misses a block that follows the write at once.
LATE_WIDTH = [
    (
        "frw_config.sv",
        "      end else if (width_write_q[k]) begin\n"
        "        width_q[k] <= value_q[3:0];\n",
        "      end else if (k == 7 ? late_write_q[1] : width_write_q[k]) begin\n"
        "        width_q[k] <= k == 7 ? late_value_q[1] : value_q[3:0];\n",
    ),
    (
        "frw_config.sv",
        "  assign cfg_width = width_q;\n",
        "  logic [1:0]      late_write_q;\n"
        "  logic [1:0][3:0] late_value_q;\n"
        "  always_ff @(posedge clk) begin\n"
        "    late_write_q <= {late_write_q[0], width_write_q[7]};\n"
        "    late_value_q <= {late_value_q[0], value_q[3:0]};\n"
        "  end\n"
        "  assign cfg_width = width_q;\n",
    ),
]

# The forwarder takes the next seam block only in the cycle after the last
# beat of the held one, so each block costs the link one idle cycle. Only
# chroma seam blocks at the pacing limit fill the ingress and stall the core.
SEAM_BUBBLE = [(
    "frw_seam_tx.sv",
    "  assign block_ready = ~held_valid | (launch & final_beat);\n",
    "  assign block_ready = ~held_valid;\n",
)]

# Bit 2 of the receive FIFO head's row tag held at 0. Only a frame of five
# superblock rows or more carries it, so only phase seam_rows sees it.
SEAM_ROW_BIT = [(
    "frw_seam_rx.sv",
    "  assign head_row   = head[90:88];\n",
    "  assign head_row   = {1'b0, head[89:88]};\n",
)]

# Fault, run, and the last phase that must still pass before the new case
FAULTS = {
    "seam_link_without_reset": (SEAM_LINK, "reset", "reset_held_configuration"),
    "late_width_of_column_7": (LATE_WIDTH, "directed_d", "enable_changes"),
    "seam_block_bubble": (SEAM_BUBBLE, "seams", "seam_burst"),
    "seam_row_bit_2": (SEAM_ROW_BIT, "seams", "seam_pacing"),
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_new_case_catches_fault(tmp_path, fault):
    edits, run, passed_phase = FAULTS[fault]
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")

    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name, old, new in edits:
        source = (rtl / name).read_text()
        assert source.count(old) == 1, f"{name} no longer holds the text that {fault} edits"
        (rtl / name).write_text(source.replace(old, new))

    environment = dict(os.environ, BENCH_RTL=str(rtl), BENCH_BUILD=str(tmp_path / "bench"))
    result = subprocess.run([SCRIPT, run], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=1200)
    output = result.stdout + result.stderr
    assert "bench build failed" not in output, output
    assert result.returncode != 0, output
    assert re.search(rf"test={run}\s+FAIL", output), output

    # The phases before the new case pass, so the new case found the fault
    log = (tmp_path / "bench" / "logs" / f"test={run}.log").read_text()
    assert re.search(rf"^phase {passed_phase}\s.*\b0 errors so far$", log, re.MULTILINE), log[-2000:]


# Core done of slot 1 ignores the writes still in the merges, so sb_ready
# can rise while the last masked strip of a flush is on its way to a bank.
# Only the slot completion check sees it: every output word stays right.
# Phase flush_reads makes that strip wait in its merge on purpose.
SLOT_BUSY = [(
    "frw_scoreboard.sv",
    "      busy = busy | bank_busy[b];\n",
    "      busy = busy | bank_busy[b];\n"
    "    busy[1] = 1'b0;\n",
)]


def test_slot_check_catches_early_completion(tmp_path):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")

    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name, old, new in SLOT_BUSY:
        source = (rtl / name).read_text()
        assert source.count(old) == 1, f"{name} no longer holds the text that the fault edits"
        (rtl / name).write_text(source.replace(old, new))

    environment = dict(os.environ, BENCH_RTL=str(rtl), BENCH_BUILD=str(tmp_path / "bench"))
    result = subprocess.run([SCRIPT, "reset"], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=1200)
    output = result.stdout + result.stderr
    assert "bench build failed" not in output, output
    assert result.returncode != 0, output
    assert re.search(r"test=reset\s+FAIL", output), output

    # The phases before flush_reads pass, and flush_reads fails
    log = (tmp_path / "bench" / "logs" / "test=reset.log").read_text()
    assert re.search(r"^phase reset_minimum\s.*\b0 errors so far$", log, re.MULTILINE), log[-2000:]
    assert re.search(r"^phase flush_reads\s.*\b[1-9]\d* errors so far$", log, re.MULTILINE), log[-2000:]

    # Every error is the slot check's
    errors = re.findall(r"^ERROR cycle \d+: (.*)$", log, re.MULTILINE)
    assert errors, log[-2000:]
    assert all(re.fullmatch(r"slice \d: bank write into slot 1 after its sb_ready", e) for e in errors), errors
