# Implementation: every clock at once, with test_mode and scan_en left free so
# that the flow repairs functional and shift paths together. The flow reads a
# copy of this file, so the shared parts are found through LEVIN_SDC_DIR.
set sdc_mode flow
set sdc_dir $::env(LEVIN_SDC_DIR)
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir ports.sdc]

# Shift paths are not clk paths
# A scan flop takes SCD only while scan_en is 1, and scan_en is 1 only in scan
# shift, with test_mode at 1, where clk_scan clocks every register through the
# clock muxes (specification, modes). The shift paths are therefore timed at
# clk_scan's 40 ns above; at clk's 7.5 ns they are not real, yet they were
# the worst setup endpoints on the global routes (trial r52: -0.615 ns from a
# lockup latch to u_pipeline.s2_hold[132] SCD), and the repair spent itself on
# them. Hold through SCD stays timed at every clock. The mode files for
# sign-off need no such line, since func and capture hold scan_en at 0 and
# shift has no clk. The RTL testbench asserts that scan_en is never 1 while
# test_mode is 0.
# The paths are named by their ends: clk_scan is exclusive with clk and
# clk_ctl here, so a path from clk or clk_ctl to an SCD pin is captured by one
# of them. The exception multiplies the timing tags on every clock pin: the
# tree stage's skew passes, which read each clock pin's arrivals path by path,
# took 30 s a pass on r52's tree without it and had not ended after 5 minutes
# with it. The tree stage therefore sets levin_scan_paths_false only for its
# repair, after the skew passes, and the constraints that it writes carry the
# exception to the later stages.
set scan_data_pins [get_pins -quiet */SCD]
if {[info exists ::levin_scan_paths_false] && [llength $scan_data_pins]} {
  set_false_path -setup -from [get_clocks {clk clk_ctl}] -to $scan_data_pins
}
