sdu_bank SRAM via plates
========================

The top's first whole sign-off run (top run 7) drew the partition's GDS in
full and found 783 markers of one rule, every one inside a partition::

    rule/M4.W.3  783 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                 at (157.10, 155.04) in sdu_top, (157.32, 155.04) in sdu_top ...

Mapped back into the partition, the markers sit in pairs 0.216 um apart at a
1.08 um pitch over the four counter SRAMs. They are the M4 plates of pdngen's
vias from the SRAM's M4 supply bars to the 0.216 um M5 straps of grid F. At
that strap width pdngen takes the wide via rule ``M5_M4widePWR0p864``, whose
plate covers the whole crossing, 0.216 by 0.096 um with two rows of cuts. At
the partition's own sign-off the SRAM is a black box drawn from its LEF pins,
so the plate merges into the 0.096 um bar and the rule holds. At the top, the
SRAM inside the partition's GDS is an empty cell, the plate stands alone, and
0.096 um is four times the minimum width. The partition's RUN-2 sampled 36 of
96 windows and saw no marker of this rule.

A finishing hook (``flow/sdu_bank/pre_final_report.tcl``, with
``flow/common/via_widths.tcl``) now edits the generated via on the routed
database before the final database and DEF are written. The first version
widened the plate to 0.120 um over the same cuts. The partition's sign-off
then found the plate sticking out of the bar::

    rule/M4.AUX.3  10 of 'M4 may not bend' at (29.50, 55.10) in sdu_bank ...

The hook now narrows the plate to 0.072 um, three times the minimum, with one
row of cuts, so that it lies inside the bar and stands clean alone. The hook
fails the stage on a via that it cannot change, and ``make
bank-via-widths-bad`` (in CI) shows that on a fixed via with a 0.096 um
plate. Nothing else in the database moves, so
the partition's netlist, parasitics and views are those of RUN-2.

====================================  ==================  ==================
Figure                                RUN-2               RUN-3
====================================  ==================  ==================
Verdict                               SIGNOFF PASS (28)   SIGNOFF PASS (28)
M4.W.3 at the top (top run 7)         783                 see top run 9
M4 plate of the SRAM vias             0.216 x 0.096 um    0.216 x 0.072 um
V4 cuts per crossing                  2                   1
IR drop VDD                           0.33%               0.34%, at SRAM 0
IR drop VSS                           0.43%               0.43%
Setup WNS SS / hold WNS FF            +32.6 / +1.3 ps     +32.6 / +1.3 ps
====================================  ==================  ==================

The deck again ran on 36 of 96 windows at the partition, so only the top's
run, which draws every partition in full, shows whether the plates are clean
everywhere.
