Lizardite-SDU integration notes
===============================

Lizardite-SDU is delivered as one hard block, ``sdu_top``, with its four
counter-bank partitions inside. It is about 340 x 185 um by the estimates, and
the LEF of each release gives its exact outline. The die carries two copies,
one for each half of the core array. This page tells you how to place them,
how to clock, reset and feed them, and what the unit expects from the chip
around it. Ports and registers are described in *Lizardite-SDU interface*,
and sizes and budgets are derived in *Lizardite-SDU specification*.

Placement
---------

Place each copy beside the half of the core array that it serves, with its
east edge, which carries the eight cluster ports, facing those clusters. The
ingress ports are on the west edge and should face the network interface. APB,
``pclk``, ``presetn`` and the scan ports are on the south edge, and ``clk``
and ``rst_n`` at the southwest corner.

Place a copy ``N``, or ``FN`` when its clusters lie to the west. ``FN`` swaps
the ingress and cluster edges and moves the clock pin to the southeast corner,
and it keeps the direction of each layer. Don't rotate the unit, because each
ASAP7 layer is drawn in one direction only.

The unit uses all layers from M1 to M9 over its whole outline, so no chip
signal can cross it. Route to its pins in channels along its edges. The east
edge has 1,040 cluster wires and the west edge 264 ingress wires, so leave
room for them there. The unit's LEF gives the pin layers and positions.

Clock
-----

The node clock tree hands ``clk`` off at the southwest corner pin. From that
pin the unit reaches each flop and macro clock pin within 595 ps at SS, with
at most 100 ps of skew inside it. Its Liberty view carries this insertion in
its timing arcs.

* Drive the pin with a buffer no weaker than ``BUFx4_ASAP7_75t_R`` placed at
  the pin, because the unit is timed with that driver.
* Keep the jitter and the node tree's skew at the pin within the uncertainty
  that the unit is timed with, 35 ps for setup and 8 ps for hold.
* Balance the node tree against the unit's insertion, because the port
  budgets below count from the mean clock arrival at the unit's registers, not
  from the pin.

``pclk`` runs at 100 MHz with no phase relation to ``clk``. In scan shift both
clocks run at 10 ns with ``scan_en`` at 1.

Resets
------

Both resets may be asserted and released asynchronously, because each passes
a two-flop synchronizer in each clock domain that uses it. Their minimum low
times and what each clears, alone or together, are given in *Lizardite-SDU
interface*, section Resets. With ``pclk`` at 100 MHz the minimum is 40 ns for
either reset, and both clocks must run while it is low. A shorter pulse, or a
pulse while a clock is stopped, can leave the two ends of the APB crossing
out of step.

After ``rst_n`` each partition initializes its counters for 128 cycles of
``clk``. The ingress ports take notifications meanwhile and hold them, and
APB accesses wait with ``pready`` low. The descriptor table keeps its contents
across both resets and is undefined after power-up, so software must load
every descriptor that it uses before it arms a counter.

Port budgets
------------

The unit is timed with these external delays, counted from the mean clock
arrival at its registers. Your side of each interface must fit in them, at SS
with 5% OCV and for hold at FF.

=========================  ==========  ==============  ========================
Ports                      Clock       Budget          Both ways
=========================  ==========  ==============  ========================
``ing0_`` to ``ing3_``     ``clk``     530 ps          Input and ``ready``
``dsp0_`` to ``dsp7_``     ``clk``     645 ps          Output and ``ready``
APB                        ``pclk``    5 ns            Input and output
All ports in shift         Both        4 ns            Input and output
=========================  ==========  ==============  ========================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a load
of 10 fF. Each valid/ready port follows the rules in
*Lizardite-SDU interface*, section Top-level ports. A cluster must raise its
ready whenever it can take a task, without waiting for valid, or its port
never counts as idle.

APB is a plain APB slave on ``pclk`` with a 12-bit byte address. Every access
crosses into ``clk`` and back, so it always has wait states.

Partition abstract and budgets
------------------------------

The partition ``sdu_bank`` is part of the hand-off, so that the unit can be
timed flat or rebuilt, but the chip does not instantiate it. Its abstract
holds:

