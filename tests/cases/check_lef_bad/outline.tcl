# Outline of the bad abstracts, which are drawn for this die
set die_width 1664.00
set die_height 1248.00
set notch_x 1081.60
set notch_y 686.40
