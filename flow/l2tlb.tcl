set platform $::env(FLOW_HOME)/platforms/asap7

# synthesis; the bank is a hardened block
set clock_period_ps 1000
set synth_blackboxes {l2tlb_bank}
set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib]
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set hard_blocks {l2tlb_bank}

# outline: two banks and the spine across, two banks and the channel up;
# block and SRAM origins on a 2.16 um grid keep their M4 pins on the tracks
set core_margin 2.16
set spine_width 110.16
set channel_height 10.80
set bank_width 146.88
set bank_height 194.40
# the east strip is a column of rows for the walker packet's port buffers
set port_strip_width 2.70
set core_width [expr {2 * $bank_width + $spine_width + $port_strip_width}]
set core_height [expr {2 * $bank_height + $channel_height}]

# SRAMs in the spine's corners, each beside its bank
set sram_master fakeram7_64x256
set macro_halo 1.08

# pins: core ports within the spine, the rest in the channels; die coordinates
set pin_plan {
  top 154 254 {core0_* core1_*}
  bottom 154 254 {core2_* core3_*}
  right 197 207 {walker_req_* walker_pkt_ready}
  right 215 256 {walker_pkt_valid walker_pkt_data*}
  left 197 207 {clk rst_n scan_*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid: M7 joins the banks' M6 pins, M8 and M9 carry power only
set pdn_pin_layer M9
set pdn_upper_straps {
  M7 0.544 0.096 10.8 2.0 M6 0.078
  M8 1.6 0.4 21.6 4.0 M7 {}
  M9 1.6 0.4 25.0 21.04 M8 0.114
}

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# ports whose buffers are fixed in the east strip, each at its bank pin
set port_strip_ports {walker_pkt_*}
set port_strip_buffer BUFx2_ASAP7_75t_L

# the tree builder's leaves: 10 registers within 25 um. Leaf nets are routed
# on M2 and M3, outside the clock layers: in run r14 a leaf of 20 registers
# within 31 um took 58 um of wire there and 3.1 kOhm, and its far registers
# read 64.8 ps of clock slew at TT against sign-off's 60. On r14's
# placement, global-routed and read at TT, the worst clock pin read 69.9 ps
# with 20 within 50 um, 50.6 with 15 within 35 and 42.3 with 10 within 25;
# 12 within 30 hung 9 registers on a branch net (117 ps)
set leaf_cluster_size 10
set leaf_cluster_diameter 25

# SRAM clocks no more than 10 ps before the flops' mean, by delay buffers
# where the tree's nets give none nearer
set sram_clock_window 10.0
set sram_delay_cell BUFx4_ASAP7_75t_L

# synchronizers, first stage then second, placed together
set synchronizer_pairs {{u_reset_sync.first$_DFF_P_} {u_reset_sync.second$_DFF_P_}}

# the scan enable spans the die and gets the shift mode's 10 cycles in the flow
set scan_enable_cycles 10

# scan: 16 chains through the banks' chains, 4 of top flops only
set scan_chains 20
set scan_skip {*u_reset_sync.*}

# the ECO buffers a bank input whose slew at SS is above this share of the
# view's limit (run r14: one pin at 40.08 ps against 40, left by repair_design)
set block_input_slew_fraction 0.85
set block_input_buffer BUFx2_ASAP7_75t_L
