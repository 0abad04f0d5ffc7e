Lizardite-SDU specification
===========================

Lizardite-SDU is the counted remote-write synchronization and dispatch unit of
the molecular-dynamics node. Each remote write into the node is followed by a
64-bit notification that names a counter. The unit adds the notification's
increment to that counter, and when the count reaches the counter's threshold
it hands a 128-bit task descriptor to an idle core cluster. Two copies of the
unit sit on the die, one for each half of the core array. The unit is built
for ASAP7 at 850 MHz as the top level ``sdu_top`` and the counter-bank
partition ``sdu_bank``, which is hardened once and placed four times
(``u_bank0`` to ``u_bank3``), with about 96,000 cells and 24 SRAM macros in
all. What you see at its ports and registers is given in *Lizardite-SDU
interface*, and this page describes how it is built.

Design
------

Data flows from west to east. Notifications enter on four ingress ports at the
west edge. A crossbar in a strip along the west edge steers each one by
``index[1:0]`` to one of four partitions, which sit in a 2 x 2 array on both
sides of a horizontal channel, the spine. The update wires run east along the
spine into the partitions. A partition keeps its 512 counters in four SRAMs
and its recently used counters in a coalescing buffer of flops, so one counter
can take an update each cycle. Fires leave each partition through its
outer edge and run east in a margin along the north or south die edge. In the
east region the fire queues, the descriptor table and the dispatcher turn each
fire into a descriptor on one of eight cluster ports at the east edge. The APB
unit sits in the east region too and reaches the partitions over the margins.

=========================  ====================================================
Unit                       Job
=========================  ====================================================
``sdu_ingress`` (x4)       Skid buffer and field split for one ingress port
``sdu_crossbar``           Round-robin arbiter and output register per partition
``sdu_bank_input``         Update skid buffer, configuration slot, re-fire queue,
                           admission by credits
``sdu_coalesce``           Tags, entries, victim choice, merge
``sdu_counter_ram``        Four 128 x 64 banks, write-back path, sweep
``sdu_ecc_encode``         (64,57) extended Hamming encoder
``sdu_ecc_decode``         Syndrome, correction and detection
``sdu_fire_output``        Fire FIFO and fire port
``sdu_fire_queue``         Fire skid buffers, arbiter and queue per class, error
                           log and error count
``sdu_descriptor_table``   1,024 x 128 bits in four banks, bank = ``task[9:8]``
``sdu_dispatch``           Class select, descriptor read, port select, outputs
``sdu_apb``                APB slave, registers, crossing to ``clk`` and back
``sdu_reset``              Reset synchronizers and the partition reset flops
=========================  ====================================================

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sdu_sram_*``, ``sdu_clock_gate``, ``sdu_sync``). Each output of both levels
is driven from a flop, and a ready input reaches only the enable of the output
register that it controls, through a buffer tree and one gate. A receiver
therefore has a two-entry skid buffer (``sdu_skid``).

Function
--------

Counters, merge and error correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notification format, the state table, the fire codes and the counter word
are given in *Lizardite-SDU interface*, sections Notifications, Counters, Fires
and Counter word. Between the decoder at R2 and the encoder at W1 a counter is
carried as its 57 data bits, and only the SRAM holds the coded word.

The merge computes one 21-bit sum and one compare for all states, and the
state and the rearm flag choose which count is stored, so one adder serves the
whole state table. Saturation is applied last, after the subtraction of a
rearmed fire, so one rule holds at the top of the count range. An arm with
threshold 0 is refused because that counter would re-fire without end.

R1 computes the syndrome of the SRAM word, and R2 corrects a single error or
flags a double one. Every eviction writes its word back, so a corrected word
reaches the SRAM when its entry is evicted. A double error makes M poison the
counter and emit an error fire. In the ECO database M also poisons a fired
counter that takes a non-zero increment (see `Over-count detection`_). An
inject operation inverts its chosen bits at W1, after the encoder.

Re-fire rule
~~~~~~~~~~~~

A rearmed counter whose count after the subtraction still reaches the
threshold must fire again. F compares the stored remainder with the
threshold and writes a re-fire request (index and source) into a queue of four
places. A request enters the pipeline as an update with increment 0 and the
source of the fire, and waits for a fire credit like any other operation.
Operations already in the pipeline keep their order, so an update of the same
counter that entered before the request may take the next fire itself, and the
number of fires stays the number of thresholds reached. A request whose
counter no longer reaches its threshold when it arrives at M does nothing.

A re-fire takes the slot ahead of configuration operations, which take it
ahead of updates, but after a re-fire the next slot goes to a waiting
configuration operation or update. Re-fires therefore get at most every other
slot while other operations wait, and any number of series leaves the other
half to them. Because new operations keep entering, the number of series is
not bounded by the queue. A request that finds the queue full marks its
counter's group instead, one flag for each of the 16 groups of 32 consecutive
local indices. A replay clears the flag of the next marked group in round-robin
order and re-fires each of the group's 32 counters, one per re-fire slot, with
source 0. A counter that owes nothing is left as it is by that re-fire,
unless its word is uncorrectable, which it then finds like any update. While
the queue and a replay both hold re-fires, they take the re-fire slots in
turn. A flag that is set again while its group is replayed stays set, so the
group is replayed once more. Every counter that owes a fire therefore has a
queued request, a marked group or an operation in flight, and the series of
all 512 counters can run at once.

The queue's four places and the 16 flags are sized on area, because the
partition's outline is fixed. Up to four series are served from the queue
with their sources, and beyond that the replays keep every series going at a
lower rate. While a series runs, updates of that partition get at least every
other slot, so the sustained rate of one update per cycle holds while no
series runs.

The Murphi pipeline model (``make model``) runs this rule with one queue
place against two or three counters, so that their series overflow the
queue. It checks that every counter that owes a fire has a queued request, a
set flag, a place in the running replay that the replay has not passed, or an
operation in flight, and that an offered operation waits at most one cycle
with a free credit. Its writer had to decide these points, which the RTL
follows:

* A request finds the queue full when it is full at the start of the cycle,
  even if I takes a request in that cycle.