* a LEF with the outline fixed at RTL freeze (about 108 x 72 um by the
  estimates), M1 to M6 obstructed, signal pins on M5 along the spine and outer
  edges, and VDD and VSS pins on M6,
* a Liberty view for each corner, each written in a session with one corner
  from an SDC without the clock port's driving cell,
* the GDS, the netlist and the SPEF of the routed partition.

Each partition port has 705.6 ps outside the partition and 470.4 ps inside,
60% and 40% of the period. The over-count ECO keeps the outline and all pins
of the partition, so the abstract's geometry holds for both databases and only
its timing views change. ``make handoff`` compares the two abstracts pin by
pin and stops if they differ.

The partition is 113.184 x 75.6 um. Its signal pins are on M5 on the two
long edges, the configuration, response and fire ports on the north edge and
the update ports, ``clk`` and ``rst_n`` on the south edge, in the partition's
own orientation. The copies in the south row are mirrored about the x axis,
so their north edge faces the die's south edge. Positions run from the
partition's west edge.

=====  =====  ===============  ====  =========  =======
Edge   Layer  Port             Pins  From (um)  To (um)
=====  =====  ===============  ====  =========  =======
north  M5     ``cfg_valid``    1     2.364      2.364
north  M5     ``cfg_op``       3     3.084      4.476
north  M5     ``cfg_index``    9     5.196      10.908
north  M5     ``cfg_data``     40    11.628     39.468
north  M5     ``scan_in``      4     13.644     98.556
north  M5     ``scan_out``     4     14.652     99.516
north  M5     ``cfg_ready``    1     40.188     40.188
north  M5     ``rsp_valid``    1     40.908     40.908
north  M5     ``rsp_data``     40    41.628     69.420
north  M5     ``scan_en``      1     70.140     70.140
north  M5     ``fire_ready``   1     70.860     70.860
north  M5     ``fire_valid``   1     71.580     71.580
north  M5     ``fire_code``    2     72.300     73.020
north  M5     ``fire_class``   2     73.740     74.412
north  M5     ``fire_task``    10    75.132     81.564
north  M5     ``fire_index``   9     82.284     87.996
north  M5     ``fire_source``  32    88.716     110.844
south  M5     ``upd_source``   32    4.380      29.292
south  M5     ``upd_incr``     20    30.108     45.372
south  M5     ``upd_index``    9     46.140     52.572
south  M5     ``upd_valid``    1     53.388     53.388
south  M5     ``upd_ready``    1     54.204     54.204
south  M5     ``clk``          1     56.604     56.604
south  M5     ``rst_n``        1     58.092     58.092
grid   M6     ``VSS``          1
grid   M6     ``VDD``          1
=====  =====  ===============  ====  =========  =======

The table is written by ``flow/common/interface_tables.py`` from the
abstract.

