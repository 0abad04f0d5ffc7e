Lizardite-SDU timing summary
============================

Lizardite-SDU is timed at 850 MHz (1.176 ns) in func and at 10 ns in shift,
at three corners: SS (0.63 V, 100 C), TT and FF, each with 5% of on-chip
variation and 35 ps of setup and 8 ps of hold uncertainty. The SRAM views are
typical-only and derated by a further 10%, on their delays and on their setup
and hold checks, at both levels and in flat timing, so every figure that
involves an SRAM is an estimate in that sense.

Each level is signed off on its own: the partition ``sdu_bank`` alone, and
the top ``sdu_top`` through the partition's Liberty views. Flat timing reads
both levels' final netlists and sign-off's parasitics together, with the
partition's read once for each copy, and is the only place where a path
through a partition port is timed end to end. Clock insertion and skew are
measured flat from the corner pin to every flop and SRAM clock pin of both
levels.

TNS is 0 wherever the worst slack is positive. Sign-off reports the worst
slack only, so a negative figure there names the report instead of a total.

All figures in this document come from the ``make signoff`` run of Release
1.1, from a fresh clone of commit 98f40f9 on an empty ``build/``. Both levels
give SIGNOFF PASS, frozen and after the late change. Release 1.0 (the run at
commit 10cadda, repeated from an empty ``build/`` at 0bceccf) gave the same
figures but two: the partition's worst hold at FF was +9.1 ps and flat hold
at FF in shift +5.1 ps frozen and +5.2 ps after the late change, before the
counter SRAMs' setup and hold checks were derated like the top's SRAMs
(``runs/release_1_1.rst``).

Frozen database
---------------

The partition and top rows are sign-off's worst slack of each mode and
corner, and the flat rows are ``make top-flat-timing``.

========  =====  ======  ==============  ==============  =============  =============
Level     Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
========  =====  ======  ==============  ==============  =============  =============
sdu_bank  func   SS      +41.1           0               +20.9          0
sdu_bank  func   TT      +144.5          0               +16.4          0
sdu_bank  func   FF      +196.5          0               +4.1           0
sdu_bank  shift  SS      +3570.7         0               +20.9          0
sdu_bank  shift  TT      +3674.1         0               +16.4          0
sdu_bank  shift  FF      +3726.1         0               +4.1           0
sdu_top   func   SS      +13.8           0               +16.9          0
sdu_top   func   TT      +275.9          0               +13.4          0
sdu_top   func   FF      +333.1          0               +2.9           0
sdu_top   shift  SS      +490.3          0               +16.9          0
sdu_top   shift  TT      +657.3          0               +13.4          0
sdu_top   shift  FF      +753.0          0               +2.9           0
flat      func   SS      +13.8           0.0             +12.4          0.0
flat      func   FF      +330.9          0.0             +0.4           0.0
flat      shift  SS      +488.1          0.0             +18.7          0.0
flat      shift  FF      +750.7          0.0             +4.1           0.0
========  =====  ======  ==============  ==============  =============  =============

The worst path of each level and mode, from sign-off's slack report and the
flat timing logs:

========  =====  =====  ======  ==========  ========================================================  ============================================================
Level     Mode   Check  Corner  Slack (ps)  Startpoint                                                Endpoint
========  =====  =====  ======  ==========  ========================================================  ============================================================
sdu_bank  func   setup  SS      +41.1       fire_ready                                                u_fire_output/port_data[1]$_DFFE_PP_/D
sdu_bank  func   hold   FF      +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                    u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
sdu_bank  shift  setup  SS      +3570.7     fire_ready                                                u_fire_output/port_data[1]$_DFFE_PP_/D
sdu_bank  shift  hold   FF      +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                    u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
sdu_top   func   setup  SS      +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN  g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D
sdu_top   func   hold   FF      +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN         u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]
sdu_top   shift  setup  SS      +490.3      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
sdu_top   shift  hold   FF      +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN         u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]
flat      func   setup  SS      +13.8       scan_in[1]                                                u_bank0/u_input/refire_slot_source[1][14]$_DFFE_PP_/SI
flat      func   hold   FF      +0.4        dsp7_ready                                                u_dispatch.dsp_valid[7]$_SDFF_PN0_/D
flat      shift  setup  SS      +488.1      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
flat      shift  hold   FF      +4.1        u_bank1/u_counter_ram/wb2_word[0]$_DFFE_PP_/QN            u_bank1/u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
========  =====  =====  ======  ==========  ========================================================  ============================================================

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

