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

Slew on the global routes, second version
-----------------------------------------

In ECO variant eco4 the global routes showed one slew miss, and
``repair_design`` on those estimates inside the incremental route stopped the
ECO::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5414/Y'
    and net 'net5413' at grid (172425, 98895): found route to 1 pins, expected 2

The ECO now sizes the driver of each miss on the global routes up to at least
BUFx12f instead (eco5)::

    eco: wire9558 sized from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L for slew or load on the global route

Long-wire buffers on paths that miss
------------------------------------

With ``beat_q`` 60 ps late (eco5) the response port was still 712.8 ps
outside against 705.6, and the path was the same cell for cell as before the
ECO. Its three long-wire buffers drive 24 to 38 fF each:

==============================  ======  ======  =======
Stage                           Cap     Slew    Delay
==============================  ======  ======  =======
``place6195`` (BUFx3)           23.8    101.5   41.4
``_25161_`` (NAND2x1), wire             51.0    113.0
``wire7302`` (BUFx10)           37.8    54.8    153.9
``_25164_`` (OA211x2), wire             36.4    179.1
==============================  ======  ======  =======

A resized buffer keeps its nets' extraction, so after the budgets are set the
ECO sizes up, one step at a time, each buffer that drives more than 40 um on
the worst path of every endpoint that misses, and keeps a step only where the
endpoint's slack grows (ECO variant eco6)::

    port_budgets: place6195 sized to BUFx12f_ASAP7_75t_R, u_apb.u_core.beat_q$_SDFF_PN0_/D from -41.3 to -18.8 ps
    port_budgets: 18 long-wire buffers sized up on paths that miss

On the clean run's routed top this took ``rsp_valid`` of ``u_bank0`` from
712.8 to 645.1 ps outside, and every port is within its budget at SS (worst
``u_bank0/rsp_data[6]`` at 673.8 ps) and at FF (worst hold side +1.1 ps).
eco6 ran at four threads, and its detailed route left the 168 um net of the
first slew miss at 0.3476 ns at sign-off, where eco5's read 0.3102 ns with
the same BUFx12f in front of it: the global routes had read that net under
the limit. The check on the global routes now keeps the ECO's 10% slew
margin. With the long-wire buffers sized, ``beat_q`` needs less delay, and it
is now asked for 30 ps (two pads, about 38 ps), so that it stays among the
other flops: with 60 ps it was the latest flop of both levels and set the
skew at 91.8 ps.

Result on the clean run's routed top
------------------------------------

=====================================  ==============  ==========  ==========
Figure                                 ECO at 480fd26  eco3        eco5
=====================================  ==============  ==========  ==========
Sign-off                               FAIL (slew)     pass (1)    pass (1)
Setup, sign-off, SS                    +6.8 ps         +14.4 ps    +14.9 ps
Hold, sign-off, worst                  +3.4 ps         +5.0 ps     (2)
Flat hold at FF (func)                 -1.7 ps         +5.0 ps     +1.2 ps
Skew across both levels, SS            105.4 ps        67.7 ps     91.8 ps
Skew across both levels, FF            70.2 ps         64.6 ps     65.0 ps
Insertion, SS                          471.1 ps        450.0 ps    471.4 ps
Port budgets over, SS                  3 of 868        1 of 868    1 of 868
                                                                   (712.8 ps)
Port budgets under the hold side, FF   73 of 868       0 of 868    0 of 868
Cells                                  22,152          22,571      (2)
ECO hold buffers                       (3)             429         161
=====================================  ==============  ==========  ==========

(1) Apart from the checks that a development run cannot pass: ``levels`` and
``record``, which need the partition's sign-off run in the same build, and in
eco3 the stale pending row for the slew miss.
(2) See the clean run in the README, whose ECO is eco5's.
(3) 1,097 hold buffers in the routed top, flow and ECO together.

In eco5 the latest flop at SS is ``beat_q`` itself (471.4 ps), so its 60 ps
raise the skew across both levels from 67.7 to 91.8 ps. eco3 added 429 hold
buffers where eco5 added 161, because its balance still read the east
partitions' clock pins 22.6 ps early (above), so that every path launched
there looked 22.6 ps shorter to its hold repair.

``make signoff`` at 10cadda, on the build of the clean run at e87f6bd, redid
the top's ECO (the same as eco7) and everything after it, and passed all 33
steps; ``signoff run --release`` then passed on all four configurations
(README, Release 1.0).
