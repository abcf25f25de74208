0,/^\(eco_add_cell {eco_[0-9]*}\) sg13g2_nand2_1$/s//\1 sg13g2_nor2_1/