* A replay passes a counter only in a cycle in which that counter's re-fire
  is admitted. Passing it on a cycle without a credit, or one whose slot went
  to another operation, loses the fires of a counter whose only record was
  the mark.
* A mark in the cycle in which the replay takes its group keeps the flag set.
  The model shows that clearing it would lose nothing either, because that
  replay reaches the counter anyway, so the rule costs at most one extra
  replay. A mark set while the group is replayed must stay, or the counter's
  later request is lost.
* The one-cycle wait holds for the operation offered at I. An update that
  waits behind a configuration operation can wait three cycles, for a
  re-fire, the configuration operation and a second re-fire, which the model
  does not check.

The model leaves out re-fires of evicted counters and fairness between more
than two groups (model/murphi/README.rst).

Fires, error log and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fire carries its 2-bit code at full width from M through the fire FIFO, the
fire port and, for error fires, the error log. The frozen database produces
only codes 0 and 1, but the storage of both bits is kept through synthesis, so
the over-count fire of the ECO database (code 2) needs no new flop. For the
same ECO the partition keeps spare gates and spare scan flops (already in the
chains) beside the merge logic and the fire FIFO, and at least 50 ps of setup
slack on the merge loop at SS, about three gate delays.

The queue of class 3 is the error log, 64 entries in its SRAM that APB pops.
A fire that finds it full is dropped, and a saturating 32-bit counter beside
it counts every class-3 fire, dropped ones too. Classes 0 to 2 are dispatched
in round-robin order, so a counter that fires on every update can't starve
another class.

The dispatcher and its idle ports follow *Lizardite-SDU interface*, section
Dispatch. The queue of each of these classes holds its oldest entry and the
next one in registers, read ahead from its SRAM, so one class can give a fire
each cycle. Descriptors wait for an idle port in a two-entry buffer whose head is
the descriptor register, and a read is issued only when that buffer has room
for its data. While no port is idle, the fires behind stay in their queues.

Partition pipeline
------------------

The partition takes one operation per cycle and never stalls after admission.

=====  ===================================================================
Stage  Work
=====  ===================================================================
I      Update skid buffer head. The slot goes to a re-fire, else a
       configuration operation, else an update, if admission allows it,
       and after a re-fire to a waiting operation
L      Tag compare on all entries. On a miss, choose a victim, write the new
       tag, move the victim's word to the write-back path, compare the index
       with the two words in that path and read the SRAM
R1     SRAM word, or the coded word from the write-back path, syndrome
R2     Correction and detection. The entry that a hit needs is read
M      Merge: bypass select, 21-bit add, threshold compare, re-fire
       request
F      Fire FIFO and fire port, entry write, response beats
W1     Victim word encode and inject
W2     SRAM write
=====  ===================================================================

W1 and W2 follow an eviction, so an eviction at L in cycle t is written to the
SRAM at the end of cycle t + 2.

Merge loop and bypass
~~~~~~~~~~~~~~~~~~~~~

The merge must close in one cycle, because an update of a counter can follow
the previous update of that counter directly. R2 chooses the word for M, the
entry for a hit or the corrected SRAM word for a miss, and only a 2:1 select
sits between the M register and the adder. It takes the previous result, held
in the F register, when the previous operation used the same entry (the
bypass). The entry itself is written at F, and an R2 read that meets that
write takes the F register too. The compare is formed as count + increment -
threshold, where increment - threshold is formed at R2 from the threshold
that the operation will see (also one that an arm ahead of it sets), so the
loop holds one 22-bit add and the saturation select.

The victim is the first entry at or after a rotating pointer that no
operation in R1 to F uses, so its word is final when it moves to the
write-back path. At most four entries are in use at once, so with 16 or more a
victim always exists.

Write-back window
~~~~~~~~~~~~~~~~~

An operation that misses on a counter just evicted must not merge with the
stale SRAM word. The evicted word passes W1 and W2 and is then kept for one
more cycle, and a miss at L compares its index with the words in that path.
The window follows from the SRAM timing for a word evicted in cycle t:

* A read at L in cycle t + 1 samples the SRAM before the write and would get
  the old word. It takes the word at W2 instead.
* A read at L in cycle t + 2 meets the write on the same edge, and the
  project's SRAM model returns X for it. It takes the word kept after W2.
* A read at L in cycle t + 3 or later finds the new word in the SRAM.

The path holds coded words, and the chosen word replaces the SRAM word ahead
of the decoder at R1, so an injected error is seen as the SRAM would return
it. No result that anything uses comes from a read that meets a write.

Admission by credits
~~~~~~~~~~~~~~~~~~~~

Each operation can give one fire, so it claims a fire place when it is
admitted at I and returns it at M when it gives no fire, or when its fire
leaves the port. There are nine places, the eight entries of the fire FIFO and
the fire port register, and an operation is admitted only while one is free,
so the SRAM read path does not have to hold data. A place is held for about
six cycles when the fire leaves at once, so a stream of updates that all fire
runs at full rate while ``fire_ready`` is high. When it stays low, admission
stops before the FIFO overflows, and the update skid buffer and the crossbar
hold the updates behind it.

Configuration operations and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration operation waits in a one-place slot, allocates its counter
like an update and acts on the entry at M. A read sends its two response beats
in consecutive cycles. ``rsp_valid`` needs no ready, because the top sends one
operation at a time and waits for its last beat.

After ``rst_n`` the partition writes the all-zero word, a valid idle counter,
into one row of all four banks per cycle, 128 cycles in all. The buffers are
empty after reset, so no operation can meet a row that is still being swept,
and ``upd_ready`` and ``cfg_ready`` rise only after the last row.

Top pipeline
------------

Each ingress port has a skid buffer. For each partition a round-robin arbiter
chooses among the ingress heads that target it and loads the partition's
update output register. Fires from each partition enter a skid buffer, and for
each class a 4:1 round-robin arbiter takes one fire per cycle into the class
queue, whose head register loads straight from the skid buffer while the queue
is empty. The dispatcher selects a class, reads bank ``task[9:8]`` of the
descriptor table at row ``task[7:0]``, registers the descriptor and loads the
output register of the chosen port. A dispatch read has priority on a bank,
and an APB write that has waited one cycle takes the bank on the next. APB
accesses cross to ``clk`` as a toggle with held data, and responses cross back
the same way.

