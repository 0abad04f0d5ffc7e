Design review
=============

The architecture of Lizardite-SDU was reviewed before design work by readers
who took no part in it and had only the requirements and the architecture.
They worked concrete cases through it and reported only faults that they could
show. The table keeps each finding, its fix, and the test or run that covers
it. Where the cover is not yet in place, the status column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss on counter Y one or two cycles after Y was evicted reads the
       SRAM before the write-back lands, merges the stale word and loses the
       evicted counts.
     - serious
     - A write-back buffer holds every evicted word from its eviction until two
       cycles after its SRAM write and is searched at L. Its word replaces the
       SRAM word at R2. The SRAM model returns X for a read and a write of one
       address in one cycle.
     - Murphi pipeline model (``make model``: misses 1 to 3 cycles after an
       eviction, and the run with the window cut to one word fails). Bench
       runs ``test=counters`` and ``test=murphi`` (eviction then miss at
       distances 1 to 6). Both pass
   * - R2
     - An arm with threshold 0xFFFFF, task 1023, class 2 and rearm needs 33
       bits, more than a 32-bit operand.
     - minor
     - ``cfg_data`` and ``rsp_data`` are 40 bits wide, with the layout in the
       interface specification.
     - Bench run ``test=counters`` (index and field extremes, arm and read
       back). Passes
   * - R3
     - Saturating before the subtraction and the carry-save merge give
       different counts for a rearmed counter near 2^20.
     - minor
     - One rule: a 21-bit sum, fire when the sum reaches the threshold,
       subtract, then saturate.
     - Bench run ``test=counters`` (saturation with and without rearm, and
       after the subtraction of a rearmed fire). Passes
   * - R4
     - ``presetn`` alone clears the request toggle while the core keeps the
       old one, so the core runs a request that nobody issued. ``rst_n`` alone
       makes APB see an acknowledge for an access that never ran.
     - serious
     - Each end of the crossing is reset by both resets, each synchronized into
       that end's clock. An access that meets a core reset ends with
       ``pslverr``. ``pready`` stays low while the core side is in reset or
       initializing. Minimum reset lengths are given in cycles of both clocks.
     - Bench runs ``test=reset_sweep`` (minimum-length resets, alone and
       together, at every offset of an APB access) and ``test=reset_traffic``.
       Murphi crossing model. All pass
   * - R5
     - After ``rst_n`` an APB read of a counter arrives before the
       initialization sweep reaches it and later writes the pre-reset word back.
     - serious
     - ``cfg_ready`` stays low until the sweep has finished, as ``upd_ready``
       does.
     - Bench run ``test=reset_traffic`` (a counter read during the sweep, an
       access and a notification in the first cycle after each reset). Passes
   * - R6
     - The frozen fire code is only 0 or 1, so synthesis removes the storage of
       bit 1 and the late change needs new flops beside the fire FIFO.
     - serious
     - The code is stored at full width from the merge stage to the queues and
       kept through synthesis. Spare gates and spare scan flops sit beside the
       merge logic and the fire FIFO. Setup slack is held in reserve on the
       merge loop.
     - ``make eco-spares`` finds in the frozen netlist every spare cell that
       the late change takes (32 of the 48 gates beside the merge logic) and
       the nine kept code flops, and ``make eco-spares-bad`` shows it failing
       on a short netlist. ``make eco-bank`` then makes the change on the
       frozen routed database with those spares alone (0 cells added, moved
       or removed), and ``make eco-bank-signoff`` signs it off (see the
       README for the run). ``make timing-paths`` measures the merge loop's
       setup slack at SS, +408.3 ps frozen and +394.8 ps after the change in
       the runs of the re-fire change, against the 50 ps reserve
   * - R7
     - With a registered ready on the sending side, a cluster takes a task and
       the sender presents it again one cycle later, or advances on a stale
       ready and loses one.
     - serious
     - Every output is driven from a flop. A ready input reaches only the enable
       of the output register that it controls. Each receiver has a two-entry
       skid buffer.
     - Bench run ``test=backpressure`` (ready toggled every cycle on every
       cluster port, ingress valid toggled). The partition ports are exercised
       through the top, not toggled on their own. Passes. Inside the
       partition ``fire_ready`` reaches the fire FIFO pointers through about
       three gates rather than one. It stays so, because its port budget holds
       with room: 154 to 283 ps of the 705.6 ps outside the partition in flat
       timing at SS (top run 13), and the change would reopen the frozen
       partition ahead of the late change
   * - R8
     - An arm with class 3 sends the counter's fires to the error log, and its
       task is never dispatched.
     - minor
     - Such an arm is refused with ``pslverr`` and leaves the counter unchanged.
     - Bench run ``test=counters`` (refused commands). Passes
   * - R9
     - With every partition pin on the spine edge, about 540 wires leave the
       east end of a 12 um channel that has about 578 tracks after adjustment.
     - serious
     - Fire, configuration, response and scan pins move to the outer edge and
       run in margins of about 14 um. The configuration bus is shared. No
       channel or margin is planned above 70% of its adjusted tracks.
     - Global-route congestion of the top per channel (``runs/sdu_top_route.rst``,
       ``runs/sdu_top_route_2.rst``): in run 11, with the east update
       repeaters in the spine, spine mouth 62%, spine west of the east
       column 67%, margins 34% and 25% at their east ends, column gap 35%
       and 12%, no overflow. ``make top-channels`` checks the channel widths
   * - R10
     - Four class-0 fires in one cycle make the last one reach its port at
       cycle 17, and one repeater stage on each long path pushes it past 19.
       Strict class priority lets a rearmed class-0 counter starve class 1.
     - serious
     - The head register loads straight from the fire register while the class
       queue is empty. Classes are served round robin. One repeater stage in
       all.
     - Bench run ``test=latency`` (17 cycles with four fires of one class and
       a descriptor write on the bank) and ``test=backpressure`` (class 0 firing
       on every update does not starve class 1). Both pass
   * - R11
     - At about 1.3 W/mm2 the top's drop is about 2.2% against a 2% share, and a
       partition fed along all its M6 pins hides the M6 drop between straps.
     - serious
     - The split is 0.5% for each partition and 2.5% for the top. Each bump is
       modelled as points on the straps under its pad. A partition is fed at
       the M7 strap crossings.
     - Sign-off's ``ir`` at each level. Partition, fed at the M7 crossings
       of either column (``make bank-signoff`` and ``make bank-ir-east`` in
       the runs of the re-fire change): worst 0.341% VDD and 0.306% VSS at
       850 MHz, 0.371% VSS in the grade, against 0.5%. Top, fed at points on the M9 straps under each bump: 1.21%
       VDD and 1.08% VSS against 2.5% in run 11, after 5.5% in run 7
       (``runs/sdu_top_route_2.rst``). Passes
   * - R12
     - Every pin of ``fakeregfile_128x64`` is on its 33.6 um edge, so a row of
       four facing the spine needs a 90-degree turn and 134 um of edge.
     - minor
     - Upright facing pairs (N and FN) around a channel that holds each bank's
       logic. No macro is turned by 90 degrees.
     - ``tests/check_floorplan.py`` in CI (macro orientation), seen to fail on
       ``tests/cases/bank_sram_r90.def``
   * - R13
     - The top has about 3,000 flops and the partition about 3,000 at 24
       entries, more than the first estimate.
     - minor
     - Estimates restated. The die still fits.
     - Cell counts of synthesis (partition 17,551 at 32 entries)
   * - R14
     - Every SRAM input needs 50 ps of hold (55 ps derated). At five buffers an
       input, the 3,000 SRAM inputs take some 15,000 hold buffers.
     - serious
     - The SRAM clock pins are clocked slightly early, within the skew limit,
       and the hold buffers that repair still adds are counted.
     - Partition: 1,154 hold buffers, none on an SRAM input, with each SRAM
       clocked 30 ps early at FF (``runs/sdu_bank_cts.rst``), 1,275 in the
       signed-off partition. Top run 11: 1,099 after the tree and global
       route (all BUFx2 but one BUFx8) and 349 more in its timing ECO, with
       the SRAM branch built by hand (``runs/sdu_top_route_2.rst``). Top
       hold buffers are not yet split by SRAM input. With the counter SRAMs'
       checks derated in the partition as at the top (Release 1.1), ``make
       sram-inputs`` gives the worst SRAM input hold at FF: +4.1 ps in the
       partition and flat at the counter SRAMs, +2.9 ps at the descriptor
       SRAMs

