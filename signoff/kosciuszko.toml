include = "signoff/kosciuszko.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kosciuszko.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kosciuszko.shift.sdc"]

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# LAYOUT FILES
[files]
synth = "build/flow/synth/kosciuszko.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
# Scan shift bypasses the reset synchronizers, so the resets reach the clear pins straight from the ports.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronizers during scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable_q", "u_apb.commit_request_q", "u_apb.commit_ack_q", "u_apb.status_toggle_q", "u_apb.status_ack_q"]
reason = "level and toggle handshakes between pclk and clk, each through a sync_bit in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_width_q", "u_apb.held_height_q", "u_apb.held_lambda_q", "u_apb.held_clear_q"]
reason = "the committed configuration is held in pclk and copied into clk when the synchronized commit request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_status_q"]
reason = "the status snapshot is held in clk and copied into pclk when the synchronized status toggle arrives"

# POWER
[power]
mode = "func"