Fire latency
~~~~~~~~~~~~

Latency is counted in ``clk`` edges from the edge at which the notification
transfers at its ingress port to the edge at which the descriptor transfers at
a ready cluster port. Each register on the path adds one.

====  ======================================  ==========================
Edge  Register loaded                         Unit
====  ======================================  ==========================
0     Ingress skid buffer (the transfer)      ``sdu_ingress``
1     Crossbar output register                ``sdu_crossbar``
1a    Update repeater, east partitions        ``sdu_top``
2     Update skid buffer head, I              ``sdu_bank_input``
3     L register                              ``sdu_bank_input``
4     SRAM output, R1                         ``sdu_counter_ram``
5     R2 register                             ``sdu_coalesce``
6     M register                              ``sdu_coalesce``
7     Merge result, fire FIFO head, F         ``sdu_fire_output``
8     Top fire skid buffer                    ``sdu_fire_queue``
9     Class head register                     ``sdu_fire_queue``
10    Descriptor SRAM address                 ``sdu_descriptor_table``
11    Descriptor register                     ``sdu_dispatch``
12    Cluster output register                 ``sdu_dispatch``
13    Transfer at the cluster port
====  ======================================  ==========================

The worst case is derived under `Fire latency derivation`_.

Over-count detection
--------------------

The ECO database adds over-count detection to ``sdu_bank``, with the outline
and every pin unchanged, and the top needs no change of its own. What you see
at the ports, and the outcome wherever operations meet on one counter, is
given in *Lizardite-SDU interface*, section Over-count detection. The frozen
sources stay as they are, so that make still rebuilds the frozen database. The
change is ``eco/sdu_bank_overcount.patch``, which ``make eco-rtl`` applies with
the other patches in ``eco/`` to a copy of the sources under ``build/eco/src``.
``make eco-lint`` lints the patched partition with Verilator.

Detection at M
~~~~~~~~~~~~~~

M finds an over-count when the operation is an update with a readable word,
the counter's current state is fired and the increment is not zero. The state
comes through the same bypass select as the threshold, from the M register or,
when the operation ahead used the same entry, from the F register. An update
directly behind an over-count therefore sees the poisoned state and is
dropped, and one directly behind a threshold fire sees the fired state.

An over-count poisons the counter by its state alone. The merge has already
added the increment to the fired count, saturating at 2^20 - 1, and kept the
settings, as for every update of a fired counter in the frozen database. The
result select ahead of the F register therefore only forces both state bits
to 1. A counter poisoned this way keeps its count, including the offending
increment, its threshold, task, class and rearm flag, while one poisoned by an
uncorrectable word has every field zero, as in the frozen database. Later
operations treat both alike, because the merge tests only the state.

The over-count test starts from flops and runs beside the add, so the carry
chain is unchanged and the merge loop gains one OR on each state bit at its
end. The 50 ps reserve on the merge loop is held for this, and it held:
``make timing-paths`` times the loop, from the M register and the F
register's result to the F register's result, with +408.3 ps of setup slack at
SS in the frozen database and +394.8 ps in the ECO database. The M stage's
paths into the fire FIFO keep +316.9 ps and +316.5 ps. The partition's worst
setup slack, +44.0 ps at SS in both databases, is not on the loop but on the
coalescing buffer's victim select (``doc/timing.rst``).

The over-count sets code bit 1 and an uncorrectable word sets bit 0. An
operation with an uncorrectable word is never an update at M, so the two never
meet. One OR of the two flags selects class 3 and enters the fire valid. The
fire takes its task from the word that M merges, which is already poisoned
(task 0) for an uncorrectable word and is the fired word for an over-count.
The operation holds its fire place until the fire leaves the port, like any
fire, so admission and back-pressure are unchanged.

No flop is added. The poisoned state goes through the F register into the
entry, as every merge result does, and bit 1 of the code already has kept
flops in each slot of the fire FIFO (``u_code_high``) and at the fire port
(``u_port_code_high``).

Size of the change
~~~~~~~~~~~~~~~~~~

The partition places 48 spare gates beside the merge logic and another 48
beside the fire FIFO (four sets of the twelve-gate mix each), with four spare
scan flops in each group. The change was counted with Yosys (``read_slang``)
and ABC on a liberty that holds only the nine spare cell types (ASAP7 RVT,
SS). The M-stage cone of ``sdu_coalesce``, from the flops and the two merge
instances to the merge result and the fire outputs, maps to 269 cells in the
frozen sources and 299 in the patched ones, so the change costs 30 gates. The
added logic alone, with the frozen nets as its inputs, maps to 28 gates.

ABC ignores the mix, and its 28 gates include 10 AND2 and 10 NOR2, more than
one group holds. The change was therefore also mapped by hand into the group
beside the merge logic. A two-input NOR that the mix lacks is taken from an
AOI22 or OAI22 with each input wired to two pins. Yosys proves
``sdu_coalesce`` with these gates in place of the patched lines equivalent to
the patched ``sdu_coalesce`` (``equiv_induct``, with the entry clock gates
modelled as open in both), and a wrong gate in the mapping fails that proof.

In the partition's frozen routed netlist (``6_final.v`` of the database that
``make eco-bank`` starts from), code bit 1 is one net driven by a tie-low cell
that the flow placed beside the fire FIFO. The net has exactly two loads, both
in ``sdu_fire_output``:

* An inverter whose output is the D net of all eight slot flops. A kept flop
  stores its input inverted, so that D net is the constant 1 today.
* One input of the AO22 that forms the load-from-M term of the port flop's D
  logic. That logic still holds the whole select (hold, load from M, load from
  the head slot), so the tie did not reduce it.

