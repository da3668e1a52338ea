# ==========================================================================
# frw_slice.toml  Sign-off configuration of the slice partition
# ==========================================================================

include = "signoff/frw_slice.limits.toml"
design  = "designs/frw_slice.json"

[files]
synth = "build/flow/results/asap7/frw_slice/base/1_synth.v"
odb   = "build/flow/results/asap7/frw_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/frw_slice/base/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
reason = "scan chains are stitched after placement; scan_en is 0 in functional use"
