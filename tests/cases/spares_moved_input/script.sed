0,/^\(eco_join spare_[0-9_]* A\) eco12_held_access$/s//\1 eco12_held_issued/
