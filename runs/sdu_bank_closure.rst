sdu_bank clock, hold and spares at closure
==========================================

Flat timing of the signed-off RUN-3 partition in top run 11 left two misses
that start in the partition. Its counter SRAM pins saw the clock 54 to 55 ps
ahead of the mean register arrival at SS, and at 353.9 ps they were the
earliest sinks of both levels, 129.7 ps before the latest. Its hold at FF was
1.3 ps on its own, where flat timing reads a block 4 to 6 ps worse. The late
change also needs more spare gates than the 12 of each group.

SRAM clocks
-----------

Each SRAM's clock buffer climbed the register tree until the SRAM was 25 ps
early at FF, and one level moves the arrival by 20 to 40 ps, so the climb
stopped at the root net with the SRAMs 31 to 32 ps early at FF and 54 to 55
ps early at SS. The target is now 15 ps at FF, and BUFx2 pads close the gap
left by the climb. The first try left the buffer beside its SRAM. All four
climbed to the root net, which then carried four long wires, and the register
skew at global route rose from the 33 ps of the tree to 84 ps::

    figures 5_1_grt: clock clk slow registers 4152: insertion min 221.2, mean 263.5, max 305.1 ps, skew 83.9 ps
    [INFO RSZ-0032] Inserted 2289 hold buffers.

The buffer is now fed by a second one that sits beside the driver of the
tree net that it joins, so the tree net gains one input pin and the long wire
is on the SRAM's own branch. Every SRAM pin is then 24 to 30 ps early at SS
and 14 to 18 ps at FF, and no hold buffer drives an SRAM input (review R14).

Clock trunk rule
----------------

Double spacing at minimum width on the 144 trunk nets (those that drive no
register) passed global route without overflow on the first database, but on
the next placement it detoured the roots of the gated entry clocks. One root
net read 62.4 fF and 163 ps of wire, against 17.4 fF and 28 ps with the rule
removed from the same database, and the latest register's clock rose from
269 to 400 ps at SS. The rule stays off, with these figures in
``flow/sdu_bank/closure.mk``.

Hold margin
-----------

With 10 ps of margin in both repairs, sign-off read 4.7 ps at FF on paths
between coalescing entries on different gated clocks, 5.3 ps below global
route. The route stage's repair now keeps 15 ps (``ROUTE_HOLD_SLACK_MARGIN``),
which adds 738 hold buffers, and sign-off reads 9.1 ps. A buffer now sits on
each clock gate's enable, because the route stage's ``repair_design`` stopped
on a long enable net in front of a dont_touch gate::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_coalesce/g_entry\[22\].u_gate.enable

Spares
------

Each spare group now holds four sets of the twelve-gate mix (48 gates) and
four spare scan flops. The late change maps into 32 gates of the group beside
the merge logic, and ``make eco-spares`` checks the frozen netlist for them.

Result
------

=====================================  =================  =================
Figure                                 RUN-3 (9cbbe69)    closure (4d422dc)
=====================================  =================  =================
Setup WNS at SS, sign-off              +32.6 ps           +41.1 ps
Hold WNS at FF, sign-off               +1.3 ps            +9.1 ps
SRAM pins ahead of the register mean   54 to 55 ps SS     24 to 30 ps SS
                                       31 to 32 ps FF     14 to 18 ps FF
Register skew at SS, flow's report     32.6 ps            33.8 ps
Hold buffers                           1,275              3,303
Spare gates and flops                  24 and 8           96 and 8
Cells, final                           19,468             21,634
Cell area                              3,170.7 um2        3,331.0 um2
=====================================  =================  =================

The closure figures are those of the development database in
``build/flow_p2``; a clean ``make signoff`` run builds the same database and
signs it off (see the README for that run's figures). The register skew stays
over the specification's first 25 ps share, and the split is derived again
in the specification from the measured tree.
