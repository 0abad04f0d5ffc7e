Release 1.1: SRAM checks derated in the partition
===================================================

Release 1.0 derated the top's typical-only SRAMs by 10% on their delays and on
their setup and hold checks, but the partition's SDC derated the counter SRAMs
on their delays only. Their 50 ps setup and hold times were therefore used as
the typical view gives them at SS and at FF, about 5 ps kinder than the top on
every SRAM input, on both sides. Flat timing copied the partition's delay
derate and had the same gap, because the top's ``typical_only`` list names
only the top's own SRAMs.

Fix
---

``constraints/sdu_bank.sdc`` now also derates the counter SRAMs' checks
(``-cell_check``, 1.10 early and late), and ``tests/flat_load.tcl`` does the
same for the counter SRAMs of all four copies. The flow mode keeps Release
1.0's constraint, because the released database is kept. With the check
derate in the flow, timing-driven global placement already differs from the
released one, while with it left out the partition rebuilds exactly: the
same DEF, netlist, timing views and abstract, and SPEF and GDS that differ
only in their date stamps. Sign-off, the timing views (``::timing_view``) and
the flat checks apply the derate. The views come out byte for byte the same
as Release 1.0's, since no partition port reaches an SRAM input without a
register between.

Results
-------

``make sram-inputs`` reports the worst slack at the data, address and enable
pins of each SRAM kind, and ``make sram-inputs-1-0`` repeats it under Release
1.0's partition constraint (``tests/cases/sram_checks_release_1_0.tcl``).
Worst of func and shift, from the clean ``make signoff`` run of Release 1.1
(a fresh clone of commit 98f40f9 on an empty ``build/``):

===========================  ===================  ==================  ======================
SRAM inputs                  Setup at SS (ps)     Hold at FF (ps)     Worst hold pin
===========================  ===================  ==================  ======================
Counter SRAMs, partition     +263.7 to +258.7     +9.1 to +4.1        ``g_bank[3]``
alone                                                                 ``wdata_in[0]``
Counter SRAMs, flat, 16      +263.7 to +258.7     +9.1 to +4.1        ``u_bank1``, the same
Fire-queue SRAMs, flat       +163.8, no change    +9.3, no change     ``raddr_in[5]``
Descriptor SRAMs, flat       +234.4, no change    +2.9, no change     ``wd_in[72]``
===========================  ===================  ==================  ======================

No path misses under the corrected constraint, so no repair was made and no
cell was added at either level, frozen or after the late change. The
partition's worst hold of every path moves from +9.1 to +4.1 ps at FF (the
same SRAM pin), and flat hold at FF in shift from +5.1 to +4.1 ps. Every
other worst slack is unchanged, because the worst paths elsewhere end at
flops or at the top's SRAMs.

Two counter SRAM inputs are now under the 5 ps of hold at FF that closure
asked the partition to keep as a guard for flat timing and the late change:
``wdata_in[0]`` at +4.1 ps and ``wdata_in[15]`` at +4.8 ps (the second
from a per-pin report of a trial run on the same database), both of bank 3's
SRAM, driven from the write-back register through one ``NOR2x1``. Flat timing
and the late change's partition both read the same +4.1 ps, so the guard's
purpose is measured directly. The margin would need a sizing ECO with a
route session, which was not made.

``make sram-inputs-bad`` shows the check failing when the counter SRAMs' hold
time is 40% longer than their Liberty (bank 3 ``wdata_in[0]`` at -10.9 ps).
