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
  "u_copy/_18616_", "u_copy/_18617_", "u_copy/_18619_", "u_copy/_24876_", "u_copy/_24877_", "u_copy/_24990_",
  "u_copy/_24993_", "u_copy/_24994_", "u_copy/_24997_", "u_copy/_25001_", "u_copy/_25002_", "u_copy/_25003_",
  "u_copy/_25007_", "u_copy/_25010_", "u_copy/_25011_", "u_copy/_25012_", "u_copy/_25015_", "u_copy/_25018_",
  "u_copy/_25019_", "u_copy/_25022_", "u_copy/_25025_", "u_copy/_25026_", "u_copy/_25027_", "u_copy/_25031_",
  "u_copy/_25034_", "u_copy/_25035_", "u_copy/_25039_", "u_copy/_25043_", "u_copy/_25044_", "u_copy/_25045_",
  "u_copy/_25046_", "u_copy/_25047_", "u_copy/_25050_", "u_copy/_25053_", "u_copy/_25054_", "u_copy/_25057_",
  "u_copy/_25060_", "u_copy/_25061_", "u_copy/_25062_", "u_copy/_25065_", "u_copy/_25068_", "u_copy/_25069_",
  "u_copy/_25070_", "u_copy/_25073_", "u_copy/_25076_", "u_copy/_25077_", "u_copy/_25080_", "u_copy/_25083_",
  "u_copy/_25084_", "u_copy/_25085_", "u_copy/_25088_", "u_copy/_25091_", "u_copy/_25092_", "u_copy/_25095_",
  "u_copy/_25098_", "u_copy/_25099_", "u_copy/_25100_", "u_copy/_25101_", "u_copy/_25102_", "u_copy/_25107_",
  "u_copy/_25112_", "u_copy/_25113_", "u_copy/_25118_", "u_copy/_25123_", "u_copy/_25124_", "u_copy/_25125_",
  "u_copy/_25130_", "u_copy/_25135_", "u_copy/_25136_", "u_copy/_25137_", "u_copy/_25142_", "u_copy/_25147_",
  "u_copy/_25148_", "u_copy/_25153_", "u_copy/_25158_", "u_copy/_25159_", "u_copy/_25160_", "u_copy/_25165_",
  "u_copy/_25170_", "u_copy/_25171_", "u_copy/_25176_", "u_copy/_25181_", "u_copy/_25182_", "u_copy/_25183_",
  "u_copy/_25184_", "u_copy/_25185_", "u_copy/_25188_", "u_copy/_25191_", "u_copy/_25192_", "u_copy/_25195_",
  "u_copy/_25198_", "u_copy/_25199_", "u_copy/_25200_", "u_copy/_25203_", "u_copy/_25206_", "u_copy/_25207_",
  "u_copy/_25208_", "u_copy/_25211_", "u_copy/_25214_", "u_copy/_25215_", "u_copy/_25218_", "u_copy/_25221_",
  "u_copy/_25222_", "u_copy/_25223_", "u_copy/_25226_", "u_copy/_25229_", "u_copy/_25230_", "u_copy/_25233_",
  "u_copy/_25236_", "u_copy/_25237_", "u_copy/_25238_", "u_copy/_25239_", "u_copy/_25240_", "u_copy/_25244_",
  "u_copy/_25248_", "u_copy/_25249_", "u_copy/_25254_", "u_copy/_25258_", "u_copy/_25259_", "u_copy/_25260_",
  "u_copy/_25264_", "u_copy/_25268_", "u_copy/_25269_", "u_copy/_25270_", "u_copy/_25274_", "u_copy/_25278_",
  "u_copy/_25279_", "u_copy/_25283_", "u_copy/_25287_", "u_copy/_25288_", "u_copy/_25289_", "u_copy/_25293_",
  "u_copy/_25296_", "u_copy/_25297_", "u_copy/_25300_", "u_copy/_25305_", "u_copy/_25306_", "u_copy/_25307_",
  "u_copy/_25308_", "u_copy/_25309_", "u_copy/_25312_", "u_copy/_25315_", "u_copy/_25316_", "u_copy/_25319_",
  "u_copy/_25322_", "u_copy/_25323_", "u_copy/_25324_", "u_copy/_25327_", "u_copy/_25330_", "u_copy/_25331_",
  "u_copy/_25332_", "u_copy/_25335_", "u_copy/_25338_", "u_copy/_25339_", "u_copy/_25342_", "u_copy/_25345_",
  "u_copy/_25346_", "u_copy/_25347_", "u_copy/_25350_", "u_copy/_25353_", "u_copy/_25354_", "u_copy/_25357_",
  "u_copy/_25360_", "u_copy/_25361_", "u_copy/_25362_", "u_copy/_25363_", "u_copy/_25364_", "u_copy/_25368_",
  "u_copy/_25371_", "u_copy/_25372_", "u_copy/_25376_", "u_copy/_25381_", "u_copy/_25382_", "u_copy/_25383_",
  "u_copy/_25387_", "u_copy/_25392_", "u_copy/_25393_", "u_copy/_25394_", "u_copy/_25399_", "u_copy/_25404_",
  "u_copy/_25405_", "u_copy/_25410_", "u_copy/_25414_", "u_copy/_25415_", "u_copy/_25416_", "u_copy/_25420_",
  "u_copy/_25424_", "u_copy/_25425_", "u_copy/_25430_", "u_copy/_25434_", "u_copy/_25435_", "u_copy/_25436_",
  "u_copy/_25437_", "u_copy/_25438_", "u_copy/_25442_", "u_copy/_25445_", "u_copy/_25446_", "u_copy/_25449_",
  "u_copy/_25452_", "u_copy/_25453_", "u_copy/_25454_", "u_copy/_25457_", "u_copy/_25460_", "u_copy/_25461_",
  "u_copy/_25462_", "u_copy/_25465_", "u_copy/_25468_", "u_copy/_25469_", "u_copy/_25472_", "u_copy/_25475_",
  "u_copy/_25476_", "u_copy/_25477_", "u_copy/_25480_", "u_copy/_25483_", "u_copy/_25484_", "u_copy/_25487_",
  "u_copy/_25490_", "u_copy/_25491_", "u_copy/_25492_", "u_copy/_25493_", "u_copy/_25494_", "u_copy/_26519_",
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

[[allow]]
what = "constant_output"
names = ["cpwr_id[9]"]
reason = "the epoch bit of a copy tag is 0 in every copy write"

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
