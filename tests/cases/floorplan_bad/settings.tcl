set core {0 3.78 869.28 1425.06}
set signal_layers Metal2-TopMetal1
set supply_pin_layers {Metal5}
