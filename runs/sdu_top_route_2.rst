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

Run 10 went to GDS. Its flow is that of commit b139808 with an earlier
grid (M6 at 10.8 um, M8 and M9 at 10.8 um, M5 straps alone over every SRAM)
and a hold margin of 5 ps. Its sign-off run cleared every miss of
run 7 that the new views and the via fix address: no M4.W.3 marker, no LVS
short, the partition LEF as built, clock slew within 60 ps. Three misses
were left::

    fail hold/func/FF: -0.000643 ns (at least 0), ing3_data[63] to g_ingress[3].u_ingress.u_skid.spare_data[62]$_DFF_P_/D
    fail slew/func/SS: 1 pins over; worst _13983_/Y 0.3206 ns (at most 0.32)
    fail drop/VDD: 2.6603 % (at most 2.5), 18.6 mV at u_fire_queue.g_dispatch_class[2].u_queue.u_sram.u_macro

The SRAM's own terminal read 0.7 points more than the cells beside it, and
those read about 1.9%. Run 11 therefore doubles the M8 and M9 straps (1.6 um
at 5.4 um, the layers' 2.0 um width limit leaving no room to widen them),
gives the two narrow SRAM types different grids (the fire-queue
``fakeregfile_64x64`` gets M6 and M7 straps at 5.4 um of its own, joined to
M8, and the descriptor ``fakeram_256x128``, whose M7 straps left an
unrepaired channel at the die's north edge, keeps M5 alone), and raises the
flow's hold margin from 5 to 10 ps. The bump feed points are written again
from the new M9 straps (``make top-bumps``).

``make top-eco`` then repairs the routed database on the flow's own
extraction: slew and load with a margin, setup at 5 ps, hold at 12 ps, a
detailed placement, and detailed routing of the nets whose cells were
added, resized or moved. On run 10 it cleared hold and slew (sign-off then
missed only ir and record). On run 11 a slew margin of 10% left one pin at
0.3249 ns in sign-off's extraction, and 20% cleared it::

    repair_count: eco hold buffers 349, other new cells 17
    eco: 1162 nets to route again

==================================  ============  ============  ============  ============
Figure                              Run 7         Run 9 (GRT)   Run 10        Run 11 + ECO
==================================  ============  ============  ============  ============
Setup WNS at SS, sign-off           +102.5        n/a           +12.0         +13.0
Hold WNS, sign-off                  +2.0          n/a           -0.6          +7.5
Slew misses at SS                   52            n/a           1             0
IR drop VDD / VSS                   5.53 / 5.80   n/a           2.66 / 2.69   1.21 / 1.08
DRC markers (sampled windows)       783 M4.W.3    n/a           0             0
LVS shorts                          1             n/a           0             0
Register skew at SS, flow           52.2 (GRT)    69.1 (GRT)    43.3          61.6
Hold buffers                        839           1,130 (GRT)   641           1,448
Spine mouth / west spine use        46% / 25%     45% / 27%     63% / 67%     62% / 67%
Cells                               n/a           20,758        21,064        21,861
==================================  ============  ============  ============  ============

Times are in ps, and setup and hold come from sign-off's own runs. Hold for
run 11 is the worst of every mode and corner. The spine now carries the
update data of the east column to the repeaters, and its use rises to 67%,
under the 70% planned.

The whole sign-off run of run 11 and its ECO ended::

    SIGNOFF PASS sdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It was made with ``--record``, which wrote the top's row of
``runs/signoff.csv``. The project's own checks on the same build (commit
58bde92):

===========================================  ==================================  ======
Check                                        Result                              Status
===========================================  ==================================  ======
Flat setup, func and shift, SS and FF        +13.0 ps (func SS)                  pass
Flat hold, SS and shift FF                   +0.3 ps (func SS), +0.7 ps (shift)  pass
Flat hold, func FF                           -3.6 ps, 30 input-port paths        miss
Clock insertion, SS                          483.6 ps against 595 ps             pass
Skew with SRAM pins                          129.7 ps against 100 ps             miss
Channel widths                               11.88 and 11.664 um                 pass
Partition port budgets                       74 of 868 ports over                miss
SLVT share                                   15.6% for the chip                  pass
===========================================  ==================================  ======

The flat hold misses are paths from input ports to the ingress registers.
Flat timing measures the SDC's input delays against the mean clock arrival
of both levels, which the partitions' flops pull about 10 ps earlier at FF
than the top's own registers, against which sign-off reads +7.5 ps.
A second ECO with 18 ps of hold margin, to cover that shift, put 2,447 hold
buffers on the routed top and 6,376 nets up for routing again, and was
stopped before routing. The misses stay open, since the top's own sign-off
holds these paths with +7.5 ps, and the flat check's reference for the
ports is the one to settle first.

