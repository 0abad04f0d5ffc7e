sdu_top port budgets, ECO correlation and the clean run
=======================================================

The clean ``make signoff`` run at 480fd26 passed the partition and missed
at the top in four places: one slew miss at sign-off on a net that the timing
ECO had buffered, skew across both levels (105.4 ps at SS), flat hold at FF
(-1.7 ps) and the partitions' port budgets (3 ports over at SS, 73 under the
hold side at FF). Every change below is in the top's timing ECO
(``flow/sdu_top/eco.tcl``), so the top's flow up to the routed database is
the same as in that run, and each fix was judged on that run's routed top
before the next clean run. ECO variant eco3 is the first with the port
budgets and the second slew judgement; its sign-off ran with the clean run's
partition.

Port budgets
------------

The top's sign-off times the partitions through their Liberty views, and a
view only uses what the partition needs of its 470.4 ps, so the top's own
setup and hold checks pass paths that take more than their 705.6 ps outside.
The ECO now assigns every clock-to-output arc and every input check of the
four copies the time that the budget leaves the partition
(``flow/sdu_top/port_budgets.tcl``), counted from each copy's mean register
arrival. That mean is the arrival at the copy's clock pin plus the midpoint
of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``: on the
clean run the fast view's 97.6 and 135.8 ps put ``u_bank1`` at 245.6 ps,
where flat timing measured 245.4 ps. The assigned values are set back by the
cell derate and start from the early or late arrival at the clock pin, as
the arcs do::

    port_budgets: u_bank1 registers about 245.5 ps at fast (clock pin 120.0 to 137.7, internal 116.7)
    port_budgets: 396 output and 468 input arcs of 4 copies set to their budgets
    eco budgets: setup -112.9 ps, hold -30.0 ps, 2 slew and 0 load misses
    [INFO RSZ-0032] Inserted 429 hold buffers.
    eco after: setup 5.8 ps, hold 5.0 ps, 0 slew and 0 load misses

Scan ports are left out, since the budgets apply in func. The hold side of
every fire output now passes (worst ``u_bank2/fire_task[0]`` at +31.8 ps at
FF); one port stayed over at SS, ``u_bank0/rsp_valid`` at 758.3 ps.

Response path
-------------

``rsp_valid`` of ``u_bank0`` leaves the partition's north edge and reaches the
APB core's ``beat_q`` through an OR tree that combines it with ``u_bank1``'s
in the north margin, crosses the east column to the south margin on the upper
layers and turns north-east to the core at (278, 48) um, about 400 um::

    u_bank0/rsp_valid (sdu_bank)       608.7  819.2
    wire7302/Y (BUFx10_ASAP7_75t_R)    153.9 1299.7
    _25164_/Y (OA211x2_ASAP7_75t_L)    176.9 1476.6
    u_apb.u_core.beat_q$_SDFF_PN0_/D          1571.3

The ECO's repairs cannot see this path as it is, because a net whose pins
change loses its extraction in the session and is then timed without wire
(``net9557``, the BUFx2 net of the slew miss, read 0.000 fF of wire
capacitance). ``beat_q``'s own paths have over 440 ps of setup slack, so the
ECO clocks it 60 ps later at SS with three clock pads in front of its clock
pin (``flow/sdu_top/useful_skew.tcl``). Its one hold path that shrinks, to
the scan input of ``beat_data[13]``, is repaired with the others.

Slew after the ECO
------------------

The miss at sign-off was ``wire9228/A`` at 0.3825 ns against 0.32 ns. The
ECO's ``repair_design`` had put a BUFx2 in front of a 168 um net down the
column gap, and timed the new net without wire. After the incremental global
route the ECO now estimates every net from its route and repairs slew and
load again where they miss. In eco3 nothing missed there, and sign-off found
no slew or load miss, so the pending row went.

Clock balance
-------------

A trial pad on a branch that was built without pads changes the pins of the
net that the branch shares with its siblings, and that net then loses its
extraction. After the trial on ``clk_bank_east`` the east partitions' clock
pins read 22.6 ps early for the rest of the session::

    u_bank1/clk 207.6   <- start
    u_bank1/clk 211.9   <- pad added on clk_bank_east
    u_bank1/clk 185.0   <- pad removed again

A branch now keeps its first pad, and one built without pads is left as it
is. The east partitions and the clock gates' branch were within 3 ps of their
targets without pads in both ECOs.

Result on the clean run's routed top
------------------------------------

=====================================  ====================  =================
Figure                                 ECO at 480fd26        ECO eco3
=====================================  ====================  =================
Sign-off                               FAIL (slew, 1 net)    all pass (1)
Setup, sign-off, SS                    +6.8 ps               +14.4 ps
Hold, sign-off, worst                  +3.4 ps               +5.0 ps
Flat hold at FF (func)                 -1.7 ps               +5.0 ps
Skew across both levels, SS            105.4 ps              67.7 ps
Skew across both levels, FF            70.2 ps               64.6 ps
Insertion, SS                          471.1 ps              450.0 ps
Port budgets over, SS                  3 of 868              1 of 868
Port budgets under the hold side, FF   73 of 868             0 of 868
Cells                                  22,152                22,571
ECO hold buffers                       (2)                   429
=====================================  ====================  =================

(1) Apart from the checks that a development run cannot pass: the stale
pending row for the slew miss, and ``levels`` and ``record``, which need the
partition's sign-off run in the same build.
(2) 1,097 hold buffers in the routed top, flow and ECO together.

The results of the next clean run follow in the README.