Second review
-------------

A second reading of the architecture and the requirements found three more
cases. Each was settled in the interface specification before the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ready input reaches only the enable of its own output register, so
       the port select sees only that the register is empty. Cluster 0 takes a
       task and then holds ready low for 10,000 cycles. Its register is empty,
       the next descriptor is loaded there and waits, while clusters 1 to 7
       are ready.
     - serious
     - Each cluster ready is also captured in a flop. A port is idle only when
       its output register is empty, its captured ready is high, and no
       transfer took place on it in the previous cycle, so the captured ready
       is current. Clusters raise ready whenever they can take a task.
     - Bench run ``test=backpressure`` (one cluster holds ready low while the
       others take tasks). Passes
   * - S2
     - A counter read waits in a partition that cannot admit. ``presetn`` alone
       clears both ends of the crossing but not the partition. A new read of
       another counter in that partition then completes with the first read's
       response.
     - serious
     - The core side keeps a record of its outstanding counter operation,
       cleared only by ``rst_n`` or that operation's last response. After
       ``presetn`` it lets the operation complete, discards its response, and
       takes no new access until then.
     - Bench run ``test=reset_traffic`` (``presetn`` alone while a read waits
       on a stalled partition). Passes
   * - S3
     - A counter armed with threshold 4 and rearm takes an increment of 8. It
       fires once and keeps a count of 4, equal to its threshold, and without
       another update it never fires again.
     - serious
     - When the remainder after a rearm still reaches the threshold, the
       partition inserts an update of that counter with increment 0 and the
       same source, ahead of new updates, until the remainder is below the
       threshold. An arm with threshold 0 is refused.
     - Bench runs ``test=counters`` and ``test=refire_order``, Murphi pipeline
       model (re-fire queue and credit). All pass

