include = "signoff/fde.limits.toml"
# Release 2.1 is release 2.0 with two scheduling and reset repairs, on a new
# layout with the same outline and pins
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

# The chip's top is routed to release 1.5's abstract, so the outline, the
# notch and every pin stay where release 1.5 has them
[frozen]
start = "build/release-1.5/build/metal2/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 is a new layout that the chip's top takes without change: same die, notch, pins, pin order and pin shapes as releases 1.5 and 2.0"

# A quarter below release 1.5's 91.2 mW at the same workload
[[goal]]
figure = "power_mw"
max = 68

# Release 1.3's settling planted in the scheduler: the unit run long_down must fail
[[fault]]
name = "release_1_3_scheduler"
patch = "tests/faults/sched_settling_1_3.patch"
command = "make unit UNIT_FLAGS=core"
says = "FAIL  sched_standins/long_down"

# Release 1.4's count of turns planted in the scheduler: it takes turns after a
# halt that the controller never saw, and the withdrawal unit run must fail
[[fault]]
name = "release_1_4_scheduler"
patch = "tests/faults/sched_turns_1_4.patch"
command = "make unit UNIT_FLAGS=core"
says = "FAIL  sched_standins/long_withdraw"

# The single-port 512x32 wrappers' port gate closed one edge early: the
# locked bench must see the read data that are never taken
[[fault]]
name = "port_gate_early"
patch = "tests/faults/gate_late.patch"
fails = "bench"

# A pilot pass allowed at any time before the inverse pass waits, as in
# release 2.0: the scheduler's assertion fails the locked backpressure run,
# and the latency runs see windows over 2,800 cycles. Sign-off's bench check
# runs the locked bench alone, so the extra benches run through make.
[[fault]]
name = "pilot_any_time"
patch = "tests/faults/pilot_any_time.patch"
fails = "bench"

[[fault]]
name = "pilot_any_time_latency"
patch = "tests/faults/pilot_any_time.patch"
command = "make latency-runs"
says = "cycles from its last chip to its last symbol, 2800 allowed"

# A pilot pass allowed one cycle later than the scheduling order permits: the
# gap_edge run whose pilot pass becomes due 542 cycles after the received pass
# must see the inverse pass held back
[[fault]]
name = "pilot_latest_542"
patch = "tests/faults/pilot_latest_542.patch"
command = "make latency-runs"
says = "fail: latency run gap_edge:70"

# The symbol domain's reset asserted straight from its clk_axi request flag,
# as in release 2.0: the symbol port run must see the port change off clk_sym
[[fault]]
name = "symbol_reset_on_clk_axi"
patch = "tests/faults/symbol_reset_on_clk_axi.patch"
command = "make sym-port-runs"
says = "symbol port off clk_sym"

# The long core stop takes 1,026 groups, about 10 s of simulation, so it runs
# beside the bench's twelve runs
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb.sv"]
plusargs = ["+test=long_stop"]
timescale = "1ns/1ps"

# An AXI soft reset in the last tenth of the same long stop, so that a count
# cleared by the reset would give no turn
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb.sv"]
plusargs = ["+test=axi_reset_stop"]
timescale = "1ns/1ps"

# Stops of 1,024 and 2,048 groups released as a group completes, so that the
# distance steps from 1,023 to 0 during the settling cycles
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb.sv"]
plusargs = ["+test=long_phase"]
timescale = "1ns/1ps"

# Requests withdrawn around the clk_axi edge at which the scheduler halts,
# after a stop of 513 groups; make stop-runs shows with a probe that one of
# them meets that edge
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb.sv"]
plusargs = ["+test=withdraw"]
timescale = "1ns/1ps"

# Extra benches, run by sign-off's mutants and coverage (and make
# latency-runs, make sym-port-runs).
# Retunes at 56 to 91 chips into the next group that resume as soon as the
# chip domain runs, and the same at the next group of the old grid
[[extra_bench]]
top = "fde_tb_latency"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb_latency.sv"]
plusargs = ["+test=retune", "+test=retune_next"]
timescale = "1ns/1ps"

# chip_valid gaps of 120 to 150 chip periods after a group's last chip, and a
# chip restart behind a backlog of two windows after a core stop
[[extra_bench]]
top = "fde_tb_latency"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb_latency.sv"]
plusargs = ["+test=gap", "+test=backlog"]
timescale = "1ns/1ps"

