# ==========================================================================
# test_seam_tx_equivalence.py  Sequential equivalence of a seam forwarder
#                              fault that no stimulus can show
# ==========================================================================
#
# A luma seam block leaves the forwarder in two beats, so while a luma
# block is held its beat count is 0 or 1 and bit 1 of the count is 0. A
# fault that holds that bit at 0 in the luma end-of-block compare
# (frw_seam_tx.sv, 'beat == 2'd1') therefore changes no output. The proof
# below runs Yosys's temporal induction on two copies of the forwarder,
# the RTL and the faulted copy, with the same inputs and the same state
# before a one-cycle reset. It proves at every cycle that every register
# and the block_ready output are equal in both copies, and that the RTL
# copy never holds a luma block with bit 1 of its beat count set. Together
# these are inductive at length 1.
#
# Holding bit 0 of the count at 0 in the same compare instead makes luma
# blocks end at the wrong beat, and the same proof must find the cycle at
# which the copies part.

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SOURCE = os.path.join(ROOT, "rtl", "frw_seam_tx.sv")

COMPARE = "(beat == 2'd1)"
FAULTS = {
    "beat_bit_1_at_0": ("({1'b0, beat[0]} == 2'd1)", True),
    "beat_bit_0_at_0": ("({beat[1], 1'b0} == 2'd1)", False),
}

REGISTERS = (
    "completion_valid", "completion_data", "held_valid", "held_data", "held_luma",
    "held_plane", "held_line", "held_last", "held_row", "beat", "seam_out_valid",
    "seam_out_data", "credits",
)

INVARIANT = (
    "  (* keep *) wire formal_luma_beat = !(held_valid && held_luma && beat[1]);\n"
    "endmodule"
)

HARNESS = """
module harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_valid,
  input  logic [159:0] block_data,
  input  logic [15:0]  block_tag,
  input  logic         stat_in_valid,
  input  logic [3:0]   stat_in_data,
  output logic [201:0] observed
);
  logic        rtl_ready, fault_ready, rtl_seam_valid, fault_seam_valid;
  logic        rtl_completion_valid, fault_completion_valid;
  logic [91:0] rtl_seam_data, fault_seam_data;
  logic [3:0]  rtl_completion_data, fault_completion_data;

  frw_seam_tx #(.CREDITS(CREDITS)) gold (
    .clk, .rst_n, .block_valid, .block_ready(rtl_ready), .block_data, .block_tag,
    .seam_out_valid(rtl_seam_valid), .seam_out_data(rtl_seam_data),
    .stat_in_valid, .stat_in_data,
    .completion_valid(rtl_completion_valid), .completion_data(rtl_completion_data));

  frw_seam_tx_fault #(.CREDITS(CREDITS)) gate (
    .clk, .rst_n, .block_valid, .block_ready(fault_ready), .block_data, .block_tag,
    .seam_out_valid(fault_seam_valid), .seam_out_data(fault_seam_data),
    .stat_in_valid, .stat_in_data,
    .completion_valid(fault_completion_valid), .completion_data(fault_completion_data));

  assign observed = {rtl_ready, fault_ready, rtl_seam_valid, fault_seam_valid,
                     rtl_completion_valid, fault_completion_valid, rtl_seam_data,
                     fault_seam_data, rtl_completion_data, fault_completion_data};
endmodule
"""


def prove(tmp_path, fault, credits):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    source = open(SOURCE).read()
    assert source.count(COMPARE) == 1, "frw_seam_tx.sv no longer holds the luma end-of-block compare"
    assert source.count("endmodule") == 1
    (tmp_path / "rtl.sv").write_text(source.replace("endmodule", INVARIANT))
    faulted = source.replace("module frw_seam_tx", "module frw_seam_tx_fault", 1)
    (tmp_path / "fault.sv").write_text(faulted.replace(COMPARE, FAULTS[fault][0]))
    (tmp_path / "harness.sv").write_text(HARNESS.replace("CREDITS(CREDITS)", f"CREDITS({credits})"))

    # Equal state before the reset cycle, and the RTL copy's held flag clear
    # in that cycle only, since the outputs before reset are not specified
    options = ["-tempinduct", "-verify", "-maxsteps", "20", "-set-at", "1", "rst_n", "0",
               "-set-at", "1", "gold.held_valid", "0",
               "-prove", "rtl_ready", "fault_ready", "-prove", "gold.formal_luma_beat", "1"]
    for name in REGISTERS:
        options += ["-set-at", "1", f"gate.{name}", f"gold.{name}"]
        options += ["-prove", f"gate.{name}", f"gold.{name}"]
    script = ("read_verilog -sv rtl.sv fault.sv harness.sv; prep -top harness; flatten; "
              "sat " + " ".join(options))
    result = subprocess.run(["yosys", "-q", "-l", "proof.log", "-p", script], cwd=tmp_path,
                            capture_output=True, text=True, timeout=600)
    log = (tmp_path / "proof.log").read_text() if (tmp_path / "proof.log").exists() else ""
    return result.returncode, log + result.stdout + result.stderr


@pytest.mark.parametrize("credits", [32, 64])
def test_luma_beat_bit_1_fault_is_equivalent(tmp_path, credits):
    returncode, log = prove(tmp_path, "beat_bit_1_at_0", credits)
    assert "ERROR" not in log, log[-3000:]
    assert returncode == 0, log[-3000:]
    assert re.search(r"Induction step proven: SUCCESS!", log), log[-3000:]
    assert "model found" not in log, log[-3000:]


@pytest.mark.parametrize("credits", [32, 64])
def test_proof_finds_luma_beat_bit_0_fault(tmp_path, credits):
    returncode, log = prove(tmp_path, "beat_bit_0_at_0", credits)
    assert returncode != 0, log[-3000:]
    assert re.search(r"model found for base case: FAIL!", log), log[-3000:]
