# spares, or spare cell types, that the metal-only ECO must not use, each with the reason
sg13g2_mux2_2 the outputs of spare_10_8 and spare_5_8 have no access point with the 1.1 wiring held (router message DRT-0073, run r28)
