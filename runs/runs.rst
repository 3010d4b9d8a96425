Layout runs
===========

Every run is made by the make targets from committed files. Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold,
with 5% derates and 200 ps setup uncertainty. Placement figures use ideal
clocks.

========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======
run                                       stage       WNS (ns)   TNS (ns)  hold f/s (ns)   overflow  DRC    area (um2)  cells
========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======
reset bypass of gates (stand-in AXI)      placement   -0.795     -0.795    +0.100/+0.177   n/a       n/a    n/a         69,730
reset bypass as mux cell (stand-in AXI)   placement   +0.459     0         +0.101/+0.186   n/a       n/a    n/a         66,366
commit 0216b31                            placement   +0.468     0         +0.100/+0.170   n/a       n/a    1,089,934   66,818
commit 0216b31                            CTS         +0.441     0         +0.100/+0.168   n/a       n/a    1,111,472   68,121
commit 0216b31                            route, ECO  +0.315     0         +0.107/+0.346   0         0      1,111,931   68,528
frozen outline, commit 2042af6            placement   +0.526     0         +0.100/+0.191   n/a       n/a    1,091,804   67,020
frozen outline, commit 2042af6            CTS         +0.488     0         +0.100/+0.188   n/a       n/a    1,113,993   67,819
frozen outline, commit 2042af6            global rt   +0.494     0         +0.100/+0.210   0         n/a    1,115,148   67,911
frozen outline, commit 2042af6            route       +0.492     0         +0.042/+0.133   0         n/a    1,115,148   67,911
frozen outline, commit 2042af6            ECO         +0.492     0         +0.131/+0.325   0         n/a    1,118,153   68,284
sign-off, first whole run (2042af6)       sign-off    +0.463     0         +0.119/+0.334   0         0      1,118,153   68,284
make signoff, commit 89575b5              sign-off    +0.463     0         +0.119/+0.334   0         0      1,118,153   68,284
make signoff, commit c3ea5a8              sign-off    +0.463     0         +0.119/+0.334   0         0      1,118,153   68,284
decap before routing, c3ea5a8 layout      route       +0.491     0         +0.042/+0.133   0         n/a    n/a         n/a
decap before routing, c3ea5a8 layout      ECO         +0.491     0         +0.131/+0.326   0         0      n/a         68,251
decap among fill (M1.b trials, three)     ECO         n/a        n/a       n/a             0         0      n/a         n/a
clock gates in RTL, trial on 169ac35      placement   +0.470     0         +0.100/+0.168   n/a       n/a    1,079,316   65,973
clock gates in RTL, trial on 169ac35      route       +0.460     0         +0.000/+0.017   0         n/a    1,106,483   67,074
clock gates in RTL, trial on 169ac35      ECO         +0.460     0         +0.128/+0.365   0         n/a    1,110,377   67,568
closure, make signoff on 7cfbfb8          placement   +0.556     0         +0.100/+0.197   n/a       n/a    1,080,450   65,870
closure, make signoff on 7cfbfb8          CTS         +0.392     0         +0.100/+0.169   n/a       n/a    1,110,756   67,320
closure, make signoff on 7cfbfb8          global rt   +0.406     0         +0.101/+0.219   0         n/a    1,110,797   67,447
closure, make signoff on 7cfbfb8          route       +0.458     0         +0.062/+0.159   0         n/a    1,110,797   67,447
closure, make signoff on 7cfbfb8          ECO         +0.459     0         +0.076/+0.165   0         n/a    1,113,815   67,843
closure, make signoff on 7cfbfb8          sign-off    +0.425     0         +0.092/+0.200   0         0      1,113,815   67,843
release 1.0, make signoff on 8bf37fe      sign-off    +0.425     0         +0.092/+0.200   0         0      1,113,815   67,843
2.0 provisional outline, RTL 3cec848      placement   +0.568     0         +0.100/+0.152   n/a       n/a    936,570     52,338
2.0 closure, make signoff on 4221619      placement   +0.589     0         +0.100/+0.128   n/a       n/a    936,425     52,343
2.0 closure, make signoff on 4221619      CTS         +0.491     0         +0.100/+0.154   n/a       n/a    965,313     54,310
2.0 closure, make signoff on 4221619      global rt   +0.445     0         +0.100/+0.272   0         n/a    966,079     54,389
2.0 closure, make signoff on 4221619      route       +0.331     0         +0.066/+0.195   0         n/a    966,079     54,389
2.0 closure, make signoff on 4221619      ECO         +0.331     0         +0.099/+0.307   0         n/a    973,279     55,349
2.0 closure, make signoff on 4221619      sign-off    +0.251     0         +0.109/+0.329   0         0      973,279     55,349
release 2.0, make signoff on 76c5ae0      sign-off    +0.251     0         +0.109/+0.329   0         0      973,279     55,349
2.1 ECO, make signoff on d12e92d          ECO         +0.331     0         +0.106/+0.327   0         0      972,747     55,314
2.1 ECO, make signoff on d12e92d          sign-off    +0.251     0         +0.109/+0.352   0         0      972,747     55,314
release 2.1, make signoff on a4951c5      sign-off    +0.251     0         +0.109/+0.352   0         0      972,747     55,314
2.0 alone, make signoff-base on 31d01d4   sign-off    +0.251     0         +0.109/+0.329   0         0      973,279     55,349
3.0 first rebuild, 2.0 flow, 8d42530      placement   +0.445     0         +0.100/+0.182   n/a       n/a    933,396     51,912
3.0 first rebuild, 2.0 flow, 8d42530      CTS         +0.309     0         +0.100/+0.177   n/a       n/a    958,954     53,198
3.0 first rebuild, 2.0 flow, 8d42530      global rt   +0.370     0         +0.101/+0.225   0         n/a    958,912     53,314
3.0 first rebuild, 2.0 flow, 8d42530      route       +0.317     0         +0.060/+0.142   0         n/a    958,912     53,314
3.0 first rebuild, 2.0 flow, 8d42530      ECO         +0.316     0         +0.099/+0.322   0         n/a    965,310     54,149
3.0 first rebuild, 2.0 flow, 8d42530      sign-off    +0.272     0         +0.097/+0.318   0         n/a    965,310     54,149
3.0 integrated, density in main config    sign-off    +0.343     0         +0.100/+0.360   0         12     975,596     55,290
3.0 record, make signoff on e422c91       placement   +0.451     0         +0.100/+0.182   n/a       n/a    945,273     52,692
3.0 record, make signoff on e422c91       CTS         +0.299     0         +0.100/+0.197   n/a       n/a    972,107     54,804
3.0 record, make signoff on e422c91       global rt   +0.379     0         +0.101/+0.209   0         n/a    972,540     54,896
3.0 record, make signoff on e422c91       route       +0.341     0         +0.053/+0.141   0         n/a    972,562     54,900
3.0 record, make signoff on e422c91       ECO, fill   +0.341     0         +0.116/+0.350   0         n/a    975,596     55,290
3.0 record, make signoff on e422c91       sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
release 3.0, make signoff on bd25c70      sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
3.1 ECO, make signoff on 73654f5          sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
3.1 ECO, clean checkout of 1c1718e        sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
3.1 record, clean checkout of 7ce7efd     sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
release 3.1, make signoff on de2e6b4      sign-off    +0.343     0         +0.100/+0.360   0         0      975,596     55,290
4.0, first 49 gates                       ECO, fill   +0.360     0         +0.113/+0.308   0         n/a    989,639     56,154
4.0, all 63 gates, 105ad9f                ECO, fill   +0.365     0         +0.102/+0.261   0         n/a    1,005,776   58,009
4.0, detector control free, 611e9f4       ECO, fill   +0.361     0         +0.111/+0.334   0         n/a    1,004,074   57,984
4.0, port buffer in estimate, daf83e6     placement   +0.347     0         +0.100/+0.194   n/a       n/a    949,764     52,894
4.0, port buffer in estimate, daf83e6     CTS         +0.221     0         +0.100/+0.198   n/a       n/a    975,440     54,133
4.0, port buffer in estimate, daf83e6     global rt   +0.315     0         +0.100/+0.241   0         n/a    975,037     54,243
4.0, port buffer in estimate, daf83e6     route       +0.273     0         +0.054/+0.150   0         n/a    975,037     54,243
4.0, port buffer in estimate, daf83e6     ECO, fill   +0.273     0         +0.107/+0.263   0         n/a    983,122     55,325
4.0 record, make signoff on de88499       sign-off    +0.157     0         +0.109/+0.292   0         0      983,122     55,325
release 4.0, make signoff on 9a20b85      sign-off    +0.157     0         +0.109/+0.292   0         0      983,122     55,325
4.0 layout at 6.410 ns (sign-off slack)   sign-off    -0.426     -41.96    +0.109/n/a      n/a       n/a    983,122     55,325
5.0 trial e1, default effort              route       +0.107     0         n/a             0         n/a    988,527     n/a
5.0 trial e2, high effort                 route       +0.392     0         n/a             0         n/a    n/a         n/a
5.0 trial e4, high, pitch 210             ECO, fill   +0.385     0         +0.101/+0.317   0         n/a    992,618     57,036
5.0 trial e5, high, pitch 225             ECO, fill   +0.362     0         +0.110/+0.347   0         n/a    988,578     56,791
5.0 trial e6, e4 with power recovery      ECO, fill   +0.222     0         +0.101/+0.316   0         n/a    990,454     57,044
5.0 trial e7, e5 with slack given back    ECO, fill   +0.132     0         +0.118/+0.353   0         n/a    982,127     56,508
5.0 trial e8, e5, area per period 0.6     ECO, fill   +0.332     0         +0.112/+0.320   0         n/a    993,179     57,513
5.0 trial e9, e7 and e8                   ECO, fill   +0.116     0         +0.122/+0.385   0         n/a    982,672     56,710
5.0 trial e10, e7, pitch 215              ECO, fill   +0.116     0         +0.114/+0.315   0         n/a    986,587     56,971
5.0 trial e11, e7, pitch 220              ECO, fill   +0.159     0         +0.116/+0.354   0         n/a    980,527     56,313
5.0 e11 with SRAM slew ECO (trial)        ECO, fill   +0.159     0         +0.116/+0.354   0         n/a    980,618     56,323
5.0 record, make signoff on b5331b9       sign-off    +0.110     0         +0.114/n/a      0         n/a    980,527     56,313
5.0 record, make signoff on c5935d9       sign-off    +0.110     0         +0.114/+0.350   0         0      980,618     56,323
5.0 STATUS fix, record on 680cd4c         placement   +0.146     0         +0.100/+0.188   n/a       n/a    947,360     53,056
5.0 STATUS fix, record on 680cd4c         CTS         +0.175     0         +0.100/+0.242   n/a       n/a    978,673     55,614
5.0 STATUS fix, record on 680cd4c         global rt   +0.168     0         +0.100/+0.190   0         n/a    980,420     55,812
5.0 STATUS fix, record on 680cd4c         route       +0.145     0         +0.067/+0.198   0         n/a    980,442     55,816
5.0 STATUS fix, record on 680cd4c         ECO, fill   +0.145     0         +0.105/+0.322   0         n/a    987,638     56,787
5.0 STATUS fix, record on 680cd4c         sign-off    +0.099     0         +0.096/+0.299   0         0      987,638     56,787
release 5.0, make signoff on ceafb32      sign-off    +0.099     0         +0.096/+0.299   0         0      987,638     56,787
========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======

