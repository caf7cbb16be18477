# Added to the functional constraints for the synthesis of the ECO only. The
# new logic is placed in the holes of a finished layout, away from the cells
# it joins, so it is built for 2 ns less than the core period.
set_clock_uncertainty -setup 2.250 [get_clocks clk_core]
