include = "signoff/fde.limits.toml"
design = "design.json"
# The whole run on this die takes about an hour; tools get twice their own time
patience = 2
# clk_axi is divided from the core PLL with aligned edges, and the
# constraints time the two together
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

# every port in scan shift, a quarter period from clk_scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains"

# The kit's extra rules take over an hour on this die; the release run keeps them
[decks]
extra_rules = false

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers sit at word-aligned addresses, so the byte offset bits are not decoded"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_chip_in.groups_gray", "u_chip_in.waddr_gray", "u_sym_fifo.read_gray", "u_sym_fifo.write_gray"]
reason = "Gray counts: complete windows and written words to the core, FIFO pointers both ways, each bit bounded by the constraints"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.chip_toggle", "u_clkrst.sym_toggle"]
reason = "clock monitor toggles, sampled on clk_axi to tell a stopped clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.chip_request_n"]
reason = "the chip domain's soft and BIST reset request, taken to clk_chip before it clears the domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_fifo.start_step[2]"]
reason = "the read side's run flag, which the core sees before it trusts the read pointer again"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "u_clkrst.chip_release", "u_clkrst.sym_release", "u_clkrst.u_chip_reset.sync_n", "u_clkrst.u_sym_reset.sync_n"]
reason = "power-on reset and the release flags of the chip and symbol domains on clk_axi, which clear each domain asynchronously and are released through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sym_fifo.g_word[*].stored"]
to = ["u_sym_fifo.u_skid.out_data", "u_sym_fifo.u_skid.spare_data"]
reason = "FIFO words, selected on clk_sym by the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_chip_in.slot"]
to = ["u_sched.status_code", "u_sched.status_continuous"]
reason = "window descriptors: a slot is written at the first word of its group and not again for three more groups, and the scheduler acts on the sampled value only once the synchronized window count shows the group complete and three settle cycles have passed"

[[crossing]]
scheme = "static"
from = ["u_regs.code_phase"]
to = ["u_chip_in.code_index"]
reason = "code phase register, loaded into the chip domain only while that domain is held and not running"

# The valid pipeline of the weight unit is an unpacked array indexed from 1
# (valid_q [1:STAGE_WRITE]). Synthesis names its registers 1 to 12 and the RTL
# check's reader 0 to 11, so the check pairs each stage with its neighbour.
# The equivalence proof of the placed netlist against the RTL covers them.
[[retimed]]
registers = ["u_weight.valid_q"]
reason = "synthesis and the RTL check number the stages of valid_q [1:STAGE_WRITE] from different bases; the equivalence proof against the RTL covers them"