# Gaps of 69 and 70 chip periods, which bring the next window's pilot pass to
# 541 and 542 cycles after a received pass with its spectrum pending
[[extra_bench]]
top = "fde_tb_latency"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_bist.sv", "tb/fde_tb_latency.sv"]
plusargs = ["+test=gap_edge +gap=69", "+test=gap_edge +gap=70"]
timescale = "1ns/1ps"

# Symbol soft resets and clk_sym gaps of 8 to 12 clk_axi cycles across
# windows' transfers, with clk_sym drifting against clk_axi: the port may
# change only at a clk_sym edge
[[extra_bench]]
top = "fde_tb_sym_port"
files = ["tb/fde_tb_axi.sv", "tb/fde_tb_line.sv", "tb/fde_tb_decoder.sv", "tb/fde_tb_sym_port.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fde_capture.sdc"]

# every port in scan shift and capture, a quarter period from clk_scan
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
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

# The kit's extra rules take over an hour on this die. A release run of over
# 10,000 cells leaves them out too, so they run alone in make drc-extra.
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

[[allow]]
what = "unread_input"
names = ["axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "the widest writable register is SEED (bits 17:0) since NOISE_INIT was retired, so the upper write data and the fourth byte strobe are not stored"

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
from = ["u_chip_in.groups"]
to = ["u_clkrst.u_sync_parity.meta"]
reason = "lowest bit of the complete-group count, which the stop controller counts on clk_axi while the scheduler is idle; it changes once a group, at least 23 us apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_chip_in.descriptor_valid"]
reason = "first-word flag of the group being filled, cleared by the chip-domain reset; the core takes that group as started only with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.chip_request_n"]
reason = "the chip domain's soft and BIST reset request, taken to clk_chip before it clears the domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.sym_release"]
reason = "the symbol domain's reset request, soft reset or clock monitor, taken to clk_sym, whose synchronizer output is the domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_fifo.start_step[2]"]
reason = "the read side's run flag, which the core sees before it trusts the read pointer again"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "u_clkrst.chip_release", "u_clkrst.u_chip_reset.sync_n", "u_clkrst.u_sym_reset.q"]
reason = "power-on reset and the chip domain's release flag on clk_axi, which clear the chip domain asynchronously and are released through its reset synchronizer, and the symbol domain's reset, the output of its clk_sym synchronizer, as the clk_axi status and the FIFO's run flag see it"

[[crossing]]
scheme = "qualified"
from = ["u_sym_fifo.g_word[*].stored"]
to = ["u_sym_fifo.u_skid.out_data", "u_sym_fifo.u_skid.spare_data"]
reason = "FIFO words, selected on clk_sym by the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_chip_in.slot"]
to = ["u_sched.status_code", "u_sched.status_continuous", "u_sched.next_code", "u_sched.next_continuous"]
reason = "window descriptors of window n and n + 1: a slot is written at the first word of its group and not again for three more groups, and the scheduler acts on the sampled value only once the synchronized counts show the group started (after a chip-domain release also the first-word flag, two registers after its synchronizer) or complete; the bench asserts at every jump and pass start that the slot has not changed for four cycles"

[[crossing]]
scheme = "static"
from = ["u_regs.code_phase"]
to = ["u_chip_in.code_index"]
reason = "code phase register, loaded into the chip domain only while that domain is held and not running"