Worst path of each class
~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-paths`` reports, in func, the worst setup path at SS and the
worst hold path at FF of each class: in the partition alone (its SDC), in the
top alone (on the partition's Liberty views, whose pins count as a partition's
inputs and outputs) and flat. Start is where the data starts, the launching
clock pin's latency or the input's arrival; cell and wire are the data path's
cell and net delays; skew is the capturing clock pin's latency less the
launching one's (a positive skew helps setup and costs hold); check is the
library's setup or hold time, or the output delay at an output. The slack
also counts the uncertainty, the derates and the clock reconvergence
pessimism removal, which the columns leave out. A setup path with a
``path delay`` exception (the APB crossing, ``set_max_delay``) is timed
against its own limit.

========  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
Level     Check     Class                 Slack (ps)  Startpoint                                                    Endpoint                                                      Start (ps)  Cell (ps)  Wire (ps)  Skew (ps)  Check (ps)
========  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
sdu_bank  setup SS  register to register  +56.5       u_coalesce/victim_first[30]$_DFF_P_/QN                        u_coalesce/victim_second[14]$_DFF_P_/D                        246.1       997.3      49.6       -30.0      25.2
sdu_bank  setup SS  input to register     +41.1       fire_ready                                                    u_fire_output/port_data[1]$_DFFE_PP_/D                        949.2       277.9      59.9       -          20.1
sdu_bank  setup SS  register to output    +162.0      u_input/cfg_ready$_SDFF_PN0_/QN                               cfg_ready                                                     250.4       261.0      5.6        -6.8       705.6
sdu_bank  setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank  setup SS  into an SRAM          +258.7      u_input/lookup_index[6]$_DFF_P_/QN                            u_counter_ram/g_bank[2].u_sram/u_macro/ren_in                 251.6       708.9      67.5       -68.5      55.0
sdu_bank  setup SS  out of an SRAM        +334.5      u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[0]           u_counter_ram/u_decode/parity_error_q$_DFF_P_/D               209.5       789.2      18.3       +8.0       24.5
sdu_bank  setup SS  merge loop            +415.6      u_coalesce/response_fields[10]$_DFFE_PP_/QN                   u_coalesce/response_fields[0]$_DFFE_PP_/D                     244.2       675.1      21.9       -35.1      21.1
sdu_bank  setup SS  merge to fire FIFO    +295.7      u_coalesce/response_fields[10]$_DFFE_PP_/QN                   u_fire_output/write_pointer[5]$_SDFFE_PN0P_/D                 244.2       788.0      17.8       -36.9      19.5
sdu_bank  hold FF   register to register  +10.6       u_coalesce/g_entry[30].fields_q[34]$_DFF_P_/QN                u_coalesce/g_entry[23].fields_q[34]$_DFF_P_/SI                119.4       35.2       0.1        +15.2      6.3
sdu_bank  hold FF   input to register     +26.4       upd_index[4]                                                  u_input/u_update_skid.spare_data[4]$_DFF_P_/D                 119.4       68.0       4.1        -          4.9
sdu_bank  hold FF   register to output    +37.2       u_fire_output/g_slot[7].data_q[13]$_DFF_P_/QN                 scan_out[3]                                                   106.6       56.4       1.6        +12.8      0.0
sdu_bank  hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank  hold FF   into an SRAM          +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                        u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]            126.4       53.7       0.7        -4.2       55.0
sdu_bank  hold FF   out of an SRAM        +192.4      u_counter_ram/g_bank[3].u_sram/u_macro/rdata_out[4]           u_counter_ram/u_decode/fields_q[4]$_DFF_P_/D                  107.9       239.8      0.7        +44.1      4.6
sdu_bank  hold FF   merge loop            +31.5       u_coalesce/merge_payload[25]$_DFF_P_/QN                       u_coalesce/response_fields[45]$_DFFE_PP_/D                    122.9       54.4       0.5        +21.7      5.0
sdu_bank  hold FF   merge to fire FIFO    +19.6       u_coalesce/response_fields[49]$_DFFE_PP_/QN                   u_fire_output/port_data[43]$_DFFE_PP_/SI                      124.0       34.9       0.2        +19.4      4.7
sdu_top   setup SS  register to register  +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN      g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D  423.8       837.9      224.3      -58.8      25.5
sdu_top   setup SS  input to register     +162.5      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                          1067.0      268.0      2.0        -          27.2
sdu_top   setup SS  register to output    +203.9      u_dispatch.g_port[7].data_q[42]$_DFF_P_/QN                    dsp7_data[42]                                                 446.4       264.1      3.8        -24.2      645.0
sdu_top   setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top   setup SS  into an SRAM          +163.8      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[22]                432.2       717.7      146.1      -86.2      55.0
sdu_top   setup SS  out of an SRAM        +529.1      u_descriptor_table.g_bank[2].u_sram.u_macro/rd_out[81]        u_dispatch.u_buffer.out_data[81]$_DFFE_PP_/D                  391.5       572.1      26.1       -16.3      24.6
sdu_top   setup SS  into a partition      +293.1      u_apb.u_core.cfg_data[0]$_SDFFE_PN0P_/QN                      u_bank0/cfg_data[0]                                           416.6       255.0      359.4      -233.5     12.6
sdu_top   setup SS  out of a partition    +252.4      u_bank0/rsp_data[6]                                           u_apb.u_core.beat_data[6]$_DFF_P_/D                           210.5       788.8      208.7      +144.3     47.6
sdu_top   hold FF   register to register  +5.2        u_dispatch.g_port[6].data_q[25]$_DFF_P_/QN                    u_apb.u_core.response_rdata[24]$_SDFFCE_PN0P_/SI              242.9       37.6       1.7        +39.5      4.7
sdu_top   hold FF   input to register     +2.5        dsp7_ready                                                    u_dispatch.dsp_valid[7]$_SDFF_PN0_/D                          227.3       75.4       11.5       -          5.2
sdu_top   hold FF   register to output    +44.4       u_dispatch.g_port[3].data_q[75]$_DFF_P_/QN                    dsp3_data[75]                                                 218.9       59.6       1.2        +8.4       0.0
sdu_top   hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top   hold FF   into an SRAM          +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN             u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]         222.8       80.1       1.2        +33.6      55.0
sdu_top   hold FF   out of an SRAM        +177.6      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               224.9       216.9      0.2        +45.0      4.7
sdu_top   hold FF   into a partition      +68.4       u_crossbar.g_partition[2].u_stage.out_data[30]$_DFFE_PP_/QN   u_bank2/upd_source[1]                                         214.3       44.7       0.8        -86.3      62.8
sdu_top   hold FF   out of a partition    +40.2       u_bank0/fire_source[2]                                        u_fire_queue.g_partition[0].u_skid.spare_data[25]$_DFF_P_/D   112.4       189.6      0.6        +146.8     2.6
flat      setup SS  register to register  +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN      g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D  423.8       837.9      224.3      -58.8      25.5
flat      setup SS  input to register     +162.5      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                          1067.0      268.0      2.0        -          27.2
flat      setup SS  register to output    +203.9      u_dispatch.g_port[7].data_q[42]$_DFF_P_/QN                    dsp7_data[42]                                                 446.4       264.1      3.8        -24.3      645.0
flat      setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
flat      setup SS  into an SRAM          +163.8      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[22]                432.2       717.7      146.1      -86.2      55.0
flat      setup SS  out of an SRAM        +334.5      u_bank0/u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[0]   u_bank0/u_counter_ram/u_decode/parity_error_q$_DFF_P_/D       389.1       789.0      17.9       -15.6      24.5
flat      setup SS  into a partition      +128.8      u_apb.u_core.cfg_data[0]$_SDFFE_PN0P_/QN                      u_bank0/u_input/slot_data[0]$_DFFE_PP_/D                      416.6       597.0      359.4      -50.5      18.3
flat      setup SS  out of a partition    +245.9      u_bank0/u_response.rsp_data[6]$_DFF_P_/QN                     u_apb.u_core.beat_data[6]$_DFF_P_/D                           430.6       573.4      211.0      -75.8      47.6
flat      hold FF   register to register  +5.2        u_dispatch.g_port[6].data_q[25]$_DFF_P_/QN                    u_apb.u_core.response_rdata[24]$_SDFFCE_PN0P_/SI              242.9       37.6       1.7        +39.5      4.7
flat      hold FF   input to register     +0.4        dsp7_ready                                                    u_dispatch.dsp_valid[7]$_SDFF_PN0_/D                          225.2       75.4       11.5       -          5.2
flat      hold FF   register to output    +46.5       u_dispatch.g_port[3].data_q[75]$_DFF_P_/QN                    dsp3_data[75]                                                 218.9       59.6       1.2        +6.3       0.0
flat      hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
flat      hold FF   into an SRAM          +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN             u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]         222.8       80.1       1.2        +33.6      55.0
flat      hold FF   out of an SRAM        +177.6      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               224.9       216.9      0.2        +45.0      4.7
flat      hold FF   into a partition      +62.7       u_crossbar.g_partition[2].u_stage.out_data[30]$_DFFE_PP_/QN   u_bank2/u_input/u_update_skid.spare_data[30]$_DFF_P_/D        214.3       118.9      2.0        +55.1      2.6
flat      hold FF   out of a partition    +33.5       u_bank0/u_fire_output/port_data[2]$_DFFE_PP_/QN               u_fire_queue.g_partition[0].u_skid.spare_data[25]$_DFF_P_/D   224.4       70.6       0.9        +34.8      2.6
========  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========

