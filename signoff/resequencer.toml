# ============================================================================
# resequencer.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/resequencer.limits.toml", "signoff/resequencer_crossings.toml", "signoff/resequencer_power.toml"]
design  = "design.json"

# The constraint audit of one mode took 57 minutes (shift at SS) and another
# had not ended after 60 (func at SS), the time-out at the default patience
# of 3, in the whole run of run 14. 6 doubles every time-out.
patience = 6

[files]
synth = "build/resequencer/synth/resequencer.v"
def   = "build/resequencer/final/6_final.def"
gds   = "build/resequencer/final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/resequencer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/resequencer_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "plane_slice"
lef  = "build/plane_slice/abstract/plane_slice.lef"
gds  = "build/plane_slice/final/6_final.gds"
lib  = { slow = "build/plane_slice/abstract/plane_slice_ss.lib", typical = "build/plane_slice/abstract/plane_slice_tt.lib", fast = "build/plane_slice/abstract/plane_slice_ff.lib" }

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
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the team
# ----------------------------------------------------------------------------

# Scan ports in functional mode carry no data; a small outside delay keeps
# the chains constrained
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Functional ports in shift mode, where both clocks run at 200 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3"]
reason = "lockup latch at the end of each of the top's own chains, which leave the block on a clock tree that is not balanced against it"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the four read-write registers are 16 bits each and form the 64-bit settings bundle (interface document, section 2.3), so the upper half of the write data is not read"