Findings from layout
--------------------

Flat timing across both levels found one fault of the plan that only an RTL
change could remove (L1), and the clean runs found three places where the
top's timing did not see what the project's own checks measure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The east column's partitions reach their update repeaters through the
       repeaters' output register: ``upd_ready`` must reach the enables of 61
       flops through the glue that the global placer leaves between the west
       strip and the spine. In top run 11 it took 945.6 ps outside the
       partition against a budget of 705.6 ps.
     - serious
     - The repeater (``sdu_repeater``) writes its two entries from the
       crossbar side only, and the partition's ready moves only the read
       pointer and the registered ready. Every cell on a path between an
       update pin and a repeater flop is placed under the pin after global
       placement.
     - ``make check-port-budgets``: ``upd_ready`` of ``u_bank1`` and
       ``u_bank3`` at 347.6 and 292.5 ps in top run 13. Bench runs
       (``test=workload`` 1,000 updates per 1,000 cycles,
       ``test=backpressure``). Pass
   * - L2
     - The top is timed through the partition's Liberty views, which use less
       than their 40% of the period, so sign-off passes paths through a
       partition port that take more than the 60% outside. In the clean run at
       480fd26 the fire outputs of the east column came up to 18.0 ps below the
       hold side of their budget at FF, and three ports were over at SS.
     - serious
     - The top's timing ECO and its hold repair assign each partition arc
       the time that its budget allows, from the copy's mean register
       arrival, so their setup and hold repairs meet the budgets
       (``flow/sdu_top/port_budgets.tcl``). On the hold side they count the
       top's wire of each port net as the partition's, as the check does,
       and keep 3 ps over the budget's lower end.
     - ``make check-port-budgets``, ``check-port-budgets-ff``: all 868 ports
       within their budgets at SS and FF on the 850 MHz top of 425148f
       (worst hold side +1.8 ps), frozen and after the late change, and on
       the 900 MHz top (+7.0 ps). Pass
   * - L3
     - ``rsp_valid`` of ``u_bank0`` reaches the APB core through an OR tree of
       about 400 um that runs from the north margin to the south margin, and
       took 758.3 ps outside the partition after the budget-aware ECO.
     - moderate
     - The ECO sizes up the path's long-wire buffers, which keeps their
       nets' extraction (``flow/sdu_top/port_budgets.tcl``), and clocks the
       core's ``beat_q`` register about 38 ps later at SS; its own paths have
       over 440 ps of slack (``flow/sdu_top/useful_skew.tcl``).
     - ``make check-port-budgets``: 712.8 ps in the clean run at e87f6bd with
       the late clock alone (miss); with both fixes every port within its
       budget in the run at 10cadda (worst ``rsp_data[6]`` 679.9 ps). Pass
   * - L4
     - A net whose pins change in an ECO session loses its extraction and is
       timed without wire. The top's ECO put a BUFx2 in front of a 168 um net
       (0.3825 ns of slew at sign-off against 0.32), and a trial clock pad
       that it took out again made the east partitions' clock pins read 22.6
       ps early for the rest of the session.
     - serious
     - The ECO judges slew and load again on global-route estimates of every
       net before detailed routing, and a clock branch keeps its first pad, so
       the nets that branches share are never changed.
     - Sign-off's ``electrical`` check on the top in the runs at e87f6bd and
       10cadda, no miss. Pass