In the partition the worst setup path is the fire port's ready input
(+41.1 ps): ``fire_ready`` arrives 949.2 ps into the cycle by the top's input
budget, and the port register's load select takes 337.8 ps of cell and wire
after it. The partition's worst hold is a counter SRAM's write data (+4.1
ps), where the 55 ps derated hold time is met by the write-back register's
clock-to-output and one ``NOR2x1``, with the SRAM clocked 4.2 ps ahead of the
register. At the top the worst setup path is ``u_bank3``'s update repeater
(+13.8 ps), whose 224.3 ps of wire crosses the spine, and the worst hold a
descriptor SRAM's write data (+2.9 ps). Flat, the worst hold is
``dsp7_ready`` into the dispatcher's valid (+0.4 ps), an input whose arrival
the cluster's budget sets. Paths through a partition port keep at least
+128.8 ps of setup and +33.5 ps of hold flat. No class has an input to output
path, since every output is driven from a flop.

Merge loop
~~~~~~~~~~

============  =================================  ============  =======
Level         Merge loop setup slack at SS (ps)  Reserve (ps)  Reserve
============  =================================  ============  =======
sdu_bank      +415.6                             50            held
sdu_bank_eco  +416.1                             50            held
============  =================================  ============  =======

The merge loop runs from the M register and the F register's result
(``retire_result``, named ``response_fields`` in the netlist) back to the F
register's result. Its worst setup path at SS is the bypass path from the F
register to itself, +415.6 ps frozen and +416.1 ps after the late change,
against the 50 ps that the specification reserves for the change, so the
reserve held. The worst path is the same one before and after, so every path
of the loop, the change's new gates and the OR on each state bit included,
keeps at least +416.1 ps. The M stage's paths into the fire FIFO and the fire
port keep +295.7 ps frozen and +307.8 ps after the change. The partition's
worst slack, +41.1 ps, is not on the loop but on the fire port's ready
input.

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
sdu_bank_eco  func   FF      +196.5          0               +4.1           0
sdu_bank_eco  shift  SS      +3570.7         0               +20.9          0
sdu_bank_eco  shift  TT      +3674.0         0               +16.4          0
sdu_bank_eco  shift  FF      +3726.1         0               +4.1           0
sdu_top_eco   func   SS      +13.8           0               +16.9          0
sdu_top_eco   func   TT      +275.9          0               +13.4          0
sdu_top_eco   func   FF      +333.1          0               +2.9           0
sdu_top_eco   shift  SS      +490.3          0               +16.9          0
sdu_top_eco   shift  TT      +657.3          0               +13.4          0
sdu_top_eco   shift  FF      +753.0          0               +2.9           0
flat          func   SS      +13.8           0.0             +11.7          0.0
flat          func   FF      +330.1          0.0             +1.1           0.0
flat          shift  SS      +488.2          0.0             +18.6          0.0
flat          shift  FF      +750.9          0.0             +4.1           0.0
============  =====  ======  ==============  ==============  =============  =============

