# the synchronizer's flops take a leaf of the existing synchronizer
set eco_leaf_from(hclk) {u_ahb.u_sync.*}

# chains: the synchronizer's two flops in order on hclk, the IDLE register on clk
set eco_scan_groups {
  {{u_ahb.u_sync_idle.meta$_DFF_P_} {u_ahb.u_sync_idle.q$_DFF_P_}}
  {{u_seq.idle$_SDFF_PP1_}}
}

# least setup slack at SS on a start net that the copy taps, in ps
set eco_tap_slack 100
