set here [file dirname [info script]]
source $here/merged.sdc

# SYNTHESIS ONLY
# The synthesis estimate of the layout does not honour -ignore_clock_latency on the crossing bounds of
# the mode files. It then times the held command word at the worst pair of ring and core edges and relaxes
# the whole core clock for that one path. For synthesis alone the two asynchronous clocks are kept
# apart here. The layout reads merged.sdc and sign-off the mode files, whose bounds stay as they are.
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
