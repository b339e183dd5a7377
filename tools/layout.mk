# Options of laypnr's own for the layout stages

# Its tree builder spends skew on data paths unless a bound is given. 0.3 ns leaves room under the
# 0.6 ns target for routing, the SRAM clock pins and aclk.
CTS_ARGS = -max_skew 0.3