The ECO therefore moves these two pins from the tie net to the over-count
flag, and the inverter then gives the slots the inverted flag. The fire FIFO
needs no gate of its own, and the tie cell is left without a load. The two
pins lie about 15 um east and 44 um north of the centre of the group beside
the merge logic, so one BUFx2 of that group drives the flag to them. The
buffer changes no logic and is outside that proof.

``flow/sdu_bank/eco.tcl`` makes the change on the routed database. The kit's
scan flops give each register inverted on QN, so the script reads the QN nets
and maps the change into 32 gates of the group, two more than a mapping from
true outputs would need.

===============  ====================================================  =====
Logic            Spare cells                                           Gates
===============  ====================================================  =====
Increment test   6 NAND2 and 4 OAI22 on bit pairs, 5 NOR2 on quads,    18
                 2 AOI22 on octets, NOR2 and AND2 for the zero flag
Current state    2 INV of the bypass select, 2 AOI22 for the state     4
                 bits through it
Over-count       NOR2, NAND2, NOR2 and OR2 with the update flag, in    4
                 both polarities
Error fire       NAND2 and AND2, the flag in both polarities           2
State bits       2 OR2 ahead of the F register                         2
Code bit 1       BUFx2 to the two pins beside the fire FIFO            1
Total                                                                  32
===============  ====================================================  =====

==========  =============  ====  ====
Spare cell  In the group   Used  Left
==========  =============  ====  ====
NAND2x1     8              8     0
NOR2x1      8              8     0
INVx2       8              2     6
AOI22x1     4              4     0
OAI22x1     4              4     0
XOR2x1      4              0     4
AND2x2      4              2     2
OR2x2       4              3     1
BUFx2       4              1     3
Total       48             32    16
==========  =============  ====  ====

The change fits the group beside the merge logic with 16 gates left, but it
uses every NAND2, NOR2, AOI22 and OAI22 of that group, so a further change in
this cone must build from the inverters, XOR2, AND2 and OR2 that are left or
from the group beside the fire FIFO, which this change does not use. The
spare scan flops are not used either. ``make eco-spares`` checks the frozen
netlist for these cells (``eco/spare_needs.toml``).

The touched nets are routed in an OpenROAD session of their own, in which
every other signal net is held as special wiring. The router otherwise rips
up and reroutes neighbours while it repairs violations, even fixed ones. The
new wires are copied back into the ECO database, and the router's rule check
then runs over the touched nets' extent. A marker between a touched net and
any other object stops the ECO. ``make eco-bank-route-bad`` shifts the
longest new wire by one M2 track and shows the ECO stopping on it (120
markers).

Memories
--------

==================  ===========================  =====  ============  =====
Use                 Macro                        Count  Size (um)     Ports
==================  ===========================  =====  ============  =====
Counters            ``fakeregfile_128x64``       4 x 4  8.36 x 33.6   1R 1W
Queues, error log   ``fakeregfile_64x64``        4      8.36 x 28.0   1R 1W
Descriptor table    ``fakeram_256x128``          4      16.72 x 84.0  1RW
==================  ===========================  =====  ============  =====

The kit has no simulation model of these macros, so the project keeps its own
in ``rtl/macros``, written from their LEF and Liberty pins and not
synthesized. Read data is valid in the cycle after the read, 218 ps after the
clock. In the two-port models a read and a write of one address in one cycle
return X, so a test in which such a read reaches a result fails.

The macro Liberty views are typical only, and timing applies them at all
corners with a 10% derate, so the SRAM figures in this page are estimates. The
derate applies to the SRAMs' delays and to their setup and hold checks, at
both levels and in flat timing. Each SRAM input has a hold time of 50 ps, 55
ps with the derate. The partition's place-and-route stages ran without the
derate on the counter SRAMs' checks, and its flow mode keeps it that way so
that the released database is rebuilt exactly. Its sign-off, its timing views
and the flat checks apply it (Release 1.1). Buffering that would cost five to
six buffers on each input (see `SRAM hold`_), so the SRAM clock pins are
clocked early instead, within the skew limit: 15 ps ahead of the mean register
arrival at FF in the partition (about 30 ps at SS) and 20 ps at the top. The
clock-tree run of each level reports the hold buffers still added.

Clocks
------

======  ==========  ==================================  ===============
Mode    ``clk``     ``pclk``                            ``scan_en``
======  ==========  ==================================  ===============
func    1.176 ns    10 ns, asynchronous to ``clk``      0
shift   10 ns       10 ns                               1
======  ==========  ==================================  ===============

Paths between ``clk`` and ``pclk`` end on a synchronizer or on data that the
toggle handshake holds stable. They are bounded at 1.176 ns with
``set_max_delay -ignore_clock_latency`` and have no hold check, so the held
data has settled before the synchronized toggle is seen. The reset inputs are
bounded in the same way.

``clk`` enters at the southwest corner pin, far from the partitions, and must
reach each flop and macro clock pin of both levels within 595 ps at SS, with
at most 100 ps of skew. The split between the levels is derived under `Clock
insertion and skew`_.

* Each partition builds a tree for about 200 ps of insertion from its
  clock pin, which sits at the centre of its spine edge so that the mirrored
  copies keep it in place.
* The top has a placed trunk from the corner pin to a tap at the west mouth of
  the spine, and balanced branches from the tap to the four partition clock
  pins, the crossbar region and the east region. The branches to the west
  column are delayed to match those to the east column.
* Each SRAM's clock pins have a buffer of their own. In the partition it is
  fed by a second buffer beside the driver of the tree net that it joins, so
  that the long wire is on the SRAM's own branch and not on the tree, and it
  is padded up to its early target. At the top the SRAMs have a padded branch
  of their own.
* The top's trunk and branch nets use M5 to M7 at minimum width with double
  spacing, because the kit's width tables allow no double width. The
  partition's clock nets keep the default rule: with double spacing on its
  144 trunk nets, global routing detoured the gated entry clocks, and the
  latest register's clock rose from 269 to 400 ps at SS.
* The top's branches are balanced at the tree on placement estimates and
  again in the timing ECO on sign-off's extraction, on late arrivals at SS,
  by adding or removing BUFx2 pads ahead of each branch buffer. A branch
  keeps its first pad, because a change on the net that it shares with its
  siblings would drop that net's extraction in the ECO session.
