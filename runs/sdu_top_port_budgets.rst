Port budgets at FF on the re-fire change's tops
===============================================

The re-fire change's 850 MHz top (RTL of a86c2ec, flow of b81424f) passed
sign-off, but ``make check-port-budgets-ff`` found 8 of its 868 partition
ports under the hold side of their budget, all fire outputs of the east
column: 7 of ``u_bank1`` and 1 of ``u_bank3``, worst
``u_bank1/fire_task[0]`` at -5.1 ps. The late change's top gave the same 8.
This record gives the diagnosis and the runs that mended it. Figures are
setup at SS and hold at FF.

Diagnosis
---------

The timing ECO and the hold repair after it hold the port budgets in their
own sessions (``flow/sdu_top/port_budgets.tcl``): each arc of a partition's
view is assigned the time that its budget leaves, so the top's own hold
check at a port becomes the budget. The session of the hold repair was
loaded again on the routed, repaired database with sign-off's extraction.
It read the worst budget path at +1.0 ps and ``u_bank1/fire_task[0]`` at
+3.4 ps, where the flat check read -5.1 ps. Its path, at FF::

      15.1   40.6  130.3  248.5 v u_bank1/fire_task[0] (sdu_bank)
             49.3    9.2  257.6 v _19131_/A2 (AO21x1_ASAP7_75t_R)
       1.3    9.6   23.1  280.7 v _19131_/Y (AO21x1_ASAP7_75t_R)
              9.6    0.1  280.8 v u_fire_queue.g_partition[1].u_skid.spare_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          280.8   data arrival time
                          ...
                          277.4   data required time
                            3.4   slack (MET)

The assigned arc ends at the view's pin (248.5 ps, the partition's mean
register arrival plus the hold uncertainty), and the 9.2 ps of the top's
wire to the AO21 follow it. The flat check takes the hold side of an output
at the top's load, so that wire counts as the partition's there, and the
check's mean register arrival of ``u_bank1`` (239.9 ps) lies 0.6 ps under
the session's, which takes the midpoint of the view's earliest and latest
register. 3.4 - 9.2 - 0.6 = -6.4 ps, against the check's -5.1 ps.

Between the hold repair's source database and its routed result the same
path lost 3.8 ps (+7.2 to +3.4 ps): the port net's load fell from 18.2 to
15.1 fF, 2.4 ps of wire delay and 1.4 ps at the AO21.

The record of the re-fire change put the loss on routing after the ECO's
clock balance; the wire and the midpoint above are the larger part of it.

Fix
---

``port_budgets.tcl`` now gives the top's wire of every port net no minimum
delay, on the nets from each output pin to its loads and from each input's
driver to its pin (881 wires at 850 MHz), so the session splits the hold
side where the check does. It also keeps ``PORT_BUDGET_HOLD_MARGIN``
(3 ps, ``flow/sdu_top/config.mk``) over the budget's lower end on the hold
side, for the midpoint and for port nets that a repair changes before they
are routed again. The setup side is unchanged. Read with the new split and
no margin on the same routed database, the session gave -5.7 ps and 9
misses, against the check's -5.1 ps and 8.

The flow is that of commit 425148f. The partitions and the tops' flows up
to their routed databases before the timing ECO use neither the changed
script nor the new variable, and their databases were kept; the timing ECO,
the hold repair, the sign-off runs and every own check of the three tops
ran again, each at eight threads, the 850 MHz and 900 MHz tops side by side.
The timing ECOs started at commit 34cfaf5, whose ``port_budgets.tcl``
differs from 425148f's in one comment only.

Runs
----

==============================  ==============  ==============  ==============
Figure                          sdu_top         sdu_top_eco     sdu_top_900
==============================  ==============  ==============  ==============
ECO hold buffers                480 (476)       none            514
ECO route                       clean           none            DRT-1231 once,
                                                                43 nets again
Hold repair, budgets at start   -3.5 ps         none            -3.4 ps
Hold repair buffers             21 (25)         none            6, and 2 for
                                                                slew
Sign-off setup                  +35.7 ps        +35.7 ps        +78.1 ps
                                (+36.5)                         (+73.9)
Sign-off hold                   +5.8 ps (+6.5)  +5.8 ps         +6.8 ps (+6.6)
Sign-off                        PASS, 29        OPEN, 29        PASS, 30
                                                passed (levels)
Port budgets, SS                pass, 681.1 ps  pass, 681.1 ps  pass, 630.4 ps
Port budgets, FF hold side      +1.8 ps         +1.8 ps         +7.0 ps (+3.6)
                                (-5.1, 8 miss)  (-5.1, 8 miss)
Skew at SS                      115.9 ps        115.9 ps        122.4 ps
                                                                (120.2)
Routed cells                    22,842          22,842          21,524
==============================  ==============  ==============  ==============

Figures in brackets are those of the same configuration on the flow of
b81424f. The hold repair's budgets at start include the 3 ps margin. The
late change's top is the 850 MHz top repaired on the late change's
partition views; those views called for no cell and no net again.

The worst hold side at FF is now ``u_bank3/fire_source[9]`` at +1.8 ps on
both 850 MHz tops, and ``u_bank0/fire_source[11]`` at +7.0 ps on the grade.
Every own check of the three tops passes but skew at SS, which misses on
all three as before (pending row ``top-clock-insertion``): the mend does
not touch the clock tree, and the worst pair is the same, ``beat_q`` of the
APB core against a fire-queue skid flop of partition 3 (850 MHz) or a
counter SRAM clock pin of ``u_bank0`` (900 MHz). The grade's figure moved
by 2.2 ps with its new ECO.

The sign-off command's ``equiv`` on the late change's partition was run
once more with signoff 1.6d (``--only equiv`` on the same databases): it
leaves ``u_counter_ram.wb2_word[63]`` undecided as before, and the pending
row stays.

Not checked
-----------

No ``make signoff`` from a fresh clone was run, and ``make release`` was
not run on these databases.