The port budgets as the partition meets them in place are below, from flat
timing of both levels on the 850 MHz top of commit 425148f (the re-fire
change's RTL of a86c2ec), with ``make check-port-budgets`` and
``check-port-budgets-ff``. For each port bus the setup side is the largest
outside part over the four copies at SS and FF, and the hold side the
smallest. A setup side above 705.6 ps or a hold side below 0 would miss the
budget, and none does: the worst setup side is ``u_bank0/cfg_index[3]`` at
681.1 ps (SS) and the worst hold side ``u_bank3/fire_source[9]`` at +1.8 ps
(FF). The top after the late change gives the same worst sides and bus figures
within 0.1 ps.

===============  ====  ======  ===============  ==============
Port             Bits  Dir     Setup side (ps)  Hold side (ps)
===============  ====  ======  ===============  ==============
``cfg_data``     33    input   668.2            103.7
``cfg_index``    9     input   681.1            129.9
``cfg_op``       3     input   569.5            133.6
``cfg_valid``    1     input   414.5            52.0
``fire_ready``   1     input   311.2            24.3
``rst_n``        1     input   629.0            245.0
``scan_in``      4     input   252.5
``upd_incr``     20    input   484.8            31.3
``upd_index``    9     input   465.2            33.7
``upd_source``   32    input   516.6            22.7
``upd_valid``    1     input   406.8            51.6
``cfg_ready``    1     output  512.7            27.4
``fire_class``   2     output  444.3            9.6
``fire_code``    2     output  307.0            41.2
``fire_index``   9     output  266.7            11.7
``fire_source``  32    output  292.1            1.8
``fire_task``    10    output  332.1            2.4
``fire_valid``   1     output  316.6            11.9
``rsp_data``     40    output  648.9            33.5
``rsp_valid``    1     output  631.7            22.3
``scan_out``     4     output  379.5
``upd_ready``    1     output  389.0            32.7
===============  ====  ======  ===============  ==============

The table is written by ``flow/common/interface_tables.py`` from the port
check's tables (``build/targets/port_budgets_SS.csv`` and ``_FF.csv``).


Power
-----

The unit has one supply pair, VDD and VSS, brought in on its M9 straps. Its
static IR drop is at most 3% of the supply per rail, 21 mV at 0.70 V, counted
from the bumps. Of that, the top level has 2.5% and each partition 0.5%,
because the drops of the two levels add.

The unit's analysis assumes a checkerboard of 16 um VDD and VSS pads at a
35 um pitch, models each bump as points on the M9 straps under its pad, and
feeds each partition only where the top's M7 straps cross its M6 pins. The
drop above the bumps, in the package and the pads, is yours and lies outside
the 3%. If your bump map over a copy differs, the unit's analysis must be run
again with your map.

For the chip's own power analysis, the 24 macros are estimated at 54 mW per
copy. Cell power comes from the sustained workload of the testbench and is
recorded with the runs.

Scan
----

The unit has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``, with
``scan_en`` shared. Chains 0 to 15 are the partitions', chains 16 to 19 hold
the top's ``clk`` flops and chain 20 its ``pclk`` flops. The flops have only
an inverting output, so a chain with an odd number of flops inverts what it
shifts. Each chain runs on one clock, so no lockup is needed between them.

900 MHz grade
-------------

The 900 MHz grade of the unit (``sdu_top_900``, around four copies of
``sdu_bank_900``) is a drop-in for the 850 MHz unit after the late change. It
has the same function, the same 352.08 x 191.16 um die and the same pins at
the same places, so it takes the same site on the die, the same placement and
the same routing channels. To use it in place of the 850 MHz unit:

* Take the grade's GDS, netlist, SPEF and effective SDCs from ``make
  handoff`` (files named ``sdu_top_900`` and ``sdu_bank_900``) in place of
  the 850 MHz ones.
* Clock ``clk`` at 1.111 ns. The ingress (530 ps), cluster (645 ps) and APB
  (5 ns) budgets are unchanged, so your side of each interface keeps its
  budget and loses 65 ps of period on its own side.
* Insertion from the corner pin stays within 595 ps and skew within 100 ps,
  so the node clock tree's hand-off at the corner pin is unchanged.

The grade's partition has the 850 MHz partition's outline and all 228 pins
at the same places and on the same layers. ``make handoff`` compares its
abstract with the 850 MHz one pin by pin (``tests/lef_pins.py``) and stops if
they differ, and ``make grade-checks`` compares the grade top's die, pins and
partition sites with the 850 MHz top's (``tests/top_sites.py``).

Each grade partition port has 666.6 ps outside the partition and 444.4 ps
inside, 60% and 40% of 1.111 ns, counted from the mean clock arrival at its
registers as at 850 MHz. A top built around the grade's partition must hold
its paths to and from the partition pins to the 666.6 ps.

What you must provide
---------------------

* A placement with the cluster edge toward its clusters, no routing over the
  unit, and routing channels along its pin edges.
* ``clk`` at the corner pin as described under Clock, and ``pclk`` at 100 MHz.
* Resets that meet their minimum low times with both clocks running.
* A network interface and clusters that meet the port budgets and the
  valid/ready rules, with cluster ready raised without waiting for valid.
* An APB master at 100 MHz that tolerates wait states.
* The bump map and supply over each copy.
* A test controller that drives the 21 chains with both clocks at 10 ns.
* Software that loads the descriptor table after power-up and arms counters
  with a threshold above 0 and a class from 0 to 2.