============  =====  =====  ======  ==========  ========================================================  ============================================================
Level         Mode   Check  Corner  Slack (ps)  Startpoint                                                Endpoint
============  =====  =====  ======  ==========  ========================================================  ============================================================
sdu_bank_eco  func   setup  SS      +41.1       fire_ready                                                u_fire_output/port_data[1]$_DFFE_PP_/D
sdu_bank_eco  func   hold   FF      +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                    u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
sdu_bank_eco  shift  setup  SS      +3570.7     fire_ready                                                u_fire_output/port_data[1]$_DFFE_PP_/D
sdu_bank_eco  shift  hold   FF      +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                    u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
sdu_top_eco   func   setup  SS      +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN  g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D
sdu_top_eco   func   hold   FF      +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN         u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]
sdu_top_eco   shift  setup  SS      +490.3      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
sdu_top_eco   shift  hold   FF      +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN         u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]
flat          func   setup  SS      +13.8       scan_in[1]                                                u_bank0/u_input/refire_slot_source[1][14]$_DFFE_PP_/SI
flat          func   hold   FF      +1.1        dsp7_ready                                                u_dispatch.dsp_valid[7]$_SDFF_PN0_/D
flat          shift  setup  SS      +488.2      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
flat          shift  hold   FF      +4.1        u_bank0/u_counter_ram/wb2_word[0]$_DFFE_PP_/QN            u_bank0/u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]
============  =====  =====  ======  ==========  ========================================================  ============================================================

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      452.7           595    73.1       100
FF      298.5           595    64.5       100
======  ==============  =====  =========  =====

