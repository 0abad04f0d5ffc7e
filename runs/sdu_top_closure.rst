sdu_top clock balance, update repeaters and ECO correlation
============================================================

Top run 11 passed sign-off, but the project's own checks missed in three
places: skew across both levels (129.7 ps against 100 at SS), flat hold at FF
on 30 input-port paths (-3.6 ps), and the partitions' port budgets (74 of 868
ports over). Top run 13 is the first run with the fixes below, on the
partition of this closure (``runs/sdu_bank_closure.rst``, first database).

Clock balance
-------------

The tree aimed each top branch at the partitions' register arrival on midway
arrivals of placement estimates, while the skew limit is on late arrivals at
SS. The top's branches run through up to ten BUFx2 pads and long wires and
are derated further than the partitions' short feeds, so in run 11 the top's
registers came 25 to 35 ps after the partitions' in flat timing. The timing
ECO (``make top-eco``) now starts from sign-off's own extraction of the
routed database, one SPEF a corner, and moves every branch by adding or
removing pads ahead of its buffer, then trims with the last pad's drive
(``flow/sdu_top/clock_balance.tcl``). In run 13::

    clock_balance: register target 423.4 ps late at slow
    clock_balance: clk_crossbar from 430.0 to 425.3 ps at slow, target 423.4 ps, 10 pads now
    clock_balance: clk_east from 412.6 to 433.6 ps at slow, target 433.4 ps, 2 pads now
    clock_balance: clk_south from 375.5 to 411.9 ps at slow, target 413.4 ps, 7 pads now
    clock_balance: clk_srams from 225.1 to 227.4 ps at fast, target 227.1 ps, 3 pads now

Together with the partition's later SRAM clocks this took the skew across
both levels from 129.7 to 102.7 ps at SS (73.0 ps at FF). The remaining
spread runs from the top's descriptor SRAMs (372.8 ps, set 20 ps ahead at FF,
which is about 50 ps at SS) to the dispatch port registers in the east region
(475.5 ps, about 40 ps past their branch's mean). A second balance (ECO
variant eco2) sets the SRAM lead at SS, the east region on the partitions and
the margins at FF.

Update repeaters
----------------

``upd_ready`` of the east column had reached the enables of the whole output
register through glue gates that the placer left far from the spine. The
repeater now moves only its read pointer and registered ready on the
partition's ready, and every cell between an update pin and a repeater flop
is placed under the pin (review L1). ``upd_ready`` of ``u_bank1`` and
``u_bank3`` now takes 347.6 and 292.5 ps of the 705.6 ps budget.

ECO correlation
---------------

The flow's extraction and sign-off's give the same wire resistance and
capacitance on the clock trunk nets (``clk_hub_net`` 5,397.7 ohm in both).
The gap that run 11's ECO covered with 12 ps of hold margin and 20% of slew
was the stock report reading one SPEF for both corners, so its fast corner
did not time the extracted wires. The ECO now reads sign-off's SS and FF SPEF
by ``read_spef -corner``, and its margins cover only the nets that it routes
again (hold 5 ps, slew 10%). In run 13 the ECO read hold -3.4 ps before and
+5.2 ps after its repair (13 hold buffers), and sign-off then read +7.0 ps.

Result
------

=====================================  =================  =================
Figure                                 Run 11 (58bde92)   Run 13
=====================================  =================  =================
Skew across both levels, SS            129.7 ps           102.7 ps (66.1 in
                                                          eco2)
Skew across both levels, FF            not measured       73.0 ps (61.1 in
                                                          eco2)
Insertion, SS                          483.6 ps           475.5 ps
Flat hold at FF (func)                 -3.6 ps            +4.7 ps
Flat setup at SS (func)                +13.0 ps           +3.9 ps
Port budgets over, SS                  74 of 868          32 of 868
Port budgets over, FF                  not measured       85 of 868
``upd_ready`` of ``u_bank3``           945.6 ps           292.5 ps
Sign-off hold, worst of all            +7.5 ps            +7.0 ps
=====================================  =================  =================

The second balance (variant eco2 of run 13, commit a0917ec) set the top's
SRAMs 35 ps ahead at SS (391.9 ps), aimed the east region at the partitions
and balanced the margins at FF. Timed flat on the flow's own extraction of
that database (which equals sign-off's on the clock nets), the skew across
both levels is 66.1 ps at SS and 61.1 ps at FF, insertion 450.0 ps at SS::

    flat: SS insertion 450.0 ps against 595 ps, skew 66.1 ps against 100 ps
    flat: FF insertion 296.2 ps against 595 ps, skew 61.1 ps against 100 ps

Its port budgets still miss on 12 ports at SS and 79 at FF: ``rsp_data`` of
``u_bank0`` (748.9 ps at SS) and the fire outputs of ``u_bank1`` and
``u_bank3`` on the hold side at FF (down to -21.9 ps). The east column's fire
registers sit in the east region, whose long branch is balanced at SS and
arrives about 20 ps later than the partitions' registers at FF, where wire
delay scales less than cell delay. The top's own hold check passes on these
paths, since it counts the partition's internal clock-to-output, so the
repair does not see the budget. Planned next: a hold requirement on the top's
side of each partition output in the ECO, and a register or upper-layer
routing for the response path.

Run 13 still misses three own targets and one sign-off item. The response
data of ``u_bank0`` reaches the APB core in the east region through about 320
ps of long wires and is 3.8 to 33.5 ps over the setup side of its budget at
SS. The fire outputs of ``u_bank1`` fall below the hold side at FF (down to
-26.0 ps), because the north margin's registers see the clock later than the
partition's at FF although they are balanced at SS. Sign-off found one
register of the north margin on a mid-level net of its tree at 71.6 ps of
clock slew at TT (limit 60). The figures of the clean ``make signoff`` run are
in the README.