* The APB core's response-valid register (``beat_q``) is clocked about 38 ps
  late at SS by two pads in front of its clock pin. Its input comes from all
  four partitions through an OR tree of about 400 um, and its own paths have
  over 440 ps of slack.

Resets
------

The minimum low times and what each reset clears are given in
*Lizardite-SDU interface*, section Resets. Both resets pass a two-flop
synchronizer in each clock domain that uses them, and each flop has a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. ``sdu_reset`` sends the core reset to each partition and to each top
unit through a flop placed next to its loads.

Each end of the APB crossing is reset by both resets, each synchronized into
that end's clock. If one reset cleared only one end, a toggle left from before
it would arrive afterwards, as a request that nobody issued or as an
acknowledge for an access that never ran. So each reset's minimum length is
given in cycles of both clocks.

The four cycles follow from the synchronizers. In one domain the first edge
after the pin falls may miss the fall, two more pass it through the
synchronizer, at most one more through a reset flop, and by the fifth edge the
flops are cleared.
A domain leaves reset no earlier than two edges after the pin rises, which is
at least six cycles after the fall when the pin stays low for four. Both ends
of the crossing are therefore cleared before either is released. The
synchronized reset also stays low for at least three cycles, more than the one
edge that a synchronous reset needs.

``rst_n`` alone ends an APB access under way with ``pslverr``, because its
result is lost with the core state. ``presetn`` alone lets a counter operation
already sent complete in its partition and discards the result, because a
partition can't abandon an admitted operation. No port accepts a transfer
while the logic behind it is in reset, because all ready and valid outputs
reset to 0 and ``upd_ready`` and ``cfg_ready`` stay low until the sweep ends.

Scan
----

Every flop is a scan flop (``SDFH*``). These cells have only a QN output, so a
bit shifted through a chain of n flops comes out inverted when n is odd.
Chains follow one clock each, and each chain has a pair of top-level ports.
``u_bankN`` has chains 4N to 4N + 3 of about 750 flops each, chains 16 to 19
hold the top's ``clk`` flops (about 725 each) and chain 20 its ``pclk`` flops
(about 100), all estimates. Clock gates take ``scan_en`` on their test enable,
so gated flops shift. The scan path leaves a synchronizer's first stage only
into its second stage, so no chain ends on a first stage.

Floorplan
---------

The die of the unit is about 340 x 185 um (estimate). The partitions, each
about 108 x 72 um, sit in a 2 x 2 array. ``u_bank0`` and ``u_bank1`` form the north row,
placed ``N``, and ``u_bank2`` and ``u_bank3`` the south row, placed ``FS``, so
each spine edge faces the 12 um spine and each outer edge faces a margin of
about 14 um along the north or south die edge. The columns are 12 um apart,
and that gap is a plain channel with no signal pins. The spine holds rows for
repeaters only. The crossbar and the ingress skid buffers sit in a strip along
the west edge, centred on the spine. The east region holds the fire queues,
the descriptor table, the dispatcher and the APB unit, and the 1,024 cluster
output flops line the east edge.

======================  ========================================================
Edge                    Pins
======================  ========================================================
West                    Ingress ports
East                    Cluster ports
South, east half        APB, ``pclk``, ``presetn``
South, west half        ``scan_en``, ``scan_in``, ``scan_out``
Southwest corner        ``clk``, ``rst_n``
Partition spine edge    Update ports along the west half, ``clk`` at the centre
Partition outer edge    Fire, configuration and response ports, and the pins of
                        each scan chain over the quarter that it covers
======================  ========================================================

Updates arrive from the west, so their pins take the west half of the spine
edge. The fire, configuration and response wires leave each margin at its east
end, and the scan wires at its west end, towards the scan ports.

All pins of each SRAM lie on one long edge on M4, and no macro is turned by 90
degrees. Macros stand upright in facing pairs, ``FN`` on the left and ``N`` on
the right, so both pin edges face a channel that holds the pair's read and
write logic. In a partition the two pairs stand beside the merge logic. In
the east region the descriptor SRAMs form two pairs, one above the other, and
the class queues two pairs west of them.

A partition uses M1 to M6, with signal pins on M5 and its VDD and VSS pins on
M6. The top routes signals on M2 to M7, drops M7 straps onto the partitions'
M6 pins and uses M8 and M9 for power alone.

Power
-----

Static IR drop is limited to 3% of the supply on each rail. A cell in a
partition sees the drop of the top's grid up to the partition's pins plus the
drop in the partition's grid, so the limit is shared out: 0.5% for each
partition and 2.5% for the top.

The top is fed from the die's bump pattern, each bump modelled as points on
the straps under its pad, not as a feed on all top straps. A partition is
fed at the points where the top's M7 straps cross its M6 pins, not along the
whole pin. The M7 straps run at a 10.8 um pitch, twice the partition's strap
pitch. Each VDD strap is centred 1.192 um plus a multiple of 10.8 um east of
the top's core edge at x = 1.08 um, and each VSS strap lies 0.864 um east of
its VDD strap. The west column starts at x = 22.032 um and the east column at
x = 146.88 um, so the VDD feed points lie 1.84 um plus a multiple of 10.8 um
from the partition's west edge in the west column, and 6.592 um plus a
multiple of 10.8 um in the east column. In the east column the counter SRAM
at the east core edge is fed at its west end only.

A partition's own analysis must hold for the feed points of either column,
and it is run for both. The whole sign-off run takes the west column's points
(``flow/sdu_bank/power_sources.toml``). The targets
``make bank-ir-east``, ``make eco-bank-ir-east`` and
``make bank900-ir-east`` repeat the sign-off command's IR check on each
partition configuration with the east column's points
(``flow/sdu_bank/power_sources_east.toml``), and ``make signoff`` runs all
three. ``make bank-feed-points`` and ``make bank-feed-points-east`` write the
two files from the partition's floorplan.