============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
Level         Check     Class                 Slack (ps)  Startpoint                                                    Endpoint                                                      Start (ps)  Cell (ps)  Wire (ps)  Skew (ps)  Check (ps)
============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
sdu_bank_eco  setup SS  register to register  +56.4       u_coalesce/victim_first[30]$_DFF_P_/QN                        u_coalesce/victim_second[14]$_DFF_P_/D                        246.0       997.5      49.5       -30.1      25.2
sdu_bank_eco  setup SS  input to register     +41.2       fire_ready                                                    u_fire_output/port_data[1]$_DFFE_PP_/D                        949.0       277.1      59.9       -          20.1
sdu_bank_eco  setup SS  register to output    +161.9      u_input/cfg_ready$_SDFF_PN0_/QN                               cfg_ready                                                     250.2       261.0      5.6        -6.8       705.6
sdu_bank_eco  setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank_eco  setup SS  into an SRAM          +258.7      u_input/lookup_index[6]$_DFF_P_/QN                            u_counter_ram/g_bank[2].u_sram/u_macro/ren_in                 251.4       709.2      67.4       -68.5      55.0
sdu_bank_eco  setup SS  out of an SRAM        +333.3      u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[0]           u_counter_ram/u_decode/parity_error_q$_DFF_P_/D               209.4       789.9      18.7       +7.9       24.5
sdu_bank_eco  setup SS  merge loop            +416.1      u_coalesce/response_fields[10]$_DFFE_PP_/QN                   u_coalesce/response_fields[0]$_DFFE_PP_/D                     244.2       674.5      22.0       -35.2      21.1
sdu_bank_eco  setup SS  merge to fire FIFO    +307.8      u_coalesce/response_fields[10]$_DFFE_PP_/QN                   u_fire_output/write_pointer[5]$_SDFFE_PN0P_/D                 244.2       778.0      15.8       -37.1      19.5
sdu_bank_eco  hold FF   register to register  +10.6       u_coalesce/g_entry[30].fields_q[34]$_DFF_P_/QN                u_coalesce/g_entry[23].fields_q[34]$_DFF_P_/SI                119.3       35.2       0.1        +15.2      6.3
sdu_bank_eco  hold FF   input to register     +26.3       upd_index[4]                                                  u_input/u_update_skid.spare_data[4]$_DFF_P_/D                 119.3       68.0       4.1        -          4.9
sdu_bank_eco  hold FF   register to output    +37.2       u_fire_output/g_slot[7].data_q[13]$_DFF_P_/QN                 scan_out[3]                                                   106.5       56.4       1.6        +12.8      0.0
sdu_bank_eco  hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank_eco  hold FF   into an SRAM          +4.1        u_counter_ram/wb2_word[0]$_DFFE_PP_/QN                        u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[0]            126.3       53.7       0.7        -4.1       55.0
sdu_bank_eco  hold FF   out of an SRAM        +192.5      u_counter_ram/g_bank[3].u_sram/u_macro/rdata_out[4]           u_counter_ram/u_decode/fields_q[4]$_DFF_P_/D                  107.8       239.8      0.7        +44.1      4.6
sdu_bank_eco  hold FF   merge loop            +31.4       u_coalesce/merge_payload[25]$_DFF_P_/QN                       u_coalesce/response_fields[45]$_DFFE_PP_/D                    122.8       54.6       0.3        +21.8      5.0
sdu_bank_eco  hold FF   merge to fire FIFO    +19.7       u_coalesce/response_fields[49]$_DFFE_PP_/QN                   u_fire_output/port_data[43]$_DFFE_PP_/SI                      124.0       34.9       0.2        +19.4      4.7
sdu_top_eco   setup SS  register to register  +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN      g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D  423.8       837.9      224.3      -58.8      25.5
sdu_top_eco   setup SS  input to register     +162.5      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                          1067.0      268.0      2.0        -          27.2
sdu_top_eco   setup SS  register to output    +203.9      u_dispatch.g_port[7].data_q[42]$_DFF_P_/QN                    dsp7_data[42]                                                 446.4       264.1      3.8        -24.2      645.0
sdu_top_eco   setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top_eco   setup SS  into an SRAM          +163.8      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[22]                432.2       717.7      146.1      -86.2      55.0
sdu_top_eco   setup SS  out of an SRAM        +529.1      u_descriptor_table.g_bank[2].u_sram.u_macro/rd_out[81]        u_dispatch.u_buffer.out_data[81]$_DFFE_PP_/D                  391.5       572.1      26.1       -16.3      24.6
sdu_top_eco   setup SS  into a partition      +292.9      u_apb.u_core.cfg_data[0]$_SDFFE_PN0P_/QN                      u_bank0/cfg_data[0]                                           416.6       255.0      359.4      -233.5     12.6
sdu_top_eco   setup SS  out of a partition    +252.5      u_bank0/rsp_data[6]                                           u_apb.u_core.beat_data[6]$_DFF_P_/D                           210.4       788.9      208.7      +144.4     47.6
sdu_top_eco   hold FF   register to register  +5.2        u_dispatch.g_port[6].data_q[25]$_DFF_P_/QN                    u_apb.u_core.response_rdata[24]$_SDFFCE_PN0P_/SI              242.9       37.6       1.7        +39.5      4.7
sdu_top_eco   hold FF   input to register     +2.5        dsp7_ready                                                    u_dispatch.dsp_valid[7]$_SDFF_PN0_/D                          227.3       75.4       11.5       -          5.2
sdu_top_eco   hold FF   register to output    +44.4       u_dispatch.g_port[3].data_q[75]$_DFF_P_/QN                    dsp3_data[75]                                                 218.9       59.6       1.2        +8.4       0.0
sdu_top_eco   hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top_eco   hold FF   into an SRAM          +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN             u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]         222.8       80.1       1.2        +33.6      55.0
sdu_top_eco   hold FF   out of an SRAM        +177.6      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               224.9       216.9      0.2        +45.0      4.7
sdu_top_eco   hold FF   into a partition      +68.5       u_crossbar.g_partition[2].u_stage.out_data[30]$_DFFE_PP_/QN   u_bank2/upd_source[1]                                         214.3       44.7       0.8        -86.3      62.7
sdu_top_eco   hold FF   out of a partition    +40.1       u_bank0/fire_source[2]                                        u_fire_queue.g_partition[0].u_skid.spare_data[25]$_DFF_P_/D   112.4       189.4      0.7        +146.8     2.6
flat          setup SS  register to register  +13.8       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN      g_update[3].g_repeater.u_repeater.entry_data[52]$_DFFE_PP_/D  423.8       837.9      224.3      -58.8      25.5
flat          setup SS  input to register     +162.0      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                          1068.0      268.0      2.0        -          27.2
flat          setup SS  register to output    +204.4      u_dispatch.g_port[7].data_q[42]$_DFF_P_/QN                    dsp7_data[42]                                                 446.4       264.1      3.8        -23.7      645.0
flat          setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
flat          setup SS  into an SRAM          +163.8      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[22]                432.2       717.7      146.1      -86.2      55.0
flat          setup SS  out of an SRAM        +333.3      u_bank0/u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[0]   u_bank0/u_counter_ram/u_decode/parity_error_q$_DFF_P_/D       389.0       789.8      18.2       -15.7      24.5
flat          setup SS  into a partition      +128.7      u_apb.u_core.cfg_data[0]$_SDFFE_PN0P_/QN                      u_bank0/u_input/slot_data[0]$_DFFE_PP_/D                      416.6       597.0      359.4      -50.6      18.3
flat          setup SS  out of a partition    +246.0      u_bank0/u_response.rsp_data[6]$_DFF_P_/QN                     u_apb.u_core.beat_data[6]$_DFF_P_/D                           430.5       573.3      211.2      -75.7      47.6
flat          hold FF   register to register  +5.2        u_dispatch.g_port[6].data_q[25]$_DFF_P_/QN                    u_apb.u_core.response_rdata[24]$_SDFFCE_PN0P_/SI              242.9       37.6       1.7        +39.5      4.7
flat          hold FF   input to register     +1.1        dsp7_ready                                                    u_dispatch.dsp_valid[7]$_SDFF_PN0_/D                          225.9       75.5       11.4       -          5.2
flat          hold FF   register to output    +45.8       u_dispatch.g_port[3].data_q[75]$_DFF_P_/QN                    dsp3_data[75]                                                 218.9       59.6       1.2        +7.0       0.0
flat          hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
flat          hold FF   into an SRAM          +2.9        u_apb.u_core.g_staging[2].staging_q[8]$_DFF_P_/QN             u_descriptor_table.g_bank[2].u_sram.u_macro/wd_in[72]         222.8       80.1       1.2        +33.6      55.0
flat          hold FF   out of an SRAM        +177.6      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               224.9       216.9      0.2        +45.0      4.7
flat          hold FF   into a partition      +62.8       u_crossbar.g_partition[2].u_stage.out_data[30]$_DFFE_PP_/QN   u_bank2/u_input/u_update_skid.spare_data[30]$_DFF_P_/D        214.3       118.9      2.0        +55.0      2.6
flat          hold FF   out of a partition    +33.4       u_bank0/u_fire_output/port_data[2]$_DFFE_PP_/QN               u_fire_queue.g_partition[0].u_skid.spare_data[25]$_DFF_P_/D   224.3       70.6       0.9        +34.9      2.6
============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========

Flat hold at FF in func is the thinnest margin of the design, +0.4 ps frozen
and +1.1 ps after the late change.

How to reproduce the figures
----------------------------

``make signoff`` runs every step that gives these figures, from a clean
checkout. The tables are written by ``flow/common/timing_summary.py`` from
sign-off's ``report.json`` of each configuration and the logs of
``make top-flat-timing``, ``make top-clock-insertion`` and ``make
timing-paths`` (under ``build/eco_top`` for the late change).
