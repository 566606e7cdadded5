# ============================================================================
# sugarbird_axe.common.toml: macros, scan and crossings of every configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted at layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_out"]
stage  = "layout"
reason = "scan flops, chains and the scan-out gates are inserted after placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every transfer alike, so burst and protection attributes are not used"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a sequential transfer is served as a non-sequential one, so only the top bit of the transfer type is read"

# The spare cells (spare_*) need no entry. Their inputs are tied low and their
# outputs are open, so the structure check finds no constant output there,
# and an entry that matches no finding fails the check.

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ahb_hresetn", "test_rst_n"]
reason = "each raw reset enters a two-stage synchronizer in its own domain, and test_rst_n also clears the START request ahead of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.req_q", "u_config.ack_q", "u_mbist.done", "u_mbist.fail", "u_mbist.running", "u_test.run_toggle"]
reason = "request and acknowledge levels of the AHB handshake, the BIST status levels read at the test register port, and the run toggle, which flips once a run and holds for the run's 2,577 cycles"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_test.start_q"]
gated_by = ["u_test.port_rst"]
reason   = "START level of the test register port; the port reset clears it ahead of the first stage, and START is low whenever the port reset falls"

[[crossing]]
scheme = "other"
from   = ["u_test.port_rst"]
to     = ["u_test.u_start_sync.meta"]
reason = "the port reset only clears START ahead of its synchronizer: it rises while START may be high, which ends the request, and falls two shift_clk0 edges after START was cleared"

[[crossing]]
scheme = "qualified"
from   = ["u_config.addr_q", "u_config.write_q", "u_config.req_wdata", "u_config.g_staging[*].word"]
reason = "held from the request until its acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.resp_data", "u_config.resp_error"]
reason = "held by the core from the acknowledge until the next request, and taken by the AHB side only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.sig"]
reason = "the signature changes only while DONE is low, and the test register port takes it ANDed with the synchronized DONE"
