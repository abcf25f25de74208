0,/^\(eco_join spare_[0-9]*_[0-9] [AB][0-9]*\) eco12_held_access$/s//\1 eco12_held_issued/
