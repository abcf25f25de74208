eco_spare spare_4_0 sg13g2_inv_2 {joined while still tied}
eco_join spare_4_0 A _02630_
