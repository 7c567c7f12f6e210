# Every scanned clock shifts at 10 ns, which pclk already has. The TAP is off the chains and keeps tck.
set clk_period 10000

# Scan enable is left free, so that its paths to the scan flops and clock gates are timed at the
# shift period, within which it changes. The other modes hold it constant.

# Test mode is on. Its TAP register has only an inverted output, so QN is held low.
set_case_analysis 0 [get_pins u_tap.test_mode*/QN]
