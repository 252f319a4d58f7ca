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
