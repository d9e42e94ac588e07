# The clk_half tree has fewer levels than the clk_core tree, so its root is padded until its
# mean insertion meets clk_core's. Insertion counts from the port, because the SDC's driving
# cell sees a larger load on clk_core and would hide 20 ps of the difference.
pad_clock_root clk_half BUFx12f_ASAP7_75t_L {mean_insertion clk_half WC} [mean_insertion clk_core WC]
