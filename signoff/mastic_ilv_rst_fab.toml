include = ["signoff/mastic_ilv.limits.toml"]
design = "eco/rst_fab/design.json"
patience = 4

# The ECO's start is release 1.1's final database; eco_start = "build/r18_start/6_final.odb"
# on the command line (-D) names a copy of another build's.
[vars]
eco_start = "build/flow/6_final.odb"

# The patched RTL's synthesis, and the ECO's final layout (make eco_synth, make eco_rst_fab)
[files]
synth = "build/eco_rst_fab/synth/1_synth.v"
odb = "build/eco_rst_fab/6_final.odb"
gds = "build/eco_rst_fab/6_final.gds"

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

# Functional ECO on the routed start database: only the patch's cells, the fill
# around them and the swept gates may differ. The swept names are those of the
# cone of build/r18_start (a copy of backend-18's final database), and are drawn
# again from the cone report when the start is release 1.1's final database.
[frozen]
start = "$eco_start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the 22 new registers, each on the nearest ungated clock leaf of its tree
  "u_cpl_sync/copy_take*", "u_cpl_sync/copy_held*", "u_cpl_sync/copy_busy*", "u_cpl_sync/u_sync_busy/*", "u_cpl_sync/copy_wait*", "u_regs/status_view[4]*",
  # gates of the old cones that the rewired register inputs leave without a load (swept)
  "u_copy/_18616_", "u_copy/_18617_", "u_copy/_18619_", "u_copy/_24876_", "u_copy/_24877_", "u_copy/_26519_",
  "u_migctl/_11806_", "u_migctl/_11812_", "u_migctl/_11815_", "u_migctl/_11817_", "u_migctl/_21196_", "u_migctl/_21197_",
  "u_migctl/_21198_", "u_migctl/_21199_", "u_migctl/_21200_", "u_migctl/_21201_", "u_migctl/_21202_", "u_migctl/_21203_",
  "u_migctl/_21205_", "u_migctl/_21207_", "u_migctl/_21208_", "u_migctl/_21209_", "u_migctl/_21210_", "u_migctl/_21211_",
  "u_migctl/_21212_", "u_migctl/_21213_", "u_migctl/_21214_", "u_migctl/_21216_", "u_migctl/_21218_", "u_migctl/_21314_",
  "u_migctl/_21315_", "u_migctl/_21316_", "u_migctl/_21317_", "u_migctl/_21318_", "u_migctl/_21669_", "u_migctl/_21671_",
  "u_migctl/_21672_", "u_migctl/_21673_", "u_migctl/_21674_", "u_migctl/_22112_", "u_migctl/_22113_", "u_migctl/_22127_",
  "u_migctl/wire9307", "u_migctl/wire9308", "u_regs/_3937_", "u_regs/_3938_", "u_regs/_3939_", "u_regs/_3940_",
  "u_regs/_3943_", "u_regs/_3944_", "u_regs/_3946_", "u_regs/_3947_", "u_regs/_3948_", "u_regs/_3949_",
  "u_regs/_3950_", "u_sampler/_2754_", "u_sampler/_2782_",
]
reason = "rst_fab ECO: new registers and the gates of their cones are added, each new register joins the nearest clock leaf of its tree and a scan chain, the gates that only the old cones used are swept, and fill is laid again where the new cells went"

# ECO figures, bounded from the cone of the patched synthesis before the ECO ran
# (flow/scripts/eco_cones.py on the start database; the derivation is in the ECO's
# layout note, under Goals)
[[goal]]
figure = "cells_added"
max = 301

[[goal]]
figure = "cells_removed"
max = 57

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 538

# The ECO's hand-off views, committed under views/eco_rst_fab/ and rebuilt by make eco_views
[[rebuilt]]
committed = "views/eco_rst_fab/mastic_ilv.lef"
built = "build/eco_rst_fab/views/mastic_ilv.lef"

[[rebuilt]]
committed = "views/eco_rst_fab/mastic_ilv_*.lib"
built = "build/eco_rst_fab/views/mastic_ilv_*.lib"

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
