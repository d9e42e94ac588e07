# The clk_half tree has fewer levels than the clk_core tree, so it is padded at its root
# until its mean arrival meets clk_core's. Both lane pins then lead their flops by one
# insertion, which the top's trunk is balanced to.
set target [mean_clock_arrival clk_core WC]
pad_clock_root clk_half BUFx12f_ASAP7_75t_L {mean_clock_arrival clk_half WC} $target
