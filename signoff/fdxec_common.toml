# ------------------------------------------------------------------------------
# fdxec_common.toml
# Sign-off settings shared by both speed grades
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flops become scan flops after the floorplan and are stitched after
# placement, so the chains exist in the layout alone.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout, and scan_en is 0 in functional operation"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "raw core reset into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.meta"]
reason = "raw APB reset into its two-stage reset synchronizer"

# Handshake bits and status flags of the four-phase crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_valid", "u_apb.ack_valid", "u_apb.cfg_lost", "u_core_reset_sync.rst_n"]
reason = "request, acknowledge, lost-configuration flag and synchronized core reset, each through a two-stage synchronizer"

# Request words, held from the rise of the request until the acknowledge
[[crossing]]
scheme   = "qualified"
from     = ["u_apb.request_op", "u_apb.request_field", "u_apb.request_tone", "u_apb.request_data"]
gated_by = ["u_apb.u_request_sync.sync_out"]
reason   = "taken by the core only on the synchronized request"

# Response words, held from the rise of the acknowledge until the request falls
[[crossing]]
scheme   = "qualified"
from     = ["u_apb.ack_rdata", "u_apb.ack_abort"]
gated_by = ["u_apb.u_status_sync.sync_out"]
reason   = "taken by the APB side only on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sb_cmd_data[0]", "sb_cmd_data[1]", "sb_cmd_data[2]", "sb_cmd_data[3]", "sb_cmd_data[4]", "sb_cmd_data[5]"]
reason = "the common phase indexes the phase table by its bits 15 to 6 alone"

[[allow]]
what   = "unread_input"
names  = ["ref_data[31]"]
reason = "the reference's last flag: tones are joined by their first flags, and the receive stream's last flag ends the symbol"