Review of the late change
-------------------------

A reading of the specification of the late change, over-count detection,
against the requirements and the RTL found five cases. The fixes are in
*Lizardite-SDU interface* and in *Lizardite-SDU specification*, section
Over-count detection.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A counter poisoned by an over-count gets two bits in error by an
       inject, is evicted and is updated. Its word reads uncorrectable and
       gives a code-1 fire, while the over-count rules say that an update of
       a poisoned counter is dropped with no fire. An increment of 0 to a
       fired counter, and ports that meet on one, end differently in the same
       way.
     - minor
     - The interface's section Over-count detection states once that an
       uncorrectable word overrides every rule in it, and a table at its end
       gives the outcome of each of these cases with two bits in error.
     - Bench run ``test=overcount`` (``make eco-bench``). It updates fired
       counters whose words hold two bits in error and expects code 1, no
       over-count and every field zero. After a core reset, its last phases
       cover the other rows of the table with updates of increment 0 to 6 to
       counters poisoned by an over-count, increments of 0 to fired counters,
       an arm, a disarm, a read and an inject of fired and of over-counted
       counters, and three ports that meet on each of two fired and two
       over-counted counters. It passes, and it fails on the frozen RTL with
       643 errors (``make eco-bench-frozen-fails``), 38 of them after the
       reset
   * - C2
     - The Read row for a poisoned counter promises its count and settings,
       but a counter poisoned by an uncorrectable word reads all zero.
     - minor
     - The row gives state 3 with the fields that the counter holds: count
       and settings after an over-count, every field zero after an
       uncorrectable word.
     - Bench runs ``test=overcount`` (reads after an over-count and after an
       uncorrectable word of a fired counter) and ``test=ecc`` (a read after
       a double error on an update), both also under ``make eco-bench``. Both
       pass
   * - C3
     - With the error log full, an ``ERRLOG_POP`` and a class-3 fire reach
       the log in the same cycle. The outcome is not given.
     - minor
     - The interface's section Fires gives the outcome by fill level. Both
       see the log as it was before the cycle, so on a full log the pop
       removes the oldest entry and the fire is counted and dropped, because
       the log takes no write at 64 entries.
     - Bench run ``test=ecc``, also under ``make eco-bench``. After a
       reset of both domains it sweeps the pop in quarter cycles over the
       cycles around the fires with the log empty, at 1 and 63 entries, and
       full. On the full log the pop met the first of two fires in
       consecutive cycles in 5 of 16 steps, seen at the ports as the second
       fire kept, and the run fails if no step does. Passes. With 0 to 63
       entries a meeting looks like one of the two orders at the ports, so
       there the run checks each step's outcome but can't show which step met
       the fire
   * - C4
     - ``presetn`` falls during an ``ERRLOG_POP``, after its request has
       crossed to ``clk`` and before ``pready``. Whether the entry was
       removed is not given.
     - minor
     - The interface's section Resets states that a pop that the core side
       has taken completes, because its engine is cleared by ``rst_n``
       alone. It removes the entry and loads ``ERRLOG_SOURCE``, and only its
       read data is discarded. A pop not yet taken removes nothing.
     - Bench run ``test=ecc``, also under ``make eco-bench``. In its last
       section ``presetn`` falls at 34 points of a pop of a one-entry log,
       and each cuts the access off. The core side had taken the pop at 27 of
       them (entry removed, ``ERRLOG_SOURCE`` loaded) and not yet at 7
       (nothing removed), and the reads of ``ERRLOG_LEVEL``,
       ``ERRLOG_SOURCE`` and a second pop after each agree with that outcome.
       The run fails unless both are seen. Passes
   * - C5
     - The claim that the fire FIFO needs no gate assumes that synthesis
       left the code-bit-1 logic of the kept flops intact around the tied
       input.
     - minor
     - Checked in the frozen routed netlist. The tied net has two loads, an
       inverter that drives the D pins of the eight slot flops and one input
       of the port flop's select, which the tie did not reduce. Size of the
       change now states that the ECO moves those two pins to the over-count
       flag through one BUFx2 of the group beside the merge logic, so the
       change takes 30 gates of that group and none beside the fire FIFO.
     - ``make eco-bank`` finds the tied net behind the eight kept slot flops,
       stops unless each takes code bit 1 inverted from it and the port flop
       reads it within three gates, and moves its two sinks
       (``u_fire_output/_1680_/A`` and ``_1686_/B2``) to the over-count flag
       through the spare ``BUFx2`` ``u_coalesce_merge_spare_buf_11``. Sign-off's
       ``equiv`` check of ``sdu_bank_eco`` then proves every register's next
       state (4,151), every output (99) and every macro input (584) equal to
       the patched RTL's netlist. Both pass in the clean ``make signoff`` run
       of Release 1.1

