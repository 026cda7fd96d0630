# ----------------------------------------------------------------------
# rmu.toml : sign-off configuration of the remap unit, stepping A
# ----------------------------------------------------------------------

include = "signoff/rmu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/rmu/1_synth.v"
odb   = "build/rmu/final.odb"
gds   = "build/rmu/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/rmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/rmu_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships an empty stub for this macro, so the project's own model stands in
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"