The partition configurations built from the RTL of commit a86c2ec give the
drops below (``make bank-signoff``, ``make bank-ir-east`` and the same runs of
the late change and the grade). They rest on the macro power estimates of the
next paragraph, and are estimates too.

================  ===========  ===========  ===========  ===========
Configuration     VDD west     VDD east     VSS west     VSS east
================  ===========  ===========  ===========  ===========
``sdu_bank``      0.336%       0.341%       0.306%       0.306%
``sdu_bank_eco``  0.336%       0.341%       0.306%       0.306%
``sdu_bank_900``  0.349%       0.354%       0.370%       0.371%
================  ===========  ===========  ===========  ===========

The worse case is VDD in the east column at 0.341% (2.39 mV) at 850 MHz,
where the worst point is the counter SRAM at the east core edge, and VSS in
the east column at 0.371% (2.60 mV) in the grade. Each is under the
partition's share of 0.5%.

For IR analysis each macro is taken at a fixed power, an estimate: 2 mW per
``fakeregfile_128x64``, 1.5 mW per ``fakeregfile_64x64`` and 4 mW per
``fakeram_256x128``, 54 mW for the 24 macros. Cell power comes from the
activity of the testbench's sustained workload.

Threshold voltages
------------------

LVT is the first threshold voltage at both levels, so flops, clock buffers
and hold buffers are LVT, and RVT is offered beside it. The partition also
offers SLVT for the merge loop and the R1 path behind the SRAM's
clock-to-output time. SLVT cells must stay at most 28% of the cells of each
level.

Model checking
--------------

The coalescing buffer is a write-back cache of the counter SRAM whose pipeline
reads its state at L and writes it at M and W2, so it is model-checked in
Murphi. The pipeline model follows the RTL cycle by cycle. It checks that no
update is lost, that no threshold crossing gives two fires or none, that the
latest value of each counter has one owner (an entry, the write-back path or
the SRAM), that no queue overflows and that the pipeline drains. It runs at
up to six entries and seven counters without the counter function, and at two
entries with it, with evictions followed by misses at every distance that
matters (1 to 3 cycles). A second model checks the APB request and response
crossing with both resets. Their findings, the
choices their writer had to make and what they leave out are described with
the models in ``model/murphi/README.rst``.

For the ECO database, ``make eco-model`` runs the pipeline model with
over-count detection in its counter function, and each fire at M is also
checked against the fire that the order of admission gives. The runs
``function``, ``function_evictions`` and ``credit`` pass with 1,503,626,
12,235,377 and 1,097,730 states. The runs ``rule_overcount_at_merge``,
``rule_overcount_increment``, ``rule_overcount_refire``,
``rule_overcount_full_state`` and ``rule_overcount_poisons`` each drop one
rule of the detection and find a counterexample, as they must. The testbench
run ``test=overcount`` passes on the patched RTL (``make eco-bench``) and
fails on the frozen RTL with 643 errors (``make eco-bench-frozen-fails``).

Targets
-------

Timing is checked at SS, 0.63 V and 100 C with 5% OCV and extracted
parasitics, and hold also at FF, 0.77 V and 0 C.

=================================  ==========================================
Target                             Limit
=================================  ==========================================
``clk`` period in func             1.176 ns (850 MHz)
``pclk``, both clocks in shift     10 ns (100 MHz)
Clock uncertainty                  Setup 35 ps, hold 8 ps
External delay, both ways          Ingress 530 ps, cluster ports 645 ps,
                                   APB 5 ns
Partition port budgets             705.6 ps outside, 470.4 ps inside
Clock insertion                    At most 595 ps from the corner pin
Clock skew                         At most 100 ps across both levels
Flat timing                        Met across both levels
SLVT cells                         At most 28%
Static IR drop                     At most 3% per rail
Fire latency, empty queues         At most 19 cycles
Sustained rate                     1 update per partition and 1 dispatch
                                   per cycle
=================================  ==========================================

The sign-off command measures port timing and IR drop at each level. Insertion
and skew across both levels, flat timing and the SLVT share are measured by
the project's own scripts, and latency and the sustained rates by the
testbench.

900 MHz grade
-------------

The 900 MHz grade is the unit after the late change, implemented again from
synthesis to GDS with ``clk`` at 1.111 ns in func. It is a drop-in for the
850 MHz unit: the partition keeps the 113.184 x 75.6 um die and every pin
location, and the top keeps its 352.08 x 191.16 um die, its pins and the four
partition sites. Every other target of the table above holds unchanged, with
the changes below.

=================================  ==========================================
Target                             Limit in the grade
=================================  ==========================================
``clk`` period in func             1.111 ns (900 MHz)
Partition port budgets             666.6 ps outside, 444.4 ps inside
Crossing and reset bounds          1.111 ns
Counter SRAM hold at FF            At least 5 ps at every input
Flat hold at FF                    Positive in both modes, margin reported
=================================  ==========================================

The partition budgets are 60% and 40% of the period, counted from the mean
clock arrival as at 850 MHz. The ingress (530 ps), cluster (645 ps) and APB
(5 ns) delays stay absolute, because they are set by wires outside the unit.
Insertion stays at most 595 ps and skew at most 100 ps, with the same split
between the levels, and SLVT at most 28% of the chip's cells.

The grade has its own constraints, ``constraints/sdu_bank_900.sdc`` and
``constraints/sdu_top_900.sdc``. They differ from the 850 MHz ones in the
period and the one-period bounds only, and the partition's flow mode derates
the counter SRAMs' setup and hold checks by 10% like its sign-off modes, so
that placement, the tree and routing time those checks as sign-off does.

The floorplan, the grids, the partition's clock tree settings, spare cells
and scan chains are those of the 850 MHz databases. One placement step
differs at the top. The update repeaters of ``u_bank1`` and ``u_bank3`` are
moved under the partitions' update pins after global placement in both
grades, but at 850 MHz only the cells between the pins and the repeater's
flops move. The registered ready and the push logic stay where global
placement puts them, in the east region of the 850 MHz top, about 140 um from
the entry enables that they drive. In the grade the rest of each repeater,
its remaining flops and every gate whose sinks all lie in the repeater, also
moves beside the cells that it connects to (``REPEATER_CONTROL``). The
attempts that decided this are recorded in ``runs/sdu_900_grade.rst``.