Re-fire series
--------------

Six rearmed counters of one partition, each given an increment of many times
its threshold, held the partition for the whole length of their series (Q1).
The re-fire rule was changed to admit other operations between re-fires and to
cover every series that can run, and the new rule was read against the
requirements, the specification and the RTL by a reader who took no part in
it. The new rule is in *Lizardite-SDU specification*, section Re-fire rule.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Counters 0x004 to 0x018 of partition 0, threshold 1 and rearmed, take
       an increment of 300 each in two cycles. A notification of 0x01C
       behind them waits 1,757 cycles for its fire, one of partition 1 behind
       it on the same ingress port waits as long, and a counter read of the
       partition takes 2,110 ns. New operations were admitted only while the
       re-fire queue was empty, and six series always keep a request in it.
     - serious
     - After a re-fire, the next slot goes to a waiting configuration
       operation or update. A request that finds the re-fire queue full
       marks its group of 32 counters, and a replay re-fires every counter of
       a marked group with source 0.
     - Bench run ``test=refire_order``: 6 series with probes and a read
       (14 and 14 cycles against 22 and 24, read 60 ns against 70 ns), 17
       series that overflow the queue, 20 series under 4,000 other updates.
       Fails before the change. Pass
   * - Q2
     - With a replay running and another operation waiting, the replay's
       pointer also moved in the cycle that gave the slot to that operation,
       and in every cycle without a credit. Every other counter of the group
       was skipped, and a series whose only record was its group's mark
       stopped: 20 series under 4,000 other updates gave 497 of 800 fires.
     - serious
     - The pointer moves only when its re-fire is admitted.
     - Bench run ``test=refire_order``, phase with 20 series under other
       updates, which fails without the fix (372 of 800 dispatched), and
       the directed case of the Murphi pipeline model's counterexample
       (``murphi_sweep_step`` in ``test=murphi``), which fails without it.
       Pass
   * - Q3
     - The first version of the change added 1,343 cells to the partition,
       which put it at 53.9% starting utilization in its fixed outline.
     - serious
     - The queue has four places instead of six, the marks cover 16 groups of
       32 counters, and the next group comes from a masked priority encoder.
     - ``make check-utilization`` on the rebuilt partition: 51.84% at the
       start. Pass
   * - Q4
     - A replay re-fires counters that owe nothing. One with an uncorrectable
       word is then poisoned with an error fire of source 0 before any
       operation of its own, and a later arm finds it poisoned instead of
       finding the error.
     - minor
     - None in the design, because the replay must read every counter of its
       group. *Lizardite-SDU interface*, section Counters, states the
       outcome.
     - Not covered by a bench run, because no case combines an injected
       error with a replay
   * - Q5
     - The interface said that a re-fire enters ahead of every operation not
       yet admitted and six cycles after the one before it. With other
       operations waiting, a re-fire now takes at most every other slot, so a
       disarm that waits beside a re-fire request of the same counter is
       applied first.
     - minor
     - *Lizardite-SDU interface*, section Counters, states that a re-fire
       never takes two slots in a row while another operation waits, and
       that only the set of sources is defined.
     - Bench run ``test=refire_order`` (reads during series). Pass
   * - Q6
     - While a series runs, updates of its partition get at least every other
       slot, so one update per partition per cycle holds only while no
       series runs, and a probe can wait for re-fires ahead of it.
     - minor
     - None, because every re-fire needs a slot. The specification states
       the rates, and the interface counts a waiting re-fire as a queue that
       is not empty for the fire latency.
     - Bench runs ``test=workload`` (1,000 updates per 1,000 cycles without
       series) and ``test=refire_order`` (repeats at one update per cycle).
       Pass
