# ==========================================================================
# hau_common.toml : macros, scan and crossings of every level of hau
# ==========================================================================

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into two-flop reset synchronizers alone: rst_n into the core's and into the ring's view of the core reset, ring_rst_n into the ring's"

# Reset synchronizers stay out of the chains, so shift sees the same structure
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are not scan flops and keep their asynchronous reset in scan shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.settings_request", "u_settings.u_settings_request_sync.second_stage"]
reason = "four-phase request and acknowledge of the settings transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.status_request", "u_settings.u_status_request_sync.second_stage"]
reason = "four-phase request and acknowledge of the status transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_settings.shadow"]
reason = "settings shadow, held from the update until the acknowledge returns and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_settings.snapshot"]
reason = "status snapshot, held while its request is high and captured on the synchronized request"
