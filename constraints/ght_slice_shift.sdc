# The core clock shifts at 10 ns.
set clk_period 10000

# Scan enable is left free, so that its paths to the scan flops and clock gates are timed at the
# shift period, within which it changes. The other modes hold it constant.