Derivation of the main sizes and margins
----------------------------------------

Figures marked as estimates rest on cell and flop counts estimated before
synthesis or on the typical-only SRAM views. Results of runs are recorded in
the README and in ``runs/``.

Partition area and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition has about 21,000 cells (estimate), about 3,000 of them scan flops.
At 0.365 um2 for ``SDFHx1`` the flops take 1,094 um2, and 18,000 other cells at
about 0.1 um2 take about 1,800 um2, so the cells take about 2,900 um2. The
counter SRAMs take 4 x 8.36 x 33.6 = 1,124 um2. At 52% utilization the core
needs (2,900 + 1,124) / 0.52 = 7,738 um2, and the outline is about 108 x 72 um
(7,776 um2), snapped to the 0.054 um site and the 0.27 um row. The cells then
fill 2,900 / (7,776 - 1,124) = 44% of the area outside the macros. Each facing
pair of SRAMs is about 27 um wide and 33.6 um tall, so both pairs fit with
room for logic above and below them. At RTL freeze the flow applies the same
rule to the synthesized cell area, and the outline that it writes replaces
this estimate. The top's floorplan script then derives the die from that
outline by the sums below.

Top area and die
~~~~~~~~~~~~~~~~

The top has about 12,000 cells (estimate), about 3,000 of them scan flops
(skid buffers, 1,024 cluster output flops, head registers, APB), in about
2,100 um2. Its macros take 4 x 8.36 x 28.0 + 4 x 16.72 x 84.0 = 936 + 5,618 =
6,554 um2.

The height is 14 + 72 + 12 + 72 + 14 = 184 um (two margins, two rows and the
spine), so the die is about 185 um high. The width is 108 + 12 + 108 = 228 um
for the partitions, 22 um for the west strip and about 91 um for the east
region: a queue pair (8.36 + 8 + 8.36 um), a descriptor pair (16.72 + 12 +
16.72 um), a 13 um strip of output flops and two 4 um gaps. That gives about
340 um, about 2:1. Two descriptor pairs of 84 um stack in the 185 um height,
and the west strip and the east region give about 20,900 um2 for the top's
8,654 um2 of cells and macros, 41%.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

Track counts use the horizontal pitches of the kit's track definitions, 0.048
um on M4 and 0.064 um on M6. One pair of the top's M6 power straps (12
tracks) is taken off, and 75% of the rest is kept after the 0.25 routing
adjustment. No channel or margin may be laid out above 70% of its adjusted
tracks.

=============  ======  ======  ======  ==========  =====  =====
Region         Height  M4      M6      Adjusted    Wires  Use
=============  ======  ======  ======  ==========  =====  =====
Spine          12 um   250     187     319         131    41%
Each margin    14 um   291     218     374         252    67%
=============  ======  ======  ======  ==========  =====  =====

The wires are counted from *Lizardite-SDU interface*, section Partition ports.
A partition has 63 update wires (1 + 9 + 20 + 32 + 1), 57 fire wires (1 + 1 +
2 + 2 + 10 + 9 + 32), 2 configuration handshake wires, 41 response wires and 9
scan wires, and the shared configuration bus has 52 wires (3 + 9 + 40).

* West of the east column the spine carries the update wires and resets of
  ``u_bank1`` and ``u_bank3`` and the clock, which takes three tracks under
  its wide rule, 2 x 64 + 3 = 131.
* At its east end each margin carries two fire ports, two handshake pairs, the
  shared bus and two responses, 114 + 4 + 52 + 82 = 252. The 17 scan wires
  leave at the west end. Running east too, they would bring the margin to 269
  wires and 72%.
* At the mouth of the spine, before the west column's update pins, all 259
  wires pass, 81% of M4 and M6. These short runs also use M2, which adds 200
  adjusted tracks (six signal tracks in each 0.27 um row) and brings the use
  to 50%.

Port budgets
~~~~~~~~~~~~

Each partition port gets 60% of the period outside the partition and 40%
inside, counted from the mean clock arrival at the registers. Outside is 0.6 x
1,176 = 705.6 ps for the top's path between its flop and the pin. Inside is
0.4 x 1,176 = 470.4 ps for the path between the pin and the partition's flop,
which holds at most a buffer and the ready gate. The longest outside paths,
the update wires to the far end of ``u_bank1`` (about 230 um) and the fire
wires from ``u_bank0`` to the east region (about 270 um), fit without a
register stage.

The top's sign-off times the partitions through their views, which pass a
path that takes more than its 705.6 ps outside as long as the partition uses
less than its 470.4 ps inside. The top's timing ECO therefore gives each
partition arc the time that the budget allows, from the copy's mean register
arrival (its clock pin plus the midpoint of the view's earliest and latest
register), and its setup and hold repairs then meet the budgets themselves.
Before those repairs it sizes up the buffers that drive more than 40 um on
each path that misses, because a resized buffer keeps its nets' extraction
and is timed exactly, while a buffer that a repair adds is timed without its
wire. The outside part is never negative, so the hold side of every port is
0 ps.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

With the kit's wire resistance and capacitance, a clock line repeated every
100 um with ``BUFx12f_ASAP7_75t_R`` on double-width M7 costs about 0.42 ps per
um at SS (estimate). The lengths follow from the floorplan.

=====================================  ========  ==========  ========
Segment                                Length    Estimate    Budget
=====================================  ========  ==========  ========
Corner pin to spine tap                115 um    75 ps       100 ps
Tap to each partition clock pin        180 um    80 ps       120 ps
Partition clock pin to its sinks                 200 ps      230 ps
Corner pin to partition sinks                    355 ps      450 ps
Late derate, 5%                                  18 ps       23 ps
Reserve to 595 ps                                            122 ps
=====================================  ========  ==========  ========