# Static IR drop, fed where the chip's TopMetal2 straps cross the block's pins
[power]
# Generated by scripts/power_sources.py from build/flow/6_final.def. Chip TopMetal2 straps 10 um
# wide, VDD and VSS in turn every 100 um from 50 um above the south edge
sources.VDD = [
    ["TopMetal1", 66.76, 50.00],
    ["TopMetal1", 142.36, 50.00],
    ["TopMetal1", 217.96, 50.00],
    ["TopMetal1", 293.56, 50.00],
    ["TopMetal1", 369.16, 50.00],
    ["TopMetal1", 444.76, 50.00],
    ["TopMetal1", 520.36, 50.00],
    ["TopMetal1", 595.96, 50.00],
    ["TopMetal1", 671.56, 50.00],
    ["TopMetal1", 747.16, 50.00],
    ["TopMetal1", 822.76, 50.00],
    ["TopMetal1", 898.36, 50.00],
    ["TopMetal1", 973.96, 50.00],
    ["TopMetal1", 1049.56, 50.00],
    ["TopMetal1", 1125.16, 50.00],
    ["TopMetal1", 1200.76, 50.00],
    ["TopMetal1", 1276.36, 50.00],
    ["TopMetal1", 1351.96, 50.00],
    ["TopMetal1", 1427.56, 50.00],
    ["TopMetal1", 1503.16, 50.00],
    ["TopMetal1", 1578.76, 50.00],
    ["TopMetal1", 1654.36, 50.00],
    ["TopMetal1", 1729.96, 50.00],
    ["TopMetal1", 1805.56, 50.00],
    ["TopMetal1", 1881.16, 50.00],
    ["TopMetal1", 1956.76, 50.00],
    ["TopMetal1", 2032.36, 50.00],
    ["TopMetal1", 2107.96, 50.00],
    ["TopMetal1", 2183.56, 50.00],
    ["TopMetal1", 2259.16, 50.00],
    ["TopMetal1", 2334.76, 50.00],
    ["TopMetal1", 2410.36, 50.00],
    ["TopMetal1", 2485.96, 50.00],
    ["TopMetal1", 2561.56, 50.00],
    ["TopMetal1", 2637.16, 50.00],
    ["TopMetal1", 66.76, 250.00],
    ["TopMetal1", 142.36, 250.00],
    ["TopMetal1", 217.96, 250.00],
    ["TopMetal1", 293.56, 250.00],
    ["TopMetal1", 369.16, 250.00],
    ["TopMetal1", 444.76, 250.00],
    ["TopMetal1", 520.36, 250.00],
    ["TopMetal1", 595.96, 250.00],
    ["TopMetal1", 671.56, 250.00],
    ["TopMetal1", 747.16, 250.00],
    ["TopMetal1", 822.76, 250.00],
    ["TopMetal1", 898.36, 250.00],
    ["TopMetal1", 973.96, 250.00],
    ["TopMetal1", 1049.56, 250.00],
    ["TopMetal1", 1125.16, 250.00],
    ["TopMetal1", 1200.76, 250.00],
    ["TopMetal1", 1276.36, 250.00],
    ["TopMetal1", 1351.96, 250.00],
    ["TopMetal1", 1427.56, 250.00],
    ["TopMetal1", 1503.16, 250.00],
    ["TopMetal1", 1578.76, 250.00],
    ["TopMetal1", 1654.36, 250.00],
    ["TopMetal1", 1729.96, 250.00],
    ["TopMetal1", 1805.56, 250.00],
    ["TopMetal1", 1881.16, 250.00],
    ["TopMetal1", 1956.76, 250.00],
    ["TopMetal1", 2032.36, 250.00],
    ["TopMetal1", 2107.96, 250.00],
    ["TopMetal1", 2183.56, 250.00],
    ["TopMetal1", 2259.16, 250.00],
    ["TopMetal1", 2334.76, 250.00],
    ["TopMetal1", 2410.36, 250.00],
    ["TopMetal1", 2485.96, 250.00],
    ["TopMetal1", 2561.56, 250.00],
    ["TopMetal1", 2637.16, 250.00],
    ["TopMetal1", 66.76, 450.00],
    ["TopMetal1", 142.36, 450.00],
    ["TopMetal1", 217.96, 450.00],
    ["TopMetal1", 293.56, 450.00],
    ["TopMetal1", 369.16, 450.00],
    ["TopMetal1", 444.76, 450.00],
    ["TopMetal1", 520.36, 450.00],
    ["TopMetal1", 595.96, 450.00],
    ["TopMetal1", 671.56, 450.00],
    ["TopMetal1", 747.16, 450.00],
    ["TopMetal1", 822.76, 450.00],
    ["TopMetal1", 898.36, 450.00],
    ["TopMetal1", 973.96, 450.00],
    ["TopMetal1", 1049.56, 450.00],
    ["TopMetal1", 1125.16, 450.00],
    ["TopMetal1", 1200.76, 450.00],
    ["TopMetal1", 1276.36, 450.00],
    ["TopMetal1", 1351.96, 450.00],
    ["TopMetal1", 1427.56, 450.00],
    ["TopMetal1", 1503.16, 450.00],
    ["TopMetal1", 1578.76, 450.00],
    ["TopMetal1", 1654.36, 450.00],
    ["TopMetal1", 1729.96, 450.00],
    ["TopMetal1", 1805.56, 450.00],
    ["TopMetal1", 1881.16, 450.00],
    ["TopMetal1", 1956.76, 450.00],
    ["TopMetal1", 2032.36, 450.00],
    ["TopMetal1", 2107.96, 450.00],
    ["TopMetal1", 2183.56, 450.00],
    ["TopMetal1", 2259.16, 450.00],
    ["TopMetal1", 2334.76, 450.00],
    ["TopMetal1", 2410.36, 450.00],
    ["TopMetal1", 2485.96, 450.00],
    ["TopMetal1", 2561.56, 450.00],
    ["TopMetal1", 2637.16, 450.00],
    ["TopMetal1", 66.76, 650.00],
    ["TopMetal1", 142.36, 650.00],
    ["TopMetal1", 217.96, 650.00],
    ["TopMetal1", 293.56, 650.00],
    ["TopMetal1", 369.16, 650.00],
    ["TopMetal1", 444.76, 650.00],
    ["TopMetal1", 520.36, 650.00],
    ["TopMetal1", 595.96, 650.00],
    ["TopMetal1", 671.56, 650.00],
    ["TopMetal1", 747.16, 650.00],
    ["TopMetal1", 822.76, 650.00],
    ["TopMetal1", 898.36, 650.00],
    ["TopMetal1", 973.96, 650.00],
    ["TopMetal1", 1049.56, 650.00],
    ["TopMetal1", 1125.16, 650.00],
    ["TopMetal1", 1200.76, 650.00],
    ["TopMetal1", 1276.36, 650.00],
    ["TopMetal1", 1351.96, 650.00],
    ["TopMetal1", 1427.56, 650.00],
    ["TopMetal1", 1503.16, 650.00],
    ["TopMetal1", 1578.76, 650.00],
    ["TopMetal1", 1654.36, 650.00],
    ["TopMetal1", 1729.96, 650.00],
    ["TopMetal1", 1805.56, 650.00],
    ["TopMetal1", 1881.16, 650.00],
    ["TopMetal1", 1956.76, 650.00],
    ["TopMetal1", 2032.36, 650.00],
    ["TopMetal1", 2107.96, 650.00],
    ["TopMetal1", 2183.56, 650.00],
    ["TopMetal1", 2259.16, 650.00],
    ["TopMetal1", 2334.76, 650.00],
    ["TopMetal1", 2410.36, 650.00],
    ["TopMetal1", 2485.96, 650.00],
    ["TopMetal1", 2561.56, 650.00],
    ["TopMetal1", 2637.16, 650.00],
    ["TopMetal1", 66.76, 850.00],
    ["TopMetal1", 142.36, 850.00],
    ["TopMetal1", 217.96, 850.00],
    ["TopMetal1", 293.56, 850.00],
    ["TopMetal1", 369.16, 850.00],
    ["TopMetal1", 444.76, 850.00],
    ["TopMetal1", 520.36, 850.00],
    ["TopMetal1", 595.96, 850.00],
    ["TopMetal1", 671.56, 850.00],
    ["TopMetal1", 747.16, 850.00],
    ["TopMetal1", 822.76, 850.00],
    ["TopMetal1", 898.36, 850.00],
    ["TopMetal1", 973.96, 850.00],
    ["TopMetal1", 1049.56, 850.00],
    ["TopMetal1", 1125.16, 850.00],
    ["TopMetal1", 1200.76, 850.00],
    ["TopMetal1", 1276.36, 850.00],
    ["TopMetal1", 1351.96, 850.00],
    ["TopMetal1", 1427.56, 850.00],
    ["TopMetal1", 1503.16, 850.00],
    ["TopMetal1", 1578.76, 850.00],
    ["TopMetal1", 1654.36, 850.00],
    ["TopMetal1", 1729.96, 850.00],
    ["TopMetal1", 1805.56, 850.00],
    ["TopMetal1", 1881.16, 850.00],
    ["TopMetal1", 1956.76, 850.00],
    ["TopMetal1", 2032.36, 850.00],
    ["TopMetal1", 2107.96, 850.00],
    ["TopMetal1", 2183.56, 850.00],
    ["TopMetal1", 2259.16, 850.00],
    ["TopMetal1", 2334.76, 850.00],
    ["TopMetal1", 2410.36, 850.00],
    ["TopMetal1", 2485.96, 850.00],
    ["TopMetal1", 2561.56, 850.00],
    ["TopMetal1", 2637.16, 850.00],
    ["TopMetal1", 66.76, 1050.00],
    ["TopMetal1", 142.36, 1050.00],
    ["TopMetal1", 217.96, 1050.00],
    ["TopMetal1", 293.56, 1050.00],
    ["TopMetal1", 369.16, 1050.00],
    ["TopMetal1", 444.76, 1050.00],
    ["TopMetal1", 520.36, 1050.00],
    ["TopMetal1", 595.96, 1050.00],
    ["TopMetal1", 671.56, 1050.00],
    ["TopMetal1", 747.16, 1050.00],
    ["TopMetal1", 822.76, 1050.00],
    ["TopMetal1", 898.36, 1050.00],
    ["TopMetal1", 973.96, 1050.00],
    ["TopMetal1", 1049.56, 1050.00],
    ["TopMetal1", 1125.16, 1050.00],
    ["TopMetal1", 1200.76, 1050.00],
    ["TopMetal1", 1276.36, 1050.00],
    ["TopMetal1", 1351.96, 1050.00],
    ["TopMetal1", 1427.56, 1050.00],
    ["TopMetal1", 1503.16, 1050.00],
    ["TopMetal1", 1578.76, 1050.00],
    ["TopMetal1", 1654.36, 1050.00],
    ["TopMetal1", 1729.96, 1050.00],
    ["TopMetal1", 1805.56, 1050.00],
    ["TopMetal1", 1881.16, 1050.00],
    ["TopMetal1", 1956.76, 1050.00],
    ["TopMetal1", 2032.36, 1050.00],
    ["TopMetal1", 2107.96, 1050.00],
    ["TopMetal1", 2183.56, 1050.00],
    ["TopMetal1", 2259.16, 1050.00],
    ["TopMetal1", 2334.76, 1050.00],
    ["TopMetal1", 2410.36, 1050.00],
    ["TopMetal1", 2485.96, 1050.00],
    ["TopMetal1", 2561.56, 1050.00],
    ["TopMetal1", 2637.16, 1050.00],
    ["TopMetal1", 66.76, 1250.00],
    ["TopMetal1", 142.36, 1250.00],
    ["TopMetal1", 217.96, 1250.00],
    ["TopMetal1", 293.56, 1250.00],
    ["TopMetal1", 369.16, 1250.00],
    ["TopMetal1", 444.76, 1250.00],
    ["TopMetal1", 520.36, 1250.00],
    ["TopMetal1", 595.96, 1250.00],
    ["TopMetal1", 671.56, 1250.00],
    ["TopMetal1", 747.16, 1250.00],
    ["TopMetal1", 822.76, 1250.00],
    ["TopMetal1", 898.36, 1250.00],
    ["TopMetal1", 973.96, 1250.00],
    ["TopMetal1", 1049.56, 1250.00],
    ["TopMetal1", 1125.16, 1250.00],
    ["TopMetal1", 1200.76, 1250.00],
    ["TopMetal1", 1276.36, 1250.00],
    ["TopMetal1", 1351.96, 1250.00],
    ["TopMetal1", 1427.56, 1250.00],
    ["TopMetal1", 1503.16, 1250.00],
    ["TopMetal1", 1578.76, 1250.00],
    ["TopMetal1", 66.76, 1450.00],
    ["TopMetal1", 142.36, 1450.00],
    ["TopMetal1", 217.96, 1450.00],
    ["TopMetal1", 293.56, 1450.00],
    ["TopMetal1", 369.16, 1450.00],
    ["TopMetal1", 444.76, 1450.00],
    ["TopMetal1", 520.36, 1450.00],
    ["TopMetal1", 595.96, 1450.00],
    ["TopMetal1", 671.56, 1450.00],
    ["TopMetal1", 747.16, 1450.00],
    ["TopMetal1", 822.76, 1450.00],
    ["TopMetal1", 898.36, 1450.00],
    ["TopMetal1", 973.96, 1450.00],
    ["TopMetal1", 1049.56, 1450.00],
    ["TopMetal1", 1125.16, 1450.00],
    ["TopMetal1", 1200.76, 1450.00],
    ["TopMetal1", 1276.36, 1450.00],
    ["TopMetal1", 1351.96, 1450.00],
    ["TopMetal1", 1427.56, 1450.00],
    ["TopMetal1", 1503.16, 1450.00],
    ["TopMetal1", 1578.76, 1450.00],
]
sources.VSS = [
    ["TopMetal1", 28.96, 150.00],
    ["TopMetal1", 104.56, 150.00],
    ["TopMetal1", 180.16, 150.00],
    ["TopMetal1", 255.76, 150.00],
    ["TopMetal1", 331.36, 150.00],
    ["TopMetal1", 406.96, 150.00],
    ["TopMetal1", 482.56, 150.00],
    ["TopMetal1", 558.16, 150.00],
    ["TopMetal1", 633.76, 150.00],
    ["TopMetal1", 709.36, 150.00],
    ["TopMetal1", 784.96, 150.00],
    ["TopMetal1", 860.56, 150.00],
    ["TopMetal1", 936.16, 150.00],
    ["TopMetal1", 1011.76, 150.00],
    ["TopMetal1", 1087.36, 150.00],
    ["TopMetal1", 1162.96, 150.00],
    ["TopMetal1", 1238.56, 150.00],
    ["TopMetal1", 1314.16, 150.00],
    ["TopMetal1", 1389.76, 150.00],
    ["TopMetal1", 1465.36, 150.00],
    ["TopMetal1", 1540.96, 150.00],
    ["TopMetal1", 1616.56, 150.00],
    ["TopMetal1", 1692.16, 150.00],
    ["TopMetal1", 1767.76, 150.00],
    ["TopMetal1", 1843.36, 150.00],
    ["TopMetal1", 1918.96, 150.00],
    ["TopMetal1", 1994.56, 150.00],
    ["TopMetal1", 2070.16, 150.00],
    ["TopMetal1", 2145.76, 150.00],
    ["TopMetal1", 2221.36, 150.00],
    ["TopMetal1", 2296.96, 150.00],
    ["TopMetal1", 2372.56, 150.00],
    ["TopMetal1", 2448.16, 150.00],
    ["TopMetal1", 2523.76, 150.00],
    ["TopMetal1", 2599.36, 150.00],
    ["TopMetal1", 28.96, 350.00],
    ["TopMetal1", 104.56, 350.00],
    ["TopMetal1", 180.16, 350.00],
    ["TopMetal1", 255.76, 350.00],
    ["TopMetal1", 331.36, 350.00],
    ["TopMetal1", 406.96, 350.00],
    ["TopMetal1", 482.56, 350.00],
    ["TopMetal1", 558.16, 350.00],
    ["TopMetal1", 633.76, 350.00],
    ["TopMetal1", 709.36, 350.00],
    ["TopMetal1", 784.96, 350.00],
    ["TopMetal1", 860.56, 350.00],
    ["TopMetal1", 936.16, 350.00],
    ["TopMetal1", 1011.76, 350.00],
    ["TopMetal1", 1087.36, 350.00],
    ["TopMetal1", 1162.96, 350.00],
    ["TopMetal1", 1238.56, 350.00],
    ["TopMetal1", 1314.16, 350.00],
    ["TopMetal1", 1389.76, 350.00],
    ["TopMetal1", 1465.36, 350.00],
    ["TopMetal1", 1540.96, 350.00],
    ["TopMetal1", 1616.56, 350.00],
    ["TopMetal1", 1692.16, 350.00],
    ["TopMetal1", 1767.76, 350.00],
    ["TopMetal1", 1843.36, 350.00],
    ["TopMetal1", 1918.96, 350.00],
    ["TopMetal1", 1994.56, 350.00],
    ["TopMetal1", 2070.16, 350.00],
    ["TopMetal1", 2145.76, 350.00],
    ["TopMetal1", 2221.36, 350.00],
    ["TopMetal1", 2296.96, 350.00],
    ["TopMetal1", 2372.56, 350.00],
    ["TopMetal1", 2448.16, 350.00],
    ["TopMetal1", 2523.76, 350.00],
    ["TopMetal1", 2599.36, 350.00],
    ["TopMetal1", 2630.30, 350.00],
    ["TopMetal1", 28.96, 550.00],
    ["TopMetal1", 104.56, 550.00],
    ["TopMetal1", 180.16, 550.00],
    ["TopMetal1", 255.76, 550.00],
    ["TopMetal1", 331.36, 550.00],
    ["TopMetal1", 406.96, 550.00],
    ["TopMetal1", 482.56, 550.00],
    ["TopMetal1", 558.16, 550.00],
    ["TopMetal1", 633.76, 550.00],
    ["TopMetal1", 709.36, 550.00],
    ["TopMetal1", 784.96, 550.00],
    ["TopMetal1", 860.56, 550.00],
    ["TopMetal1", 936.16, 550.00],
    ["TopMetal1", 1011.76, 550.00],
    ["TopMetal1", 1087.36, 550.00],
    ["TopMetal1", 1162.96, 550.00],
    ["TopMetal1", 1238.56, 550.00],
    ["TopMetal1", 1314.16, 550.00],
    ["TopMetal1", 1389.76, 550.00],
    ["TopMetal1", 1465.36, 550.00],
    ["TopMetal1", 1540.96, 550.00],
    ["TopMetal1", 1616.56, 550.00],
    ["TopMetal1", 1692.16, 550.00],
    ["TopMetal1", 1767.76, 550.00],
    ["TopMetal1", 1843.36, 550.00],
    ["TopMetal1", 1918.96, 550.00],
    ["TopMetal1", 1994.56, 550.00],
    ["TopMetal1", 2070.16, 550.00],
    ["TopMetal1", 2145.76, 550.00],
    ["TopMetal1", 2221.36, 550.00],
    ["TopMetal1", 2296.96, 550.00],
    ["TopMetal1", 2372.56, 550.00],
    ["TopMetal1", 2448.16, 550.00],
    ["TopMetal1", 2523.76, 550.00],
    ["TopMetal1", 2599.36, 550.00],
    ["TopMetal1", 2630.30, 550.00],
    ["TopMetal1", 28.96, 750.00],
    ["TopMetal1", 104.56, 750.00],
    ["TopMetal1", 180.16, 750.00],
    ["TopMetal1", 255.76, 750.00],
    ["TopMetal1", 331.36, 750.00],
    ["TopMetal1", 406.96, 750.00],
    ["TopMetal1", 482.56, 750.00],
    ["TopMetal1", 558.16, 750.00],
    ["TopMetal1", 633.76, 750.00],
    ["TopMetal1", 709.36, 750.00],
    ["TopMetal1", 784.96, 750.00],
    ["TopMetal1", 860.56, 750.00],
    ["TopMetal1", 936.16, 750.00],
    ["TopMetal1", 1011.76, 750.00],
    ["TopMetal1", 1087.36, 750.00],
    ["TopMetal1", 1162.96, 750.00],
    ["TopMetal1", 1238.56, 750.00],
    ["TopMetal1", 1314.16, 750.00],
    ["TopMetal1", 1389.76, 750.00],
    ["TopMetal1", 1465.36, 750.00],
    ["TopMetal1", 1540.96, 750.00],
    ["TopMetal1", 1616.56, 750.00],
    ["TopMetal1", 1692.16, 750.00],
    ["TopMetal1", 1767.76, 750.00],
    ["TopMetal1", 1843.36, 750.00],
    ["TopMetal1", 1918.96, 750.00],
    ["TopMetal1", 1994.56, 750.00],
    ["TopMetal1", 2070.16, 750.00],
    ["TopMetal1", 2145.76, 750.00],
    ["TopMetal1", 2221.36, 750.00],
    ["TopMetal1", 2296.96, 750.00],
    ["TopMetal1", 2372.56, 750.00],
    ["TopMetal1", 2448.16, 750.00],
    ["TopMetal1", 2523.76, 750.00],
    ["TopMetal1", 2599.36, 750.00],
    ["TopMetal1", 2630.30, 750.00],
    ["TopMetal1", 28.96, 950.00],
    ["TopMetal1", 104.56, 950.00],
    ["TopMetal1", 180.16, 950.00],
    ["TopMetal1", 255.76, 950.00],
    ["TopMetal1", 331.36, 950.00],
    ["TopMetal1", 406.96, 950.00],
    ["TopMetal1", 482.56, 950.00],
    ["TopMetal1", 558.16, 950.00],
    ["TopMetal1", 633.76, 950.00],
    ["TopMetal1", 709.36, 950.00],
    ["TopMetal1", 784.96, 950.00],
    ["TopMetal1", 860.56, 950.00],
    ["TopMetal1", 936.16, 950.00],
    ["TopMetal1", 1011.76, 950.00],
    ["TopMetal1", 1087.36, 950.00],
    ["TopMetal1", 1162.96, 950.00],
    ["TopMetal1", 1238.56, 950.00],
    ["TopMetal1", 1314.16, 950.00],
    ["TopMetal1", 1389.76, 950.00],
    ["TopMetal1", 1465.36, 950.00],
    ["TopMetal1", 1540.96, 950.00],
    ["TopMetal1", 1616.56, 950.00],
    ["TopMetal1", 1692.16, 950.00],
    ["TopMetal1", 1767.76, 950.00],
    ["TopMetal1", 1843.36, 950.00],
    ["TopMetal1", 1918.96, 950.00],
    ["TopMetal1", 1994.56, 950.00],
    ["TopMetal1", 2070.16, 950.00],
    ["TopMetal1", 2145.76, 950.00],
    ["TopMetal1", 2221.36, 950.00],
    ["TopMetal1", 2296.96, 950.00],
    ["TopMetal1", 2372.56, 950.00],
    ["TopMetal1", 2448.16, 950.00],
    ["TopMetal1", 2523.76, 950.00],
    ["TopMetal1", 2599.36, 950.00],
    ["TopMetal1", 28.96, 1150.00],
    ["TopMetal1", 104.56, 1150.00],
    ["TopMetal1", 180.16, 1150.00],
    ["TopMetal1", 255.76, 1150.00],
    ["TopMetal1", 331.36, 1150.00],
    ["TopMetal1", 406.96, 1150.00],
    ["TopMetal1", 482.56, 1150.00],
    ["TopMetal1", 558.16, 1150.00],
    ["TopMetal1", 633.76, 1150.00],
    ["TopMetal1", 709.36, 1150.00],
    ["TopMetal1", 784.96, 1150.00],
    ["TopMetal1", 860.56, 1150.00],
    ["TopMetal1", 936.16, 1150.00],
    ["TopMetal1", 1011.76, 1150.00],
    ["TopMetal1", 1087.36, 1150.00],
    ["TopMetal1", 1162.96, 1150.00],
    ["TopMetal1", 1238.56, 1150.00],
    ["TopMetal1", 1314.16, 1150.00],
    ["TopMetal1", 1389.76, 1150.00],
    ["TopMetal1", 1465.36, 1150.00],
    ["TopMetal1", 1540.96, 1150.00],
    ["TopMetal1", 28.96, 1350.00],
    ["TopMetal1", 104.56, 1350.00],
    ["TopMetal1", 180.16, 1350.00],
    ["TopMetal1", 255.76, 1350.00],
    ["TopMetal1", 331.36, 1350.00],
    ["TopMetal1", 406.96, 1350.00],
    ["TopMetal1", 482.56, 1350.00],
    ["TopMetal1", 558.16, 1350.00],
    ["TopMetal1", 633.76, 1350.00],
    ["TopMetal1", 709.36, 1350.00],
    ["TopMetal1", 784.96, 1350.00],
    ["TopMetal1", 860.56, 1350.00],
    ["TopMetal1", 936.16, 1350.00],
    ["TopMetal1", 1011.76, 1350.00],
    ["TopMetal1", 1087.36, 1350.00],
    ["TopMetal1", 1162.96, 1350.00],
    ["TopMetal1", 1238.56, 1350.00],
    ["TopMetal1", 1314.16, 1350.00],
    ["TopMetal1", 1389.76, 1350.00],
    ["TopMetal1", 1465.36, 1350.00],
    ["TopMetal1", 1540.96, 1350.00],
    ["TopMetal1", 28.96, 1550.00],
    ["TopMetal1", 104.56, 1550.00],
    ["TopMetal1", 180.16, 1550.00],
    ["TopMetal1", 255.76, 1550.00],
    ["TopMetal1", 331.36, 1550.00],
    ["TopMetal1", 406.96, 1550.00],
    ["TopMetal1", 482.56, 1550.00],
    ["TopMetal1", 558.16, 1550.00],
    ["TopMetal1", 633.76, 1550.00],
    ["TopMetal1", 709.36, 1550.00],
    ["TopMetal1", 784.96, 1550.00],
    ["TopMetal1", 860.56, 1550.00],
    ["TopMetal1", 936.16, 1550.00],
    ["TopMetal1", 1011.76, 1550.00],
    ["TopMetal1", 1087.36, 1550.00],
    ["TopMetal1", 1162.96, 1550.00],
    ["TopMetal1", 1238.56, 1550.00],
    ["TopMetal1", 1314.16, 1550.00],
    ["TopMetal1", 1389.76, 1550.00],
    ["TopMetal1", 1465.36, 1550.00],
    ["TopMetal1", 1540.96, 1550.00],
]

# Arms of release 1.2's count of whole turns that no top-level run reaches in
# reasonable time. The unit testbenches reach them (long_down, saturation).
# The upward correction of release 1.2's count of whole turns: the count
# falls one below the distance only when the controller misses a group that
# the scheduler sees, in a cycle that no top-level run can aim at; the unit
# bench's long_race plan reaches it. The long_phase run reaches the downward
# arm.
[[coverage.exclude]]
module = "fde_sched"
text = ["if (turn_up) begin"]
reason = "the count of groups written in a long stop falls one below the distance only when the stop controller misses a group that the scheduler already sees, within a few cycles of the stop's end, which no top-level run can aim at; the unit bench's long_race plan reaches the upward arm"

[[coverage.exclude]]
module = "fde_sched"
text = ["windows_skipped <= (skipped_sum[32] || turns_full)"]
reason = "WINDOWS_SKIPPED saturates only after 2^32 skipped windows, or a stop of 28 hours, out of reach of a top-level run; the unit bench's saturation run presets the counter near its maximum and reaches it"