Rows at the flow's stages come from its own reports, with the router's
extraction after routing. In the 2.0 rows, global routing left 3 gcell
edges over the adjusted capacity, each with free tracks, which counts as no
overflow, and 9 such edges in the global route on 680cd4c. Sign-off rows, and the route and ECO row of commit
``0216b31``, are the sign-off command's, with its own extraction. DRC
counts the KLayout deck's markers. Each run that decided something has a
record:

=======================================  ==============================================
record                                   run
=======================================  ==============================================
Placement: reset bypass built from       reset bypass of gates, before the AXI unit
gates
Outline frozen at RTL freeze             frozen outline, placement to ECO
Sign-off: first whole run                first whole run, and its fixes
Sign-off: make signoff on the frozen     make signoff, commits 89575b5 and c3ea5a8
outline
Via arrays and antenna repair            layout of make signoff on c3ea5a8
LEF abstract of the L                    views of c3ea5a8, before and after
Clock gates behind the wrapper           trial on 169ac35 and closure on 7cfbfb8
Decap before detailed routing            layout of c3ea5a8, routed again with decap
Sign-off: closure run                    make signoff on 7cfbfb8
Sign-off: release 1.0                    make signoff --release on 8bf37fe
Detector area recovery: cells before     synthesis of the 1.0 and 2.0 RTL by unit
and after
Sign-off: closure run of release 2.0     make signoff on 4221619
Release 2.0 against release 1.0          closure runs on 7cfbfb8 and 4221619
Sign-off: release 2.0                    make signoff --release on 76c5ae0
ECO of release 2.1                       make signoff on d12e92d, ECO on 2.0
Sign-off: release 2.1                    make signoff --release on a4951c5
SRAM clock pins on the tree              tree stage A/B on one placement with spares;
                                         the 2.1 layout rebuilt from a4951c5
