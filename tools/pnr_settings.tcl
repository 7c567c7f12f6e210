# CROSSTALK CURES
# laypnr's repair buffers resets, block inputs and wires over hardened blocks against crosstalk even
# when no limit asks for it. At the top that added about 10,000 buffers in global routing
# (RSZ-9972) and overflowed the route around the slices, so the cures are off.
set_signoff_parts -noise_cures 0
