set platform $::env(FLOW_HOME)/platforms/asap7

# synthesis
set clock_period_ps 1000
set synth_blackboxes {}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set hard_blocks {}

# outline: two SRAM rows and the middle band high, 704 rows of 0.27 um;
# the width gives 52% with the cells as placed, which are the synthesized
# cells plus about 30% for scan, port buffers, repair and taps
set core_margin 2.16
set core_width 142.56
set core_height 190.08

# SRAMs: two rows of two facing pairs, the interface strip to the east
set sram_master fakeram_256x128
set sram_channel 20.0
set macro_halo 1.08

# pins: the east edge faces the spine; die coordinates in um
set pin_plan {
  right 65 130 {issue_* result_* clk rst_n scan_*}
  right 8 48 {feed_out*}
  left 8 48 {feed_in*}
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# power grid
set pdn_pin_layer M6
set pdn_upper_straps {}

# placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.40

# scan
set scan_chains 4
set scan_skip {}

# clock gates: each hangs on the tree net that brings its registers within
# this window (ps, SS) of the registers' median, or gets delay buffers
set gate_clock_window 8.0
set gate_delay_cell BUFx2_ASAP7_75t_L
set sram_tap_cell BUFx12f_ASAP7_75t_L

# a repeater midway along each feedthrough, between its port buffers
set feedthrough_repeater_cell BUFx6f_ASAP7_75t_L
