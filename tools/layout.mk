# Options of laypnr's own for the layout stages

# Its tree builder spends skew on data paths unless a bound is given. 0.3 ns leaves room under the
# 0.6 ns target for routing, the SRAM clock pins and aclk. Within that bound it may spend 0.15 ns
# where a data path gains: the SRAM read paths, whose clock-to-output takes 7.2 ns of the 8 ns
# period at the slow corner, need the SRAM's clock pin no later than its read registers'.
CTS_ARGS = -max_skew 0.3 -useful_skew 0.15
