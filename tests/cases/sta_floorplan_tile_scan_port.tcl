# scan_out[0] cut off from the chain behind its port buffer, on the routed tile
# expect: FAIL scan_chains
set port [$block findBTerm {scan_out[0]}]
$port disconnect
$port connect [odb::dbNet_create $block scan_out_0_cut]
