Lizardite-SDU timing summary
============================

Lizardite-SDU is timed at 850 MHz (1.176 ns) in func and at 10 ns in shift,
at three corners: SS (0.63 V, 100 C), TT and FF, each with 5% of on-chip
variation and 35 ps of setup and 8 ps of hold uncertainty. The SRAM views are
typical-only and derated by a further 10%, so every figure that involves an
SRAM is an estimate in that sense.

Each level is signed off on its own: the partition ``sdu_bank`` alone, and
the top ``sdu_top`` through the partition's Liberty views. Flat timing reads
both levels' final netlists and sign-off's parasitics together, with the
partition's read once for each copy, and is the only place where a path
through a partition port is timed end to end. Clock insertion and skew are
measured flat from the corner pin to every flop and SRAM clock pin of both
levels.

TNS is 0 wherever the worst slack is positive. Sign-off reports the worst
slack only, so a negative figure there names the report instead of a total.

Frozen database
---------------

All figures in this document come from the ``make signoff`` run at commit
10cadda (Release 1.0). The partition and top rows are sign-off's worst slack
of each mode and corner, and the flat rows are ``make top-flat-timing``. Both
levels give SIGNOFF PASS. The ``make signoff`` run from a fresh clone on an
empty ``build/`` at commit 0bceccf, whose design and flow files are those of
10cadda, gave the same figures, since the flow repeats exactly at its fixed
thread counts.

========  =====  ======  ==============  ==============  =============  =============
Level     Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
========  =====  ======  ==============  ==============  =============  =============
sdu_bank  func   SS      +41.1           0               +20.9          0
sdu_bank  func   TT      +144.5          0               +16.4          0
sdu_bank  func   FF      +196.5          0               +9.1           0
sdu_bank  shift  SS      +3570.7         0               +20.9          0
sdu_bank  shift  TT      +3674.1         0               +16.4          0
sdu_bank  shift  FF      +3726.1         0               +9.1           0
sdu_top   func   SS      +13.8           0               +16.9          0
sdu_top   func   TT      +275.9          0               +13.4          0
sdu_top   func   FF      +333.1          0               +2.9           0
sdu_top   shift  SS      +490.3          0               +16.9          0
sdu_top   shift  TT      +657.3          0               +13.4          0
sdu_top   shift  FF      +753.0          0               +2.9           0
flat      func   SS      +13.8           0.0             +12.4          0.0
flat      func   FF      +330.9          0.0             +0.4           0.0
flat      shift  SS      +488.1          0.0             +18.7          0.0
flat      shift  FF      +750.7          0.0             +5.1           0.0
========  =====  ======  ==============  ==============  =============  =============

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      452.7           595    73.1       100
FF      298.5           595    64.4       100
======  ==============  =====  =========  =====

Insertion and skew run from the corner pin to all 20,376 flops and 68 SRAM
clock pins of both levels (``make top-clock-insertion``). The APB core's
``beat_q`` is clocked about 38 ps late at SS for its input from the response
OR tree, and stays within the other flops' spread.

After the over-count change
---------------------------

The late change keeps the frozen databases apart from the spare gates that
it connects in the partition and the views that the top is timed with, so
its figures differ from the frozen ones by less than 1 ps. They come from the
same run (``make eco-bank-signoff``, ``make eco-top-signoff`` and ``make
eco-checks``). Both levels give SIGNOFF PASS.

============  =====  ======  ==============  ==============  =============  =============
Level         Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
============  =====  ======  ==============  ==============  =============  =============
sdu_bank_eco  func   SS      +41.1           0               +20.9          0
sdu_bank_eco  func   TT      +144.4          0               +16.4          0
sdu_bank_eco  func   FF      +196.5          0               +9.1           0
sdu_bank_eco  shift  SS      +3570.7         0               +20.9          0
sdu_bank_eco  shift  TT      +3674.0         0               +16.4          0
sdu_bank_eco  shift  FF      +3726.1         0               +9.1           0
sdu_top_eco   func   SS      +13.8           0               +16.9          0
sdu_top_eco   func   TT      +275.9          0               +13.4          0
sdu_top_eco   func   FF      +333.1          0               +2.9           0
sdu_top_eco   shift  SS      +490.3          0               +16.9          0
sdu_top_eco   shift  TT      +657.3          0               +13.4          0
sdu_top_eco   shift  FF      +753.0          0               +2.9           0
flat          func   SS      +13.8           0.0             +11.7          0.0
flat          func   FF      +330.1          0.0             +1.1           0.0
flat          shift  SS      +488.2          0.0             +18.6          0.0
flat          shift  FF      +750.9          0.0             +5.2           0.0
============  =====  ======  ==============  ==============  =============  =============

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      452.7           595    73.1       100
FF      298.5           595    64.5       100
======  ==============  =====  =========  =====

Flat hold at FF in func is the thinnest margin of the design, +0.4 ps frozen
and +1.1 ps after the late change.

How to reproduce the figures
----------------------------

``make signoff`` runs every step that gives these figures, from a clean
checkout. The tables are written by ``flow/common/timing_summary.py`` from
sign-off's ``report.json`` of each configuration and the logs of
``make top-flat-timing`` and ``make top-clock-insertion``.
