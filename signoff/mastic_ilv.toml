include = ["signoff/mastic_ilv.limits.toml", "signoff/mastic_ilv.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Clock-domain crossings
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

# Ports that the design ignores or ties, as the interface defines them
[[allow]]
what = "unread_input"
names = ["req0_desc[0]", "req0_desc[1]", "req0_desc[2]", "req0_desc[3]", "req0_desc[4]", "req1_desc[0]", "req1_desc[1]", "req1_desc[2]", "req1_desc[3]", "req1_desc[4]"]
reason = "address bits below the 32 B beat, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["req0_desc[55]", "req1_desc[55]"]
reason = "cmd bit 3, reserved for the copy engine and forced to 0"

[[allow]]
what = "unread_input"
names = ["cprd_id[4]", "cprd_id[5]", "cprd_id[6]", "cprd_id[7]", "cprd_id[8]"]
reason = "the entry field of a copy tag, which copy reads carry as 0 and the read-data path does not check"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are decoded alike; only htrans[1] selects a transfer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after the clock tree"


# Hand-off views, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/mastic_ilv.lef"
built = "build/flow/views/mastic_ilv.lef"

[[rebuilt]]
committed = "views/mastic_ilv_*.lib"
built = "build/flow/views/mastic_ilv_*.lib"
