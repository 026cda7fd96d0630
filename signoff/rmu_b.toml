# ----------------------------------------------------------------------
# rmu_b.toml : sign-off configuration of the remap unit, stepping B
# ----------------------------------------------------------------------

include = "signoff/rmu_b.limits.toml"
design  = "design.json"
patience = 4

# Stepping B changes no logic, so its final netlist is compared with
# stepping A's synthesized netlist.
[files]
synth = "build/rmu/1_synth.v"
odb   = "build/rmu_b/final.odb"
gds   = "build/rmu_b/final.gds"

# ----------------------------------------------------------------------
# Frozen since stepping A
# ----------------------------------------------------------------------

[frozen]
start  = "build/rmu/final.odb"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "stepping B only sizes cells and adds buffers on data nets to meet its transition and hold limits"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/rmu_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/rmu_b_shift.sdc"]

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

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.gen_ptr_sync[*].u_read_ptr_sync.d_reg", "u_fifo.gen_ptr_sync[*].u_write_ptr_sync.d_reg", "u_fifo.read_open_reg"]
reason = "Gray read and write pointers of the request FIFO, and the read side's open level, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fifo.u_fabric_reset_read.first_stage_reg", "u_fifo.u_fabric_reset_read.second_stage_reg", "u_fifo.u_fabric_reset_write.first_stage_reg", "u_fifo.u_fabric_reset_write.second_stage_reg"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage_reg", "u_core_reset.second_stage_reg", "u_fifo.u_core_reset_write.first_stage_reg", "u_fifo.u_core_reset_write.second_stage_reg"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.gen_entry[*].word[*]_reg"]
reason = "a FIFO word is read only after the synchronized Gray write pointer has passed it"
