# ============================================================================
# plane_slice.toml  Sign-off configuration of the plane slice
# ============================================================================

include = "signoff/plane_slice.limits.toml"
design  = "designs/plane_slice.json"

[files]
synth = "build/plane_slice/synth/plane_slice.v"
def   = "build/plane_slice/final/6_final.def"
gds   = "build/plane_slice/final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/plane_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plane_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Port budgets of the slice, from its worst placement at the top
# ----------------------------------------------------------------------------

# Merge outputs, the link state and the drop count, ahead of the plane
# link so that link_failed takes its own entry
[[timing.port]]
name      = "head_ready*"
output_ns = [-0.045, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

[[timing.port]]
name      = "rd_*"
output_ns = [-0.045, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

[[timing.port]]
name      = "evt_*"
output_ns = [-0.045, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

[[timing.port]]
name      = "link_failed"
output_ns = [-0.045, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

[[timing.port]]
name      = "drop"
output_ns = [-0.045, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

# Plane link, from the die-edge pin through the channel
[[timing.port]]
name     = "link_*"
modes    = ["func"]
input_ns = [-0.01, 0.7]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "link_*"
modes    = ["shift"]
input_ns = [-0.01, 2.15]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Merge requests, advances and syncs
[[timing.port]]
name     = "req_*"
input_ns = [0.02, 0.665]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "adv_*"
input_ns = [0.02, 0.665]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "sync_*"
input_ns = [0.02, 0.665]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "phase*"
input_ns = [0.02, 0.665]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Descriptor address, which has two cycles at the top in functional mode
# and one in the slice
[[timing.port]]
name     = "desc_addr*"
modes    = ["shift"]
input_ns = [0.02, 0.985]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Scan chains in shift mode, from the previous slice's lockup latch
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.495]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.24]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

# Scan data in functional mode, where the chain still has a setup check
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.02, 0.65]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

# Descriptor data in one cycle
[[timing.port]]
name      = "desc_data*"
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 31.0

# Descriptor address in functional mode, which has two cycles at the top
[[timing.port]]
name     = "desc_addr*"
modes    = ["func"]
input_ns = [0.02, 0.65]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Settings, reset and plane number
[[timing.port]]
name     = "cfg_timeout*"
input_ns = [0.02, 0.65]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.02, 0.65]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "plane_id*"
input_ns = [0.02, 0.65]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# Clock and test pins
[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the end of each chain, so that chains can run through the slices in plane order"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no asynchronous reset to bypass and its clock gates take scan_en as their test enable, so test mode is read only at the top; the port keeps the slices' test interface the same as the top's"
