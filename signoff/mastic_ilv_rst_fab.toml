include = ["signoff/mastic_ilv.limits.toml"]
design = "eco/rst_fab/design.json"
patience = 4

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan, held off as in the release's configuration, so that the mutants check
# sets aside a mutant that shows only when a clock gate's test pin rises
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after the clock tree"

# Clock-domain crossings: the release's, and the copy flag of the ECO
[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_rst_sync.stage_n"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_fab"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_mc_rst_sync.stage_n"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_mc"

[[crossing]]
scheme = "synchroniser"
from = ["g_egress[*].u_fifo.write_gray"]
to = ["g_egress[*].u_fifo.u_sync_write.stage"]
gated_by = ["u_cpl_sync.mc_ack", "u_cpl_sync.u_sync_to_mc.out"]
reason = "Gray-coded write pointer of each egress FIFO into clk_mc, cleared by the memory side of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["g_egress[*].u_fifo.read_gray"]
to = ["g_egress[*].u_fifo.u_sync_read.stage"]
gated_by = ["g_egress[*].u_fifo.fab_clear"]
reason = "Gray-coded read pointer of each egress FIFO into clk_fab, cleared by the fabric side of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_sync.normal_gray", "u_cpl_sync.copy_gray"]
to = ["u_cpl_sync.u_sync_normal.stage", "u_cpl_sync.u_sync_copy.stage"]
gated_by = ["u_cpl_sync.fab_ack", "u_cpl_sync.mc_ack_s", "u_cpl_sync.mc_in_reset"]
reason = "Gray-coded completion counts of normal and copy requests into clk_fab, cleared by the fabric side of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_sync.fab_req", "u_cpl_sync.fab_ack"]
reason = "reset handshake flags from clk_fab into clk_mc"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_sync.mc_req", "u_cpl_sync.mc_ack"]
to = ["u_cpl_sync.mc_flags_meta"]
reason = "reset handshake flags from clk_mc into clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_sync.copy_busy"]
to = ["u_cpl_sync.u_sync_busy.stage"]
reason = "flag of the copy requests that the controllers hold, from clk_mc into clk_fab; one bit, read only by the wait flop after a fabric reset"
