# ==========================================================================
# frw_slice.toml  Sign-off configuration of the slice partition
# ==========================================================================

include = "signoff/frw_slice.limits.toml"
design  = "designs/frw_slice.json"

[files]
synth = "build/slice/results/asap7/frw_slice/base/1_2_yosys.v"
odb   = "build/slice/results/asap7/frw_slice/base/6_final.odb"
gds   = "build/slice/results/asap7/frw_slice/base/6_final.gds"

# Testbench with the slot completion check bound into every slice. The check
# reaches inside the design, which the main bench may not do.
[[extra_bench]]
top      = "frw_tb"
files    = ["rtl/frw_config.sv", "rtl/frw_sequencer.sv", "rtl/frw_spine.sv", "rtl/frw_output.sv",
            "rtl/frw_top.sv", "tb/frw_tb.sv", "tb/frw_slot_check.sv"]
plusargs = ["+test=reset", "+test=random +seed=2"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ==========================================================================
# Slice port budgets, one set for all eight placements
# ==========================================================================

# Core port, north edge
[[timing.port]]
name      = ["core_valid", "core_data*", "core_tag*", "core_ready"]
modes     = ["func"]
input_ns  = [-0.02, 0.55]
output_ns = [0.0, 0.55]

# Seam and status links, flop to flop between neighbours
[[timing.port]]
name      = ["seam_in_*", "stat_in_*", "seam_out_*", "stat_out_*"]
modes     = ["func"]
input_ns  = [-0.07, 0.45]
output_ns = [0.0, 0.75]

# Release request in, superblock ready and return words out, south edge
[[timing.port]]
name      = ["rel_*", "sb_*", "ret_*"]
modes     = ["func"]
input_ns  = [-0.02, 0.60]
output_ns = [0.0, 0.70]

# Configuration copy from the top, whose register stands under the pins
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [-0.02, 0.40]

# Reset from the top's third stage
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [-0.02, 0.40]

# Scan ports at speed: scan_in comes from a top pin with its own 0.50 ns,
# through the pin buffer and wire
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.02, 0.62]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Power of the workload run, the SRAMs at their datasheet figures
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[[mode]]
name = "func"
sdc  = ["constraints/frw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frw_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into chains after global placement, and scan_en is 0 in functional use"