The branches to the east region (about 275 um from the tap, then a local tree)
and to the crossbar region are balanced to the same arrival of about 355 ps.
The top's share is therefore at most 220 ps from the corner pin to each
partition clock pin, and each partition's share at most 230 ps from its pin.
The 100 ps of skew was first split into 25 ps among the flops of one
partition, 25 ps between the partition pins and the top's sinks, 30 ps for
the early SRAM clock pins and 20 ps for OCV on the branches that are not
shared. The partition's tree, with a gated clock for each coalescing entry
and each fire FIFO slot, measures 32.6 to 33.8 ps of register skew at SS in
every routed database, so the split is derived again from the measured
trees, with the total unchanged:

==========================================  ========  =====================
Share                                       Budget    Measured at SS
==========================================  ========  =====================
Flops of one partition                      35 ps     33.8 ps (sign-off)
Top registers against the partitions'       25 ps     within 10 ps of the
                                                      partitions' mean, the
                                                      east region's widest
                                                      leaves 40 ps past it
SRAM pins ahead of the registers            25 ps     24 to 30 ps (partition)
OCV on branches that are not shared         15 ps     in the flat skew below
Total                                       100 ps
==========================================  ========  =====================

You measure the total with ``make top-clock-insertion``, flat over both
levels on their sign-off netlists and parasitics, at SS and at FF, with the
derates of the top's SDC. The sinks are every register clock pin and every
SRAM clock pin of ``clk``, and clock gates are not sinks. For a pair of
sinks, the skew is the late arrival of the rising edge at one pin less the
early arrival at the other, less the difference between late and early
arrival at the last pin that both clock paths share. This is the setup skew
that OpenSTA's ``report_clock_skew`` gives for a pair of registers, less the
clock uncertainty, and it contains the OCV of both branches that the pair
does not share. The check takes the worst pair of all sinks and fails above
100 ps. It also fails where the sinks' clock paths do not form one tree, or
where a sink of ``clk`` gets no rising edge from the rising edge of ``clk``,
because the shared path is then not defined. The log names the worst pair
and their last shared pin, and gives the spread of late arrivals beside it
for comparison. That spread compares late arrivals only, so it leaves out
the early derate of the branches that are not shared.

On the sign-off outputs of the 850 MHz levels built from the RTL of commit
a86c2ec (the top's timing ECO and its hold repair on the flow of commit
425148f), the check gives:

======  =========  ================  ==========================  =====
Corner  Skew (ps)  Late spread (ps)  Shared pin, credit (ps)     Limit
======  =========  ================  ==========================  =====
SS      115.9      80.6              ``clk_hub/Y``, 12.7         100
FF      85.0       60.7              ``clk_hub/Y``               100
======  =========  ================  ==========================  =====

At SS the worst pair is the APB core's ``beat_q`` (late 468.9 ps), which the
top's ECO clocks 30 ps late for the ``rsp_valid`` port budget, against a
spare data flop of the fire queue's skid buffer for partition 3 (early
340.3 ps), so the target is missed by 15.9 ps. The next latest registers,
the data registers of dispatch port 7, are 10.6 ps earlier than ``beat_q``,
so removing the late clock alone does not close it. The late change's top
gives the same figures, and the 900 MHz top 122.4 ps at SS and 86.9 ps at FF,
between ``beat_q`` and a counter SRAM clock pin of ``u_bank0``. The OCV of the branches
that the pair does not share is about 35 ps, against the 15 ps of the split
above, because the earliest and latest pins part at the hub. The miss stands
on the pending list.

IR split
~~~~~~~~

At the typical supply of 0.70 V, 3% is 21 mV, of which each partition has
3.5 mV and the top 17.5 mV. The top's grid carries the current of the whole
unit from the bumps, while a partition's grid carries only its own current a
short way to the nearest M7 crossing. The macro estimates alone draw 11.4 mA
in each partition and 77 mA in the unit, so most of the drop is the top's.

SRAM hold
~~~~~~~~~

The SRAM inputs that carry data, addresses and enables number 80 on each
``fakeregfile_128x64``, 78 on each ``fakeregfile_64x64`` and 138 on each
``fakeram_256x128``: 320 in each partition, 864 in the top and 2,144 in the
unit. The 1,280 mask pins are tied and have no timing path, and with them the
count would be 3,424.

At FF, data must arrive 55 + 8 = 63 ps after the SRAM clock. An LVT flop's
clock-to-output time gives about 32 ps after the early derate (estimate), so
an input whose SRAM clock arrives 30 ps after its launch flop lacks about 61
ps. At about 11 ps per ``BUFx2_ASAP7_75t_L`` at FF, that is five to six
buffers on each input, about 11,800 buffers and 860 um2 in the unit. The
4,750 in the top would add 40% to its cells and crowd the macro channels.
With the SRAM clock 30 ps early and the flops of a region within 25 ps, an
input lacks at most about 14 ps, which one or two buffers cover.

Fire latency derivation
~~~~~~~~~~~~~~~~~~~~~~~

The pipeline in `Fire latency`_ gives 13 cycles, and with empty queues two
collisions can add to it:

* Four fires of one class reach the top in the same cycle, one from each
  partition. The arbiter takes one per cycle, so the last waits 3 cycles.
  Fires of different classes meet at the dispatcher, which also takes one per
  cycle, so any mix of four fires gives the same 3 cycles.
* One APB access costs one cycle, as a descriptor write that has waited and
  takes the bank, or as a counter operation that takes the partition's slot.
  APB has one access outstanding, and an access takes several ``pclk`` cycles,
  so only one can meet a fire.

The worst case is therefore 13 + 3 + 1 = 17 cycles against the limit of 19.
One register stage may be added in all, and it is used by the update repeater
of ``u_bank1`` and ``u_bank3`` (edge 1a), which the spine wire from the west
strip to the east column needs at 1.176 ns. Their worst case is 18 cycles. A
second stage would reach 19 with nothing left, so it needs a change of this
specification. The latency run of the testbench measures 17 cycles (see the
README for the run).

Empty queues means that no notification taken earlier or in the same cycle
still waits for the same partition, no fire waits in a buffer or queue, and no
re-fire request is pending. Waiting at the crossbar behind the other three
ports would add up to 3 cycles and counts as queueing.
