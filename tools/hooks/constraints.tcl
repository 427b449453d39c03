# ============================================================================
# constraints.tcl  laypnr settings read after the constraints
# ============================================================================

# The repairs' cures of nets that switching neighbours throw buffer every
# wire into or over the slices, which no limit asks for: at the top's
# global route they added 39,107 buffers and overflowed, against 144 buffers
# and one crowded gcell edge without them.
set_signoff_parts -noise_cures 0
