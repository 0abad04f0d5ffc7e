sdu_top on the signed-off partition views
=========================================

Run 7 (``sdu_top_route.rst``) was laid out on partition views that were
written again after its floorplan, and its first sign-off run missed
electrical, clocks, macros, lvs, drc and ir. Runs 8 to 10 start from
synthesis on the views of the signed-off partition (RUN-3) and carry the
fixes below. Each run went as far as its first blocking fault.

Run 8 took four fixes at once: the SRAM grid of the east region, slew and
load margins of 30% and 20% in design repair, a split of clock leaves that
span more than 60 um, and eight threads. The split hung the new buffer below
the old one, so the far half of each split leaf got one stage more. The tree
step showed it at once::

    figures 4_cts: clock clk slow registers 3764: insertion min 418.3, mean 446.4, max 553.6 ps, skew 135.3 ps

The latest registers were the spare flops of the north margin and the fire
skid buffer of ``u_bank0``, each behind two split buffers. Run 9 hangs the
copy of the leaf buffer on the leaf buffer's own input net instead, so both
halves keep the same depth, and its tree came out at 57.2 ps of skew.

Run 8 also stopped at the final report, on its own SRAM grid::

    [WARNING PSM-0039] Unconnected instance u_fire_queue.g_dispatch_class\[0\].u_queue.u_sram.u_macro/VSS at location (268.564um, 113.280um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The grid gave each SRAM its own M5 straps at 1.08 um and M6 straps at 5.4
um. pdngen draws a macro grid's straps only across the SRAM's pins, and over
the two narrow fire-queue SRAMs the M6 straps (264.6 to 272.3 um) fell
between two VSS straps on M7 (262.1 and 272.9 um). Neither halo extension
nor M7 straps of the SRAM grid served: the first is ignored for a macro
grid, and the second left an M7 channel at the die's north edge that pdngen
could not repair (PDN-0179). Run 10 keeps only the SRAM grid's M5 straps,
joined to the core grid's M6, whose pitch goes from 21.6 to 10.8 um. A grid
check on the floorplan finds no SRAM pin cut off.

The partition's port budgets, checked against flat timing on run 7, failed
at ``upd_ready`` of ``u_bank1`` and ``u_bank3`` (794 and 874 ps outside the
partition against 706 ps). The 125 cells of each east update repeater lay
spread from the west strip to the east edge, so ``upd_ready`` crossed the
die to their enables. Run 10 moves each repeater, after global placement,
into the half of the spine that faces its partition's update pins. A fence
there made the global placer diverge (GPL-0305), because it counts the
spine's soft blockage as fixed area inside the fence::

    [INFO GPL-0015] Region area:                   319.857 um^2
    [INFO GPL-0017] Fixed instances area:         2188.225 um^2

so the move is made once, in the hook after global placement, and the
detailed placer keeps the cells there.

==================================  ============  ============  ============
Figure at global route              Run 7         Run 9         Run 10
==================================  ============  ============  ============
Setup WNS at SS                     +13.6         +3.6          +0.9
Hold WNS at FF                      n/a           +3.6          +4.9
Register skew at SS                 52.2          69.1          48.7
Hold buffers (tree and route)       744 + 95      1,130         641
Spine mouth use                     46%           45%           63%
Spine, west of the east column      25%           27%           67%
Cells                               n/a           20,758        21,064
==================================  ============  ============  ============

Times are in ps. The spine now carries the update data of the east column
to the repeaters, and its use rises to 67%, under the 70% planned.
