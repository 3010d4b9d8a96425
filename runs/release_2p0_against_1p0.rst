Release 2.0 against release 1.0
===============================

Both columns come from a ``make signoff SIGNOFF_FLAGS=--record`` closure
run from an empty build folder: 1.0 on ``7cfbfb8`` (record Sign-off:
closure run) and 2.0 on ``4221619`` (record Sign-off: closure run of
release 2.0). Timing is the sign-off command's, with its own extraction.
The 1.0 figure marked (a) was not in the 1.0 records. It comes from the
1.0 layout rebuilt from ``f59f429`` (same RTL and flow as ``7cfbfb8``)
and timed by ``signoff run --only parasitics,slack``, whose setup at the
slow corner (+0.425 ns) and hold at both corners (+0.092 and +0.200 ns)
equal the closure run's.

=========================================  ======================  ====================
figure                                     1.0                     2.0
=========================================  ======================  ====================
cells, synthesized                         59,294                  45,721
cells, placed and routed                   67,843                  55,349
cell area, routed                          1,113,815 um2           973,279 um2
die, W x H                                 2,084 x 1,563 um        1,972 x 1,479 um
die area (bounding box)                    3,257,292 um2           2,916,588 um2
notch, W x H                               729.4 x 703.35 um       690.2 x 665.55 um
utilization over the L core, routed        53.9%                   54.4%
setup, func, slow / fast                   +0.425 / +2.231 ns (a)  +0.251 / +2.144 ns
hold, func, fast / slow                    +0.092 / +0.200 ns      +0.109 / +0.329 ns
setup, shift, slow                         +18.917 ns              +21.936 ns
clock skew, port skew                      0.150, 0.076 ns         0.179, 0.091 ns
static IR drop, VDD                        0.102%                  0.078%
power at the workload, typical corner      56.18 mW                38.84 mW
of which clock network                     15.68 mW                10.30 mW
burst cycles (testbench ``workload``)      15,734                  15,746
mutants, all / control                     26 of 30 / 18 of 20     27 of 30 / 17 of 20
coverage, lines / branches                 98.9% / 98.3%           98.6% / 98.3%
clock gates, flops behind them             178, 3,485              214, 5,413
flops with an enable and a reset           about 2,800             412
wire length                                3.54 m                  3.08 m
=========================================  ======================  ====================

The die shrinks by 10.5% and the synthesized cells by 23%. The cells
shrink more than the die because the detector's flops, which are
large, stay (1,920 against 2,338) while its logic goes, so the cell area
falls by 13% only. The workload power falls by 31%, almost all of it in
the clock network (15.68 to 10.30 mW) and the registers (34.15 to
22.34 mW), while the logic stays near 6.2 mW. That fits the detector's
registers, which in 1.0 were clocked in every cycle and now sit behind
gates that open only while their stage works; the power was not broken
down by unit.

Setup at the slow corner lost 0.17 ns, on a path of the QR boundary unit
whose RTL did not change. The margin is still positive at every corner,
and hold gained 17 ps at the fast corner. The burst takes 12 cycles more:
the trellis takes a symbol at most every four cycles, but the filter
delivers one every five (specification, section Cycle budget at T = 2).

The notch, being 35% by 45% of the box, shrank with it by 39 x 38 um. The
receive ADC must fit in the 2.0 notch (integration notes). Nothing in the
block was enlarged for it.
