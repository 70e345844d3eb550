# Top scan: three chains on clk, one on ring_clk, the TAP left out.
# Chains 0 to 15 are the partitions' own, joined port to port.
set scan_chains {clk {16 17 18} ring_clk {19}}
set unscanned {tck}
set band_height 40.0
set first_stage *.meta_reg*
set partition_chains {u_partition0 0 u_partition1 4 u_partition2 8 u_partition3 12}
