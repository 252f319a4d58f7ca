set macro_halo 0.5
set signal_layers M2-M7
set pdn_pin_layer M7
