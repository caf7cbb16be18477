# ECO edits in capture mode: hold of the paths between domains, which every
# domain's clock mux puts on clk_scan, with the por_n tree held as in shift
repair_shift_hold
