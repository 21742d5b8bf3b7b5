# Flow settings that go with pingpong_north_3060.tcl. The Makefile reads the file of the same name
# beside the arrangement before its own defaults, so a value on the make line still wins, and the clock
# tree and repair stages are redone when this file changes.

# In the shift mode the functional inputs' hold cells wait for the repair stage, which comes after the
# scan branches are aligned: at the clock tree stage they went in before it and took trk_clk 3.3 to
# 4.4 ns late (r69, r70)
SHIFT_INPUTS_LATER ?= 1

# The trk_clk mux stands among the feedthrough registers in the middle of the core, 600 um from the
# scan_clk pin, and those registers came 1.87 ns before the ports' mean in shift (r74); the repair
# stage puts them to the mean too
ECO_TRK_SCAN_ALIGN ?= 1

# Register clock pins over 0.19 ns at the slow corner go to the repair stage's leaf step (0.205 ns by
# default); r75 ran with this limit
ECO_LEAF_SLEW ?= 0.19
