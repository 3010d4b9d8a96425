# Outline of the bad cases, which are drawn for this die
set die_width 1664.00
set die_height 1248.00
set notch_x 1081.60
set notch_y 686.40
set core_margin 10.00
set core_area_um2 1691756
set outline_frozen 0
