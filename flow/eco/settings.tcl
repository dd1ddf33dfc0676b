# the synchronizers' flops take a leaf of the existing synchronizer
set eco_leaf_from(hclk) {u_ahb.u_sync.*}

# chains, each group new in one ECO: release 1.2's synchronizer's two flops
# in order on hclk and the IDLE register on clk; release 1.5's synchronizer
# and held fabric reset on hclk, and the held reset's first stage on clk
set eco_scan_groups {
  {{u_ahb.u_sync_idle.meta$_DFF_P_} {u_ahb.u_sync_idle.q$_DFF_P_}}
  {{u_seq.idle$_SDFF_PP1_}}
  {{u_ahb.u_sync_fabric.meta$_DFF_P_} {u_ahb.u_sync_fabric.q$_DFF_P_} {u_ahb.fabric_reset_hold$_SDFFE_PP1P_}}
  {{u_ctrl_copy.u_reset_sync_0.hold_meta$_DFF_P_}}
}

# least setup slack at SS on a start net that the copy taps, in ps
set eco_tap_slack 100