Spare cells                              placement runs at pitches of 190 and 200 um
Metal fill and density                   first rebuild with and without fill, kit deck
Worst setup paths of release 3.0         2.1 layout, first rebuild, record layout
Sign-off of release 3.0                  integrated run, make signoff on e422c91 and
                                         the release run
ECO of release 3.1                       trial on the AND2, make signoff on 73654f5,
                                         on 1c1718e and 7ce7efd from clean
                                         checkouts; three attempts at equiv
Sign-off: release 3.1                    make signoff --release on de2e6b4
Power recovery of release 4.0            the fold on 54e9ef1, four layouts of the gated
                                         RTL, seven syntheses alone
Worst setup paths of release 4.0         layout of de88499 with a parasitics run
Sign-off of release 4.0                  make signoff --record on de88499 from a clean
                                         checkout, and the release run
Timing at 156 MHz: release 5.0           4.0 layout at 6.410 ns, trials e1 to e11, make
                                         signoff --record on b5331b9 (stopped) and
                                         c5935d9 from clean checkouts
STATUS at the tlast: release 5.0         unit bench on the RTL of eabfa6c and 680cd4c,
                                         make signoff --record on 680cd4c and the
                                         release run
=======================================  ==============================================

``runs/signoff.csv`` is written by the sign-off command's ``--record`` in
the runs of ``make signoff`` above, and holds the main figures that later
runs are held to within 2%: the rows of ``saic_eq`` for 3.0, written by
the record run on ``e422c91`` in place of the 2.0 rows, and those of
``saic_eq-eco`` for 3.1, written by the run on ``1c1718e`` from a clean
checkout in place of the 2.1 rows, and written again by the record run on
``7ce7efd``, which changed ``synth_cells`` alone (45,636 to 45,545). The
record run of 4.0 on ``de88499`` wrote the ``saic_eq`` rows anew, with the
clock and register power beside the total, and the ``saic_eq-eco`` rows
left with the fold, since 3.1 is built at its own commit.
