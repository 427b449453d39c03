# ============================================================================
# resequencer_crossings.toml  Clock-domain crossings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Scan leaves the four clearing stages out of the chains, and no test mode
# bypasses them, so the reset schemes are searched in functional mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.meta_n", "u_core_reset_sync.sync_n"]
modes  = ["func"]
reason = "The core reset pin clears the two first stages of its synchronizer, which release it on clk_core."

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.meta_n", "u_reg_reset_sync.sync_n"]
modes  = ["func"]
reason = "The register reset pin clears the two first stages of its synchronizer, which release it on clk_reg."

# ----------------------------------------------------------------------------
# Handshake and status synchronizers
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_crossing.request", "u_read_crossing.request"]
to     = ["u_settings_crossing.u_request_sync.meta", "u_read_crossing.u_request_sync.meta"]
reason = "Four-phase requests into the core. Each is a level held until the acknowledge is seen."

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_crossing.ack", "u_read_crossing.ack"]
to     = ["u_settings_crossing.u_ack_sync.meta", "u_read_crossing.u_ack_sync.meta"]
reason = "Four-phase acknowledges back to the register domain. Each is a level held until the request falls."

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_crossing.settings_applied"]
to     = ["u_settings_crossing.u_applied_sync.meta"]
reason = "Core status level. It tells the register domain to send the settings again after a core reset."

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_reset_sync.reset_n"]
to     = ["u_register_alive_sync.meta"]
reason = "Register status level. The credit counter restarts at the default limit only while both domains are in reset."

# ----------------------------------------------------------------------------
# Data held stable under a synchronized qualifier
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_settings_crossing.bundle_enable", "u_settings_crossing.bundle_plane_timeout", "u_settings_crossing.bundle_reseq_timeout"]
to     = ["u_settings_crossing.applied_enable", "u_settings_crossing.applied_plane_timeout", "u_settings_crossing.applied_reseq_timeout"]
reason = "The settings bundle is loaded before the request rises and held until the acknowledge is seen. The core takes it only under apply, which follows the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_settings_crossing.bundle_enable", "u_settings_crossing.bundle_reseq_timeout", "u_settings_crossing.bundle_credit_limit"]
to     = ["u_merge.plane_enable", "u_merge.timeout_copy", "u_credit_counter.applied_limit", "u_credit_counter.count"]
reason = "The merge and the credit counter load their own copies of the held bundle with the same apply strobe. The counter adds the new limit minus the old only in that cycle."

[[crossing]]
scheme = "qualified"
from   = ["u_read_crossing.launch_address"]
to     = ["u_read_crossing.core_address"]
reason = "The read address is loaded before the request rises and held until the acknowledge is seen. The core takes it only on capture, which follows the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_read_crossing.data"]
to     = ["u_register_port.reg_rdata"]
reason = "The read data is loaded in the cycle the acknowledge rises and held until the next read. The register port takes it only when done, which follows the synchronized acknowledge."
