# Release 1.4 on spare cells: the scheduler's second settling pass and the
# ID 0x4644_0140, on release 1.3's final database
#
# gate NAME KIND PIN=SOURCE...   a spare cell of KIND (a21o, buf, inv, mux2,
#                                nand2, nor2, xor2) driving the new net NAME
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

# distance_moved: a group arrived since the sample (bit 0 of the distance
# changed) after a stop of 512 groups or more
gate moved       xor2  A=net(u_sched.stop_distance[0]$_DFFE_PN0P_/Q) B=net(_072103_/Y)
gate moved_n     nand2 A=gate(moved) B=net(u_sched.stop_distance[9]$_DFFE_PN0P_/Q)

# turned: no turns counted in a pass that settles again
gate turns_off   mux2  S=gate(moved_n) A0=tie_hi A1=net(eco_cell_1078/Y)
move eco_cell_1260/B gate(turns_off)

# settle_again in settling cycles 4 and 5 loads the count with 5
gate again       nor2  A=gate(moved_n) B=net(u_sched.settle_count[2]$_DFFE_PN0P_/Q)
gate settle_load a21o  A1=gate(again) A2=net(_071236_/Y) B1=net(_071234_/Y)
gate settle_load_n inv A=gate(settle_load)
move _071235_/B1 gate(settle_load_n)
move _071238_/B1 gate(settle_load_n)

# ID: bit 6 set and bit 5 cleared at word 0
gate id_bit6     a21o  A1=net(_070906_/X) A2=tie_hi B1=net(_070834_/Y)
move hold17412/A gate(id_bit6)
move eco_cell_1116/C1 tie_lo
