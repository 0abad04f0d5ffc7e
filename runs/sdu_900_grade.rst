900 MHz grade
=============

The grade implements the late change's function again at 1.111 ns, with the
partition's outline and pins and the top's die, pins and partition sites of
the 850 MHz databases. Each attempt below was judged at placement, the clock
tree and global route before detailed routing was started. Figures are setup
at SS and hold at FF from the flow's own reports (placement estimates up to
the clock tree, global-route parasitics at global route, extraction after
routing) unless sign-off is named.

Partition, attempt 1
--------------------

The first attempt ran the 850 MHz partition's flow unchanged on the late
change's sources, with the grade's constraint (``constraints/sdu_bank_900.sdc``,
the counter SRAMs' check derate timed from placement on) and synthesis mapped
for 1,111 ps. Synthesis gave 17,372 cells, 100 fewer than the 850 MHz late
change, and the floorplan started at 51.9% utilization in the same core.

The merge path's neighbour, the victim select, set the figure at every stage::

    Startpoint: u_coalesce/victim_first[24]$_DFF_P_
    Endpoint: u_coalesce/victim_second[14]$_DFF_P_
                                  79.9   slack (MET)

No stage needed a change, so the attempt went on to sign-off. Hold at the
counter SRAMs ended at +7.2 ps at FF (``u_counter_ram/wb2_index[1]`` into bank
1's SRAM), above the 5 ps guard that Release 1.1 could not restore.

=================================  ===========  ===========  ===========  ===========
Figure                             Placement    Clock tree   Global rt.   Final
=================================  ===========  ===========  ===========  ===========
Setup WNS at SS                    +79.9 ps     +52.4 ps     +21.0 ps     +32.2 ps
Hold WNS at FF                     -10.9 ps     +7.5 ps      +14.6 ps     +9.8 ps
Hold buffers                       0            2,483        3,112        3,112
Register skew at SS                n/a          25.1 ps      26.8 ps     32.7 ps
SLVT share of cells                21.0%        17.7%        17.2%        17.2%
Cells                              17,312       20,840       21,493       21,493
Global-route overflow              n/a          n/a          0            n/a
=================================  ===========  ===========  ===========  ===========

Sign-off (``make bank900-signoff``) passed every check of the partition but
``record``, which has no row for a new configuration until a run with
``--record`` writes one.

Top, attempt 1
--------------

The first attempt ran the 850 MHz top's flow on the grade's sources,
constraint and partition views. After the clock tree the repair stopped at
-118.6 ps at SS (TNS -1,482.5 ps), on the registered ready of the update
repeater of ``u_bank3``::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 24 | 275 | 20 | 21 | 4 | +0.0% | -118.631 | -14173.7 | -1482.5 | 30 |
        g_update\[3\].g_repeater.u_repeater.in_ready$_SDFF_PN0_/D

The placement hook moves the cells between the partition's update pins and
the repeater's flops under those pins, to depth four. The registered ready
and the push logic are not in that cone, and global placement had put them
at x = 342 um, in the east region, while the entries and pointers sat at
x = 160 to 202 um under the pins. The ready's own input then crossed the
die from a write pointer on the spine branch of the clock to a register on
the east branch::

    536.6 ^ g_update[3].g_repeater.u_repeater.write_pointer[0]$_SDFF_PN0_/CLK
   1383.1 v place5418/Y (BUFx12f_ASAP7_75t_L)       173.8 ps of wire and cell
   1650.1 v g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/D
            -48.6   slack (VIOLATED), placement parasitics

In the 850 MHz top the same register sits at x = 314 um, and Release 1.1's
worst top path (ready to ``entry_data[52]``, 224.3 ps of wire) is the
other half of this detour. A trial of the same flow on the 850 MHz late
change's partition views had placed the write pointer in the east region
too and met the tree stage at -0.8 ps, which shows that the result turns on
where global placement happens to leave these few cells.

The attempt was stopped in global route, where the repair stood at -52.9 ps.

Top, attempt 2
--------------

The placement hook now also moves, for each repeater, its remaining flops
and every gate whose sinks all lie in the repeater to the mean x of the
repeater's moved flops (``REPEATER_CONTROL`` in the grade's configuration;
the 850 MHz top does not set it)::

    repeaters: update repeater of u_bank1, 376 more cells moved to x 175.8 um
    repeaters: update repeater of u_bank3, 359 more cells moved to x 176.5 um

The registered ready of ``u_bank3``'s repeater then sits at x = 184.3 um with
its entries.

=================================  ===========  ===========
Figure (SS unless named)           Attempt 1    Attempt 2
=================================  ===========  ===========
WNS after placement, no scan_en    -315.6 ps    -87.6 ps
TNS after placement, no scan_en    -14,137 ps   -3,161 ps
Setup WNS after the tree           -118.4 ps    +2.1 ps
Hold WNS after the tree, FF        +3.0 ps      +3.3 ps
Hold buffers after the tree        1,042        812
Register skew after the tree       41.9 ps      50.8 ps
=================================  ===========  ===========

Global route then stopped on six overflows, all in the south half of the
spine at x = 172 to 179 um, where the moved gates had been stacked at the
repeater's mean x. After the router had given up the double-spacing rule of
four clock nets (``clk_bank_east_net``, ``clk_bank_west_net`` and two spine
leaves, against two in the 850 MHz top), 138 extra iterations later::

    violation type: Horizontal congestion
        srcs: net:g_update\[3\].g_repeater.u_repeater.out_data\[57\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (172.7100, 88.9200) - (173.2800, 89.4900) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

Top, attempt 3
--------------

Each moved gate now goes to the mean x of the moved cells that it connects
to, and gates that land on one x fill that column's rows before the next
column, so the gates spread over the repeater's pins instead of one stack.

::

    repeaters: update repeater of u_bank1, 376 more cells moved beside the cells that they connect to, 89 columns
    repeaters: update repeater of u_bank3, 359 more cells moved beside the cells that they connect to, 95 columns

Global route converged as in the 850 MHz top, giving up the rule on the two
partition-pair clock nets only, with no overflow.

=================================  ===========  ===========  ===========
Figure (SS unless named)           Attempt 1    Attempt 2    Attempt 3
=================================  ===========  ===========  ===========
WNS after placement, no scan_en    -315.6 ps    -87.6 ps     -75.7 ps
Setup WNS after the tree           -118.4 ps    +2.1 ps      +0.4 ps
Hold WNS after the tree, FF        +3.0 ps      +3.3 ps      +2.6 ps
Register skew after the tree       41.9 ps      50.8 ps      43.5 ps
Setup WNS at global route          -52.9 ps,    overflow     +1.2 ps
                                   stopped
Hold WNS at global route, FF       n/a          n/a          +10.1 ps
Hold buffers at global route       n/a          n/a          1,288
Global-route overflow              n/a          6            0
=================================  ===========  ===========  ===========

The routed top read +31.5 ps of setup at SS and -8.8 ps of hold at SS on
sign-off's extraction, and the timing ECO (``make top900-eco``) then balanced
the branches again, held the partition arcs to the grade's 666.6 ps budgets,
sized three long-wire buffers and added 143 hold buffers::

    eco before: setup 31.5 ps, hold -8.8 ps, 220 slew and 0 load misses
    port_budgets: 396 output and 468 input arcs of 4 copies set to their budgets
    eco after: setup 21.1 ps, hold 5.0 ps, 0 slew and 0 load misses

Sign-off of that database passed every check but ``clocks``::

    fail slew/func/TT: 92.414 ps (at most 60), u_fire_queue.g_partition[0].u_skid.out_data[29]$_DFFE_PP_/CLK; 4 of 3857 pins over

The leaf ``clknet_3_1_0_clk_north_net`` in the north margin drives nine
registers from x = 156.8 to 253.9 um and one of the tree builder's dummy
loads (``clkload230``, an ``INVx5`` whose output drives nothing). The tree
stage splits every leaf that spans more than 60 um (``CLOCK_LEAF_SPAN``), but
only a leaf whose sinks are all registers, so this one was left whole. The
split now passes over dummy loads when asked, and the grade's timing ECO
splits such leaves on the routed database (``ECO_LEAF_SPAN``), ahead of its
repairs::

    clock_tree: leaf clknet_4_9_0_clk_south_net spans 65.9 um, 3 of 6 registers to clknet_4_9_0_clk_south_net_split_0
    clock_tree: leaf clknet_3_1_0_clk_north_net spans 98.0 um, 5 of 9 registers to clknet_3_1_0_clk_north_net_split_1
    clock_tree: leaf clknet_3_1_0_clk_north_net_split_1_net spans 80.4 um, 3 of 5 registers to clknet_3_1_0_clk_north_net_split_1_net_split_2
    clock_tree: 3 long leaves split

The second sign-off run, on that ECO, missed two items by a hair::

    fail hold/func/FF: -0.000374 ns (at least 0), u_fire_queue.g_partition[0].u_skid.out_data[31]$_DFFE_PP_/QN to u_fire_queue.g_partition[0].u_skid.out_data[43]$_DFFE_PP_/SI; 1 of 8850 endpoints miss
    fail slew/func/TT: 60.917 ps (at most 60), u_fire_queue.g_partition[1].u_skid.out_data[22]$_DFFE_PP_/CLK; 1 of 3857 pins over

The hold miss is a scan path between two registers of a split leaf. The ECO
times the nets that it creates without their wire, and the routed wire of
the new leaf delayed the capturing register about 5.4 ps at FF, past the ECO's
5 ps hold margin. The grade's ECO now keeps 10 ps (``T9_ECO_HOLD_MARGIN``).
The slew miss is a register that the tree builder left 48 um out on a net
that feeds four leaf buffers, at the far end of that net. The ECO now moves
any register more than 30 um from the driver of such a net to the nearest
leaf buffer below it (``ECO_TRUNK_REGISTER_SPAN``)::

    clock_tree: u_fire_queue.g_partition\[1\].u_skid.out_data\[22\]$_DFFE_PP_ from clknet_4_10__leaf_clk_east_net to clknet_leaf_58_clk_east_net, 7.9 um from the leaf buffer
    clock_tree: 1 registers moved off tree nets
    repair_count: eco hold buffers 365, other new cells 11
    eco after: setup 21.1 ps, hold 10.0 ps, 0 slew and 0 load misses

The flow's own final report of this database reads -20.2 ps of setup at SS,
on paths from ``scan_en``, which the flow's constraint leaves free and times
against the core clock and which sign-off holds constant in both modes. The
third sign-off run gave SIGNOFF PASS (30 checks, setup +37.4 ps at SS, hold +0.1 ps, IR drop 1.26%):

=================================  ===========  ===========  ===========
Sign-off run of the top            1            2            3
=================================  ===========  ===========  ===========
Timing ECO hold margin             5 ps         5 ps         10 ps
Leaves split in the ECO            0            3            3
Registers moved off tree nets      0            0            1
Hold buffers added by the ECO      143          143          365
slack                              pass         hold -0.4 ps pass
clocks (slew at TT, limit 60 ps)   92.4 ps      60.9 ps      pass
Verdict                            FAIL         FAIL         PASS (30)
=================================  ===========  ===========  ===========

Own checks of the grade run so far: utilization 51.91% at the start, the
floorplan check, the partition's four scan chains of 1,038 flops, the
four-state simulation, the abstract's 228 pins against the 850 MHz
partition's, SLVT (partition 17.2%, top 0.0%, chip 13.8%), channels
(11.88 um between rows, 11.664 um between columns) and the top's die, pins
and partition sites against the 850 MHz top's, all passing. The checks that
read the top's sign-off run were not run.
