# Release 1.5 on spare cells: the scheduler remembers whether the stop
# controller saw its halt, clears its pilot and jump flags when turns are
# counted, and the ID reads 0x4644_0150; on release 1.4's final database
#
# gate NAME KIND PIN=SOURCE...   a spare cell of KIND (a21o, buf, inv, mux2,
#                                nand2, nor2, xor2) driving the new net NAME
# flop NAME sdfrbp D=SOURCE CLK=clock(INSTANCE) RESET_B=reset(INSTANCE)
#                                a spare flip-flop driving NAME from Q: its
#                                clock from the leaf of INSTANCE's clock tree
#                                nearest to it, its reset from the nearest
#                                driver of INSTANCE's reset net's tree, and
#                                stitched into a scan chain of that clock;
#                                register=NAME gives the RTL register that
#                                it holds, for the equivalence proof
# move INSTANCE/PIN SOURCE       an input pin of the database taken to SOURCE
# loads INSTANCE/PIN gate(NAME)  every load of the net on that output pin,
#                                the new gates' own inputs aside, taken to
#                                the gate's net
#
# layers LOW-HIGH                the routing layers of the nets that change
#
# SOURCE is net(INSTANCE/PIN), the net on that pin of the start database,
# gate(NAME), or tie_hi and tie_lo of the group that the cell sits in (for a
# move, of the nearest group)

layers Metal1-Metal5

# halt_seen: the controller's idle flag, taken as settling begins
flop halt_seen   sdfrbp D=gate(seen_next) CLK=clock(u_sched.halted$_DFF_PN0_) RESET_B=reset(u_sched.halted$_DFF_PN0_) register=u_sched.halt_seen$_DFFE_PN0P_
gate seen_next   mux2  S=net(_071234_/Y) A0=gate(halt_seen) A1=net(u_clkrst.idle_last$_DFF_PN0_/Q)

# turned only after a halt that the controller saw
gate any_seen_n  nand2 A=net(u_sched.turns_any$_DFFE_PN0P_/Q) B=gate(halt_seen)
move spare_0_3_2_mux/A1 gate(any_seen_n)

# pilot and jump flags cleared when turns are counted
gate pilot_keep  a21o  A1=net(u_sched.pilot_held$_DFFE_PN0P_/Q) A2=net(eco_cell_1262/Y) B1=tie_lo
move _091923_/A gate(pilot_keep)
gate jump_keep   a21o  A1=net(u_sched.jump_held$_DFFE_PN0P_/Q) A2=net(eco_cell_1262/Y) B1=tie_lo
move _091924_/A gate(jump_keep)

# ID: bit 4 set at word 0
gate id_bit4     a21o  A1=net(_070906_/X) A2=tie_hi B1=net(eco_cell_1114/Y)
move u_regs.axi_rdata[4]$_DFFE_PN0P_/D gate(id_bit4)
