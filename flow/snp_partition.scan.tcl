# Partition scan: four chains on clk
set scan_chains {clk {0 1 2 3}}
set unscanned {}
set band_height 40.0
set first_stage *.meta_reg*
