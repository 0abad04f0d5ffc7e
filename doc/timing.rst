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

All figures in this document come from the runs of the re-fire change:
every configuration built from the RTL of commit a86c2ec on an empty
``build/``, stage by stage with the targets of ``make signoff``: the
partitions on the flow of commit b81424f (``runs/sdu_refire_series.rst``),
the tops' timing ECO and every step after it on that of commit 425148f
(``runs/sdu_top_port_budgets.rst``). Release 1.1's figures are
in the history of this file at commit 98f40f9.

Frozen database
---------------

The partition and top rows are sign-off's worst slack of each mode and
corner, and the flat rows are ``make top-flat-timing``. Both levels give
SIGNOFF PASS.

========  =====  ======  ==============  ==============  =============  =============
Level     Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
========  =====  ======  ==============  ==============  =============  =============
sdu_bank  func   SS      +44.0           0               +24.3          0
sdu_bank  func   TT      +154.4          0               +17.8          0
sdu_bank  func   FF      +209.6          0               +6.2           0
sdu_bank  shift  SS      +3574.3         0               +24.3          0
sdu_bank  shift  TT      +3684.0         0               +17.8          0
sdu_bank  shift  FF      +3739.2         0               +6.2           0
sdu_top   func   SS      +35.7           0               +26.5          0
sdu_top   func   TT      +257.7          0               +14.8          0
sdu_top   func   FF      +330.1          0               +5.8           0
sdu_top   shift  SS      +450.6          0               +26.5          0
sdu_top   shift  TT      +632.6          0               +14.8          0
sdu_top   shift  FF      +735.6          0               +5.8           0
flat      func   SS      +35.7           0.0             +26.5          0.0
flat      func   FF      +331.9          0.0             +5.8           0.0
flat      shift  SS      +466.9          0.0             +30.2          0.0
flat      shift  FF      +747.9          0.0             +5.8           0.0
========  =====  ======  ==============  ==============  =============  =============

The worst path of each level and mode, from sign-off's slack report and the
flat timing logs:

========  =====  =====  ======  ==========  ============================================================  ===========================================================
Level     Mode   Check  Corner  Slack (ps)  Startpoint                                                    Endpoint
========  =====  =====  ======  ==========  ============================================================  ===========================================================
sdu_bank  func   setup  SS      +44.0       u_coalesce/read1_entry[14]$_DFF_P_/QN                         u_coalesce/victim_second[18]$_DFF_P_/D
sdu_bank  func   hold   FF      +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]
sdu_bank  shift  setup  SS      +3574.3     fire_ready                                                    u_fire_output/port_data[20]$_DFFE_PP_/D
sdu_bank  shift  hold   FF      +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]
sdu_top   func   setup  SS      +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D
sdu_top   func   hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
sdu_top   shift  setup  SS      +450.6      rst_n                                                         u_reset.u_pclk_core_sync.stage1$_DFF_P_/D
sdu_top   shift  hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
flat      func   setup  SS      +35.7       scan_in[5]                                                    u_bank1/u_input/group_marked[13]$_SDFFE_PN0P_/SI
flat      func   hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
flat      shift  setup  SS      +466.9      rst_n                                                         u_reset.u_pclk_core_sync.stage1$_DFF_P_/D
flat      shift  hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
========  =====  =====  ======  ==========  ============================================================  ===========================================================

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      468.9           595    115.9      100
FF      301.8           595    85.0       100
======  ==============  =====  =========  =====

Insertion and skew run from the corner pin to all 20,136 register clock pins
and 44 SRAM clock pins of both levels (``make top-clock-insertion``). Skew is
the worst pair's late arrival less the other pin's early arrival less the
common path's credit. At SS it misses the 100 ps limit: the APB core's
``beat_q``, which the top's ECO clocks 30 ps late for the response OR tree,
against a fire-queue skid flop of partition 3 on the north branch. The late
arrivals alone spread 80.6 ps at SS and 60.7 ps at FF.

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

========  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========
Level     Check     Class                 Slack (ps)  Startpoint                                                    Endpoint                                                     Start (ps)  Cell (ps)  Wire (ps)  Skew (ps)  Check (ps)
========  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========
sdu_bank  setup SS  register to register  +44.0       u_coalesce/read1_entry[14]$_DFF_P_/QN                         u_coalesce/victim_second[18]$_DFF_P_/D                       230.7       1023.9     34.4       -33.4      24.8
sdu_bank  setup SS  input to register     +44.7       fire_ready                                                    u_fire_output/port_data[20]$_DFFE_PP_/D                      940.4       285.9      40.7       -          24.2
sdu_bank  setup SS  register to output    +186.7      u_input/cfg_ready$_SDFF_PN0_/QN                               cfg_ready                                                    229.1       244.1      10.3       +5.7       705.6
sdu_bank  setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_bank  setup SS  into an SRAM          +281.9      u_input/lookup_index[7]$_DFF_P_/QN                            u_counter_ram/g_bank[1].u_sram/u_macro/ren_in                227.8       731.1      54.1       -33.4      55.0
sdu_bank  setup SS  out of an SRAM        +312.4      u_counter_ram/g_bank[0].u_sram/u_macro/rdata_out[28]          u_counter_ram/u_decode/parity_error_q$_DFF_P_/D              228.3       769.9      23.8       -23.9      25.5
sdu_bank  setup SS  merge loop            +408.3      u_coalesce/merge_payload[9]$_DFF_P_/QN                        u_coalesce/response_fields[8]$_DFFE_PP_/D                    230.6       678.9      13.4       -33.2      31.7
sdu_bank  setup SS  merge to fire FIFO    +316.9      u_coalesce/response_fields[5]$_DFFE_PP_/QN                    u_fire_output/write_pointer[2]$_SDFFE_PN0P_/D                230.8       749.8      30.4       -39.5      18.9
sdu_bank  hold FF   register to register  +9.9        u_coalesce/response_fields[50]$_DFFE_PP_/QN                   u_coalesce/g_entry[3].fields_q[49]$_DFF_P_/SI                112.4       47.3       1.1        +26.8      3.8
sdu_bank  hold FF   input to register     +28.8       upd_index[7]                                                  u_input/u_update_skid.spare_data[7]$_DFF_P_/D                116.0       52.2       6.3        -          3.4
sdu_bank  hold FF   register to output    +46.5       u_response.rsp_data[29]$_SDFF_PP0_/QN                         rsp_data[29]                                                 114.8       54.5       1.2        +1.2       0.0
sdu_bank  hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_bank  hold FF   into an SRAM          +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]          113.3       72.4       1.7        +12.0      55.0
sdu_bank  hold FF   out of an SRAM        +203.3      u_counter_ram/g_bank[3].u_sram/u_macro/rdata_out[41]          u_counter_ram/u_decode/fields_q[41]$_DFF_P_/D                109.5       239.7      2.1        +33.1      4.4
sdu_bank  hold FF   merge loop            +33.8       u_coalesce/merge_payload[22]$_DFF_P_/QN                       u_coalesce/response_fields[42]$_DFFE_PP_/D                   114.2       54.8       0.3        +18.1      5.0
sdu_bank  hold FF   merge to fire FIFO    +12.8       u_coalesce/merge_word[45]$_DFF_P_/QN                          u_fire_output/g_slot[4].data_q[43]$_DFF_P_/SI                111.9       43.2       0.1        +17.1      5.5
sdu_top   setup SS  register to register  +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D  432.4       849.3      158.3      -86.9      23.9
sdu_top   setup SS  input to register     +126.6      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                         1071.0      307.0      1.0        -          24.9
sdu_top   setup SS  register to output    +218.4      u_dispatch.dsp_valid[6]$_SDFF_PN0_/QN                         dsp6_valid                                                   453.4       219.4      30.3       -27.9      645.0
sdu_top   setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_top   setup SS  into an SRAM          +165.6      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[23]               432.4       705.9      159.7      -81.2      55.0
sdu_top   setup SS  out of an SRAM        +537.1      u_descriptor_table.g_bank[2].u_sram.u_macro/rd_out[92]        u_dispatch.u_buffer.out_data[92]$_DFFE_PP_/D                 396.1       569.3      26.8       -10.3      24.0
sdu_top   setup SS  into a partition      +207.2      u_reset.bank_reset_n[0]$_DFF_P_/QN                            u_bank3/rst_n                                                424.6       418.6      155.3      -245.5     134.2
sdu_top   setup SS  out of a partition    +317.1      u_bank0/rsp_data[10]                                          u_apb.u_core.beat_data[10]$_DFF_P_/D                         214.1       765.1      190.8      +151.1     32.3
sdu_top   hold FF   register to register  +6.5        u_apb.u_core.g_staging[2].staging_q[20]$_DFF_P_/QN            u_apb.u_core.g_staging[3].staging_q[20]$_DFF_P_/SI           231.5       34.2       0.2        +40.7      4.4
sdu_top   hold FF   input to register     +13.2       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                  42.7        32.3       3.0        -          5.0
sdu_top   hold FF   register to output    +49.0       g_ingress[3].u_ingress.u_skid.in_ready$_SDFF_PN0_/QN          ing3_ready                                                   220.0       62.7       4.9        +10.6      0.0
sdu_top   hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_top   hold FF   into an SRAM          +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]               213.1       96.6       16.0       +51.3      55.0
sdu_top   hold FF   out of an SRAM        +168.2      u_fire_queue.u_log.u_sram.u_macro/rdata_out[40]               u_apb.u_core.errlog_source_q[17]$_SDFFE_PN0P_/D              229.3       216.8      0.1        +53.3      5.1
sdu_top   hold FF   into a partition      +72.7       u_crossbar.g_partition[2].u_stage.out_data[33]$_DFFE_PP_/QN   u_bank2/upd_source[4]                                        215.3       43.6       0.9        -84.4      55.6
sdu_top   hold FF   out of a partition    +36.6       u_bank3/fire_source[6]                                        u_fire_queue.g_partition[3].u_skid.spare_data[29]$_DFF_P_/D  118.2       198.7      2.1        +164.4     4.4
flat      setup SS  register to register  +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D  432.4       849.3      158.3      -86.9      23.9
flat      setup SS  input to register     +135.3      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                         1062.0      307.0      2.0        -          24.9
flat      setup SS  register to output    +209.8      u_dispatch.dsp_valid[6]$_SDFF_PN0_/QN                         dsp6_valid                                                   453.4       219.4      30.3       -36.5      645.0
flat      setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
flat      setup SS  into an SRAM          +165.6      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[23]               432.4       705.9      159.7      -81.2      55.0
flat      setup SS  out of an SRAM        +312.4      u_bank0/u_counter_ram/g_bank[0].u_sram/u_macro/rdata_out[28]  u_bank0/u_counter_ram/u_decode/parity_error_q$_DFF_P_/D      408.6       770.7      22.7       -47.0      25.5
flat      setup SS  into a partition      +121.4      u_apb.u_core.cfg_index[3]$_SDFFE_PN0P_/QN                     u_bank0/u_input/slot_index[3]$_DFFE_PP_/D                    423.6       618.0      326.4      -69.6      18.1
flat      setup SS  out of a partition    +312.1      u_bank0/u_response.rsp_data[10]$_DFF_P_/QN                    u_apb.u_core.beat_data[10]$_DFF_P_/D                         407.7       575.2      192.1      -42.5      32.3
flat      hold FF   register to register  +6.5        u_apb.u_core.g_staging[2].staging_q[20]$_DFF_P_/QN            u_apb.u_core.g_staging[3].staging_q[20]$_DFF_P_/SI           231.5       34.2       0.2        +40.7      4.4
flat      hold FF   input to register     +13.2       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                  42.7        32.3       3.0        -          5.0
flat      hold FF   register to output    +57.1       g_ingress[3].u_ingress.u_skid.in_ready$_SDFF_PN0_/QN          ing3_ready                                                   220.0       62.7       4.9        +2.6       0.0
flat      hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
flat      hold FF   into an SRAM          +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]               213.1       96.6       16.0       +51.3      55.0
flat      hold FF   out of an SRAM        +168.2      u_fire_queue.u_log.u_sram.u_macro/rdata_out[40]               u_apb.u_core.errlog_source_q[17]$_SDFFE_PN0P_/D              229.3       216.8      0.1        +53.3      5.1
flat      hold FF   into a partition      +68.3       u_crossbar.g_partition[2].u_stage.out_data[29]$_DFFE_PP_/QN   u_bank2/u_input/u_update_skid.spare_data[29]$_DFF_P_/D       216.1       108.5      1.5        +36.4      4.7
flat      hold FF   out of a partition    +29.5       u_bank3/u_fire_output/port_data[6]$_DFFE_PP_/QN               u_fire_queue.g_partition[3].u_skid.spare_data[29]$_DFF_P_/D  220.5       88.5       2.9        +62.1      4.4
========  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========

In the partition the worst setup path is now the victim select of the
coalescing buffer (+44.0 ps), and the fire port's ready input follows at
+44.7 ps. The partition's worst hold is a counter SRAM's write data
(+6.2 ps). At the top and flat the worst setup path is the valid-to-data
path of partition 2's fire-queue skid buffer (+35.7 ps), and the worst hold
the fire log SRAM's write data from partition 3's skid buffer (+5.8 ps). No class has an input to output path, since every
output is driven from a flop.

Merge loop
~~~~~~~~~~

==============  =================================  ============  =======
Level           Merge loop setup slack at SS (ps)  Reserve (ps)  Reserve
==============  =================================  ============  =======
sdu_bank        +408.3                             50            held
sdu_bank_eco    +394.8                             50            held
sdu_bank_900    +349.7                             50            held
==============  =================================  ============  =======

The merge loop runs from the M register and the F register's result
(``retire_result``, named ``response_fields`` in the netlist) back to the F
register's result, and keeps more than the 50 ps that the specification
reserves for the late change in every configuration.

After the over-count change
---------------------------

The late change keeps the frozen databases apart from the spare gates that
it connects in the partition and the views that the top is timed with. Its
figures come from ``make eco-bank-signoff``, ``make eco-top-signoff`` and
``make eco-checks``. Both levels end SIGNOFF OPEN: the partition's
``equiv`` leaves one register undecided at the command's conflict limit,
which ``make eco-bank-equiv-rest`` proves, and the top's ``levels`` check
reads that run. Every other check passes.

============  =====  ======  ==============  ==============  =============  =============
Level         Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
============  =====  ======  ==============  ==============  =============  =============
sdu_bank_eco  func   SS      +44.0           0               +24.4          0
sdu_bank_eco  func   TT      +154.4          0               +17.9          0
sdu_bank_eco  func   FF      +210.3          0               +6.2           0
sdu_bank_eco  shift  SS      +3574.2         0               +24.4          0
sdu_bank_eco  shift  TT      +3684.0         0               +17.9          0
sdu_bank_eco  shift  FF      +3739.9         0               +6.2           0
sdu_top_eco   func   SS      +35.7           0               +26.5          0
sdu_top_eco   func   TT      +257.7          0               +14.8          0
sdu_top_eco   func   FF      +330.1          0               +5.8           0
sdu_top_eco   shift  SS      +450.6          0               +26.5          0
sdu_top_eco   shift  TT      +632.6          0               +14.8          0
sdu_top_eco   shift  FF      +735.6          0               +5.8           0
flat          func   SS      +35.7           0.0             +26.5          0.0
flat          func   FF      +332.2          0.0             +5.8           0.0
flat          shift  SS      +466.5          0.0             +30.2          0.0
flat          shift  FF      +748.6          0.0             +5.8           0.0
============  =====  ======  ==============  ==============  =============  =============

============  =====  =====  ======  ==========  ============================================================  ===========================================================
Level         Mode   Check  Corner  Slack (ps)  Startpoint                                                    Endpoint
============  =====  =====  ======  ==========  ============================================================  ===========================================================
sdu_bank_eco  func   setup  SS      +44.0       u_coalesce/read1_entry[14]$_DFF_P_/QN                         u_coalesce/victim_second[18]$_DFF_P_/D
sdu_bank_eco  func   hold   FF      +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]
sdu_bank_eco  shift  setup  SS      +3574.2     fire_ready                                                    u_fire_output/port_data[20]$_DFFE_PP_/D
sdu_bank_eco  shift  hold   FF      +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]
sdu_top_eco   func   setup  SS      +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D
sdu_top_eco   func   hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
sdu_top_eco   shift  setup  SS      +450.6      rst_n                                                         u_reset.u_pclk_core_sync.stage1$_DFF_P_/D
sdu_top_eco   shift  hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
flat          func   setup  SS      +35.7       scan_in[5]                                                    u_bank1/u_input/group_marked[13]$_SDFFE_PN0P_/SI
flat          func   hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
flat          shift  setup  SS      +466.5      rst_n                                                         u_reset.u_pclk_core_sync.stage1$_DFF_P_/D
flat          shift  hold   FF      +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]
============  =====  =====  ======  ==========  ============================================================  ===========================================================

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      468.9           595    115.9      100
FF      301.8           595    85.0       100
======  ==============  =====  =========  =====

============  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========
Level         Check     Class                 Slack (ps)  Startpoint                                                    Endpoint                                                     Start (ps)  Cell (ps)  Wire (ps)  Skew (ps)  Check (ps)
============  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========
sdu_bank_eco  setup SS  register to register  +44.0       u_coalesce/read1_entry[14]$_DFF_P_/QN                         u_coalesce/victim_second[18]$_DFF_P_/D                       230.7       1023.9     34.4       -33.4      24.8
sdu_bank_eco  setup SS  input to register     +44.7       fire_ready                                                    u_fire_output/port_data[20]$_DFFE_PP_/D                      940.4       285.9      40.7       -          24.2
sdu_bank_eco  setup SS  register to output    +186.7      u_input/cfg_ready$_SDFF_PN0_/QN                               cfg_ready                                                    229.1       244.1      10.3       +5.7       705.6
sdu_bank_eco  setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_bank_eco  setup SS  into an SRAM          +281.9      u_input/lookup_index[7]$_DFF_P_/QN                            u_counter_ram/g_bank[1].u_sram/u_macro/ren_in                227.8       731.1      54.1       -33.4      55.0
sdu_bank_eco  setup SS  out of an SRAM        +312.4      u_counter_ram/g_bank[0].u_sram/u_macro/rdata_out[28]          u_counter_ram/u_decode/parity_error_q$_DFF_P_/D              228.3       769.8      23.9       -23.9      25.5
sdu_bank_eco  setup SS  merge loop            +394.8      u_coalesce/merge_payload[9]$_DFF_P_/QN                        u_coalesce/response_fields[8]$_DFFE_PP_/D                    230.7       692.3      13.5       -33.3      31.7
sdu_bank_eco  setup SS  merge to fire FIFO    +316.5      u_coalesce/response_fields[5]$_DFFE_PP_/QN                    u_fire_output/write_pointer[2]$_SDFFE_PN0P_/D                230.9       749.8      31.3       -39.5      18.9
sdu_bank_eco  hold FF   register to register  +9.9        u_coalesce/response_fields[50]$_DFFE_PP_/QN                   u_coalesce/g_entry[3].fields_q[49]$_DFF_P_/SI                112.4       47.3       1.2        +26.8      3.8
sdu_bank_eco  hold FF   input to register     +28.8       upd_index[7]                                                  u_input/u_update_skid.spare_data[7]$_DFF_P_/D                116.0       52.2       6.3        -          3.4
sdu_bank_eco  hold FF   register to output    +46.5       u_response.rsp_data[29]$_SDFF_PP0_/QN                         rsp_data[29]                                                 114.8       54.5       1.2        +1.2       0.0
sdu_bank_eco  hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_bank_eco  hold FF   into an SRAM          +6.2        u_counter_ram/wb2_word[58]$_DFFE_PP_/QN                       u_counter_ram/g_bank[2].u_sram/u_macro/wdata_in[58]          113.3       72.4       1.7        +12.0      55.0
sdu_bank_eco  hold FF   out of an SRAM        +203.3      u_counter_ram/g_bank[3].u_sram/u_macro/rdata_out[41]          u_counter_ram/u_decode/fields_q[41]$_DFF_P_/D                109.5       239.6      2.2        +33.1      4.4
sdu_bank_eco  hold FF   merge loop            +33.8       u_coalesce/merge_payload[22]$_DFF_P_/QN                       u_coalesce/response_fields[42]$_DFFE_PP_/D                   114.2       54.8       0.3        +18.1      5.0
sdu_bank_eco  hold FF   merge to fire FIFO    +12.8       u_coalesce/merge_word[45]$_DFF_P_/QN                          u_fire_output/g_slot[4].data_q[43]$_DFF_P_/SI                111.9       43.2       0.2        +17.1      5.5
sdu_top_eco   setup SS  register to register  +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D  432.4       849.3      158.3      -86.9      23.9
sdu_top_eco   setup SS  input to register     +126.6      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                         1071.0      307.0      1.0        -          24.9
sdu_top_eco   setup SS  register to output    +218.4      u_dispatch.dsp_valid[6]$_SDFF_PN0_/QN                         dsp6_valid                                                   453.4       219.4      30.3       -27.9      645.0
sdu_top_eco   setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_top_eco   setup SS  into an SRAM          +165.6      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[23]               432.4       705.9      159.7      -81.2      55.0
sdu_top_eco   setup SS  out of an SRAM        +537.1      u_descriptor_table.g_bank[2].u_sram.u_macro/rd_out[92]        u_dispatch.u_buffer.out_data[92]$_DFFE_PP_/D                 396.1       569.3      26.8       -10.3      24.0
sdu_top_eco   setup SS  into a partition      +207.2      u_reset.bank_reset_n[0]$_DFF_P_/QN                            u_bank3/rst_n                                                424.6       418.6      155.3      -245.5     134.2
sdu_top_eco   setup SS  out of a partition    +317.1      u_bank0/rsp_data[10]                                          u_apb.u_core.beat_data[10]$_DFF_P_/D                         214.1       765.1      190.8      +151.1     32.3
sdu_top_eco   hold FF   register to register  +6.5        u_apb.u_core.g_staging[2].staging_q[20]$_DFF_P_/QN            u_apb.u_core.g_staging[3].staging_q[20]$_DFF_P_/SI           231.5       34.2       0.2        +40.7      4.4
sdu_top_eco   hold FF   input to register     +13.2       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                  42.7        32.3       3.0        -          5.0
sdu_top_eco   hold FF   register to output    +49.0       g_ingress[3].u_ingress.u_skid.in_ready$_SDFF_PN0_/QN          ing3_ready                                                   220.0       62.7       4.9        +10.6      0.0
sdu_top_eco   hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
sdu_top_eco   hold FF   into an SRAM          +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]               213.1       96.6       16.0       +51.3      55.0
sdu_top_eco   hold FF   out of an SRAM        +168.2      u_fire_queue.u_log.u_sram.u_macro/rdata_out[40]               u_apb.u_core.errlog_source_q[17]$_SDFFE_PN0P_/D              229.3       216.8      0.1        +53.3      5.1
sdu_top_eco   hold FF   into a partition      +72.7       u_crossbar.g_partition[2].u_stage.out_data[33]$_DFFE_PP_/QN   u_bank2/upd_source[4]                                        215.3       43.6       0.9        -84.4      55.6
sdu_top_eco   hold FF   out of a partition    +36.6       u_bank3/fire_source[6]                                        u_fire_queue.g_partition[3].u_skid.spare_data[29]$_DFF_P_/D  118.2       198.7      2.1        +164.4     4.4
flat          setup SS  register to register  +35.7       u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.g_partition[2].u_skid.out_data[19]$_DFFE_PP_/D  432.4       849.3      158.3      -86.9      23.9
flat          setup SS  input to register     +135.3      dsp3_ready                                                    u_dispatch.dsp_valid[3]$_SDFF_PN0_/D                         1062.0      307.0      2.0        -          24.9
flat          setup SS  register to output    +209.7      u_dispatch.dsp_valid[6]$_SDFF_PN0_/QN                         dsp6_valid                                                   453.4       219.4      30.3       -36.6      645.0
flat          setup SS  input to output       none        -                                                             -                                                            -           -          -          -          -
flat          setup SS  into an SRAM          +165.6      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[23]               432.4       705.9      159.7      -81.2      55.0
flat          setup SS  out of an SRAM        +312.4      u_bank0/u_counter_ram/g_bank[0].u_sram/u_macro/rdata_out[28]  u_bank0/u_counter_ram/u_decode/parity_error_q$_DFF_P_/D      408.6       769.5      23.9       -47.0      25.5
flat          setup SS  into a partition      +121.4      u_apb.u_core.cfg_index[3]$_SDFFE_PN0P_/QN                     u_bank0/u_input/slot_index[3]$_DFFE_PP_/D                    423.6       618.0      326.4      -69.6      18.1
flat          setup SS  out of a partition    +312.1      u_bank0/u_response.rsp_data[10]$_DFF_P_/QN                    u_apb.u_core.beat_data[10]$_DFF_P_/D                         407.7       575.2      192.1      -42.5      32.3
flat          hold FF   register to register  +6.5        u_apb.u_core.g_staging[2].staging_q[20]$_DFF_P_/QN            u_apb.u_core.g_staging[3].staging_q[20]$_DFF_P_/SI           231.5       34.2       0.2        +40.7      4.4
flat          hold FF   input to register     +13.2       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                  42.7        32.3       3.0        -          5.0
flat          hold FF   register to output    +57.3       g_ingress[3].u_ingress.u_skid.in_ready$_SDFF_PN0_/QN          ing3_ready                                                   220.0       62.7       4.9        +2.3       0.0
flat          hold FF   input to output       none        -                                                             -                                                            -           -          -          -          -
flat          hold FF   into an SRAM          +5.8        u_fire_queue.g_partition[3].u_skid.out_data[25]$_DFFE_PP_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[25]               213.1       96.6       16.0       +51.3      55.0
flat          hold FF   out of an SRAM        +168.2      u_fire_queue.u_log.u_sram.u_macro/rdata_out[40]               u_apb.u_core.errlog_source_q[17]$_SDFFE_PN0P_/D              229.3       216.8      0.1        +53.3      5.1
flat          hold FF   into a partition      +68.3       u_crossbar.g_partition[2].u_stage.out_data[29]$_DFFE_PP_/QN   u_bank2/u_input/u_update_skid.spare_data[29]$_DFF_P_/D       216.1       108.5      1.5        +36.4      4.7
flat          hold FF   out of a partition    +29.5       u_bank3/u_fire_output/port_data[6]$_DFFE_PP_/QN               u_fire_queue.g_partition[3].u_skid.spare_data[29]$_DFF_P_/D  220.5       88.5       2.9        +62.1      4.4
============  ========  ====================  ==========  ============================================================  ===========================================================  ==========  =========  =========  =========  ==========

900 MHz grade
-------------

The grade is timed at 1.111 ns with the same uncertainty, derates and
corners. Its figures come from ``make bank900-signoff``,
``make top900-signoff`` and ``make grade-checks``. Both levels give SIGNOFF
PASS. Skew misses at SS, between ``beat_q`` and a counter SRAM clock pin of
``u_bank0``.

============  =====  ======  ==============  ==============  =============  =============
Level         Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
============  =====  ======  ==============  ==============  =============  =============
sdu_bank_900  func   SS      +11.4           0               +26.2          0
sdu_bank_900  func   TT      +113.5          0               +17.4          0
sdu_bank_900  func   FF      +156.8          0               +8.0           0
sdu_bank_900  shift  SS      +3567.0         0               +26.2          0
sdu_bank_900  shift  TT      +3669.1         0               +17.4          0
sdu_bank_900  shift  FF      +3712.4         0               +8.0           0
sdu_top_900   func   SS      +78.1           0               +25.9          0
sdu_top_900   func   TT      +212.0          0               +14.6          0
sdu_top_900   func   FF      +269.1          0               +6.8           0
sdu_top_900   shift  SS      +406.6          0               +25.9          0
sdu_top_900   shift  TT      +587.9          0               +14.6          0
sdu_top_900   shift  FF      +684.8          0               +6.8           0
flat          func   SS      +14.3           0.0             +25.9          0.0
flat          func   FF      +272.4          0.0             +6.8           0.0
flat          shift  SS      +415.7          0.0             +31.0          0.0
flat          shift  FF      +689.5          0.0             +8.0           0.0
============  =====  ======  ==============  ==============  =============  =============

============  =====  =====  ======  ==========  ========================================================  ============================================================
Level         Mode   Check  Corner  Slack (ps)  Startpoint                                                Endpoint
============  =====  =====  ======  ==========  ========================================================  ============================================================
sdu_bank_900  func   setup  SS      +11.4       fire_ready                                                u_fire_output/u_port_code_high.u_flop/D
sdu_bank_900  func   hold   FF      +8.0        u_counter_ram/wb2_word[37]$_DFFE_PP_/QN                   u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[37]
sdu_bank_900  shift  setup  SS      +3567.0     fire_ready                                                u_fire_output/u_port_code_high.u_flop/D
sdu_bank_900  shift  hold   FF      +8.0        u_counter_ram/wb2_word[37]$_DFFE_PP_/QN                   u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[37]
sdu_top_900   func   setup  SS      +78.1       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN  g_update[3].g_repeater.u_repeater.entry_data[44]$_DFFE_PP_/D
sdu_top_900   func   hold   FF      +6.8        u_dispatch.g_port[6].data_q[101]$_DFF_P_/QN               u_apb.u_core.wdata_q[15]$_DFFE_PP_/SI
sdu_top_900   shift  setup  SS      +406.6      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
sdu_top_900   shift  hold   FF      +6.8        u_dispatch.g_port[6].data_q[101]$_DFF_P_/QN               u_apb.u_core.wdata_q[15]$_DFFE_PP_/SI
flat          func   setup  SS      +14.3       scan_in[6]                                                u_bank1/u_coalesce/read2_payload[35]$_DFF_P_/SI
flat          func   hold   FF      +6.8        u_dispatch.g_port[6].data_q[101]$_DFF_P_/QN               u_apb.u_core.wdata_q[15]$_DFFE_PP_/SI
flat          shift  setup  SS      +415.7      rst_n                                                     u_reset.u_core_sync.stage1$_DFF_P_/D
flat          shift  hold   FF      +8.0        u_bank0/u_counter_ram/wb2_word[37]$_DFFE_PP_/QN           u_bank0/u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[37]
============  =====  =====  ======  ==========  ========================================================  ============================================================

======  ==============  =====  =========  =====
Corner  Insertion (ps)  Limit  Skew (ps)  Limit
======  ==============  =====  =========  =====
SS      468.5           595    122.4      100
FF      297.5           595    86.9       100
======  ==============  =====  =========  =====

============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
Level         Check     Class                 Slack (ps)  Startpoint                                                    Endpoint                                                      Start (ps)  Cell (ps)  Wire (ps)  Skew (ps)  Check (ps)
============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========
sdu_bank_900  setup SS  register to register  +14.3       u_coalesce/victim_first[30]$_DFF_P_/QN                        u_coalesce/victim_second[21]$_DFF_P_/D                        249.5       966.2      47.3       -40.4      25.0
sdu_bank_900  setup SS  input to register     +11.4       fire_ready                                                    u_fire_output/u_port_code_high.u_flop/D                       916.4       275.5      40.1       -          38.0
sdu_bank_900  setup SS  register to output    +152.8      u_input/cfg_ready$_SDFF_PN0_/QN                               cfg_ready                                                     245.2       243.2      18.0       +4.6       666.6
sdu_bank_900  setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank_900  setup SS  into an SRAM          +157.5      u_input/lookup_index[4]$_DFF_P_/QN                            u_counter_ram/g_bank[0].u_sram/u_macro/ren_in                 244.8       791.7      25.5       -63.1      55.0
sdu_bank_900  setup SS  out of an SRAM        +232.2      u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[5]           u_counter_ram/u_decode/syndrome_q[1]$_DFF_P_/D                236.9       796.6      19.5       -25.6      19.2
sdu_bank_900  setup SS  merge loop            +349.7      u_coalesce/merge_word[9]$_DFF_P_/QN                           u_coalesce/response_fields[13]$_DFFE_PP_/D                    248.2       670.1      11.0       -35.8      31.1
sdu_bank_900  setup SS  merge to fire FIFO    +239.0      u_coalesce/response_fields[9]$_DFFE_PP_/QN                    u_fire_output/write_pointer[6]$_SDFFE_PN0P_/D                 248.3       777.4      13.3       -43.5      20.1
sdu_bank_900  hold FF   register to register  +9.8        u_coalesce/g_entry[18].fields_q[27]$_DFF_P_/QN                u_coalesce/g_entry[19].fields_q[27]$_DFF_P_/SI                118.6       49.4       0.2        +29.7      7.0
sdu_bank_900  hold FF   input to register     +24.8       upd_source[0]                                                 u_input/u_update_skid.spare_data[29]$_DFF_P_/D                123.9       55.4       2.5        -          3.8
sdu_bank_900  hold FF   register to output    +46.3       u_response.rsp_data[34]$_SDFF_PP0_/QN                         rsp_data[34]                                                  122.6       54.5       1.1        +1.3       0.0
sdu_bank_900  hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_bank_900  hold FF   into an SRAM          +8.0        u_counter_ram/wb2_word[37]$_DFFE_PP_/QN                       u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[37]           120.2       75.7       1.9        +15.2      55.0
sdu_bank_900  hold FF   out of an SRAM        +210.8      u_counter_ram/g_bank[3].u_sram/u_macro/rdata_out[2]           u_counter_ram/u_decode/fields_q[2]$_DFF_P_/D                  119.2       239.4      0.8        +25.3      4.7
sdu_bank_900  hold FF   merge loop            +35.6       u_coalesce/merge_payload[27]$_DFF_P_/QN                       u_coalesce/response_fields[47]$_DFFE_PP_/D                    122.1       56.4       0.6        +19.5      4.9
sdu_bank_900  hold FF   merge to fire FIFO    +16.9       u_coalesce/response_fields[46]$_DFFE_PP_/QN                   u_fire_output/port_data[41]$_DFFE_PP_/SI                      121.1       32.2       0.3        +18.9      4.7
sdu_top_900   setup SS  register to register  +78.1       g_update[3].g_repeater.u_repeater.in_ready$_SDFF_PN0_/QN      g_update[3].g_repeater.u_repeater.entry_data[44]$_DFFE_PP_/D  433.9       819.3      151.8      -58.2      20.9
sdu_top_900   setup SS  input to register     +101.4      dsp2_ready                                                    u_dispatch.dsp_valid[2]$_SDFF_PN0_/D                          1071.0      249.0      4.0        -          24.5
sdu_top_900   setup SS  register to output    +159.8      u_dispatch.g_port[7].data_q[45]$_DFF_P_/QN                    dsp7_data[45]                                                 440.9       253.4      3.3        -14.5      645.0
sdu_top_900   setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top_900   setup SS  into an SRAM          +185.1      u_fire_queue.g_partition[2].u_skid.out_valid$_SDFFE_PN0P_/QN  u_fire_queue.u_log.u_sram.u_macro/wdata_in[33]                439.3       692.0      87.7       -84.0      55.0
sdu_top_900   setup SS  out of an SRAM        +471.0      u_descriptor_table.g_bank[2].u_sram.u_macro/rd_out[117]       u_dispatch.u_buffer.out_data[117]$_DFFE_PP_/D                 401.7       566.2      14.9       -27.0      24.5
sdu_top_900   setup SS  into a partition      +182.4      u_reset.bank_reset_n[0]$_DFF_P_/QN                            u_bank3/rst_n                                                 438.4       356.6      169.2      -258.8     128.4
sdu_top_900   setup SS  out of a partition    +251.8      u_bank0/rsp_valid                                             u_apb.u_core.beat_q$_SDFF_PN0_/D                              209.3       851.5      154.2      +193.7     24.5
sdu_top_900   hold FF   register to register  +6.8        u_dispatch.g_port[6].data_q[101]$_DFF_P_/QN                   u_apb.u_core.wdata_q[15]$_DFFE_PP_/SI                         240.9       46.9       0.8        +46.0      5.1
sdu_top_900   hold FF   input to register     +12.5       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                   44.5        30.6       2.3        -          4.7
sdu_top_900   hold FF   register to output    +39.7       u_dispatch.g_port[3].data_q[90]$_DFF_P_/QN                    dsp3_data[90]                                                 217.0       58.4       1.1        +11.8      0.0
sdu_top_900   hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
sdu_top_900   hold FF   into an SRAM          +10.1       u_fire_queue.u_log.read_pointer_q[4]$_SDFF_PN0_/QN            u_fire_queue.u_log.u_sram.u_macro/raddr_in[4]                 244.8       70.7       2.9        +18.8      55.0
sdu_top_900   hold FF   out of an SRAM        +167.5      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               228.8       217.0      0.1        +55.0      4.8
sdu_top_900   hold FF   into a partition      +64.5       u_crossbar.g_partition[2].u_stage.out_data[29]$_DFFE_PP_/QN   u_bank2/upd_source[0]                                         218.5       45.5       0.9        -90.8      72.1
sdu_top_900   hold FF   out of a partition    +40.8       u_bank0/fire_source[30]                                       u_fire_queue.g_partition[0].u_skid.spare_data[53]$_DFF_P_/D   111.3       192.2      1.0        +148.5     3.4
flat          setup SS  register to register  +14.3       u_bank2/u_coalesce/victim_first[30]$_DFF_P_/QN                u_bank2/u_coalesce/victim_second[21]$_DFF_P_/D                425.7       964.8      48.5       -63.6      25.0
flat          setup SS  input to register     +102.9      dsp2_ready                                                    u_dispatch.dsp_valid[2]$_SDFF_PN0_/D                          1070.0      249.0      3.0        -          24.5
flat          setup SS  register to output    +158.3      u_dispatch.g_port[7].data_q[45]$_DFF_P_/QN                    dsp7_data[45]                                                 440.9       253.4      3.3        -16.0      645.0
flat          setup SS  input to output       none        -                                                             -                                                             -           -          -          -          -
flat          setup SS  into an SRAM          +157.5      u_bank0/u_input/lookup_index[4]$_DFF_P_/QN                    u_bank0/u_counter_ram/g_bank[0].u_sram/u_macro/ren_in         420.5       792.9      24.6       -86.3      55.0
flat          setup SS  out of an SRAM        +232.2      u_bank0/u_counter_ram/g_bank[1].u_sram/u_macro/rdata_out[5]   u_bank0/u_counter_ram/u_decode/syndrome_q[1]$_DFF_P_/D        412.7       796.0      20.3       -48.9      19.2
flat          setup SS  into a partition      +111.8      u_apb.u_core.cfg_data[14]$_SDFFE_PN0P_/QN                     u_bank0/u_input/slot_data[14]$_DFFE_PP_/D                     428.9       514.2      371.9      -66.9      23.8
flat          setup SS  out of a partition    +245.3      u_bank0/u_response.rsp_valid$_SDFF_PN0_/QN                    u_apb.u_core.beat_q$_SDFF_PN0_/D                              420.3       644.4      157.3      -17.3      24.5
flat          hold FF   register to register  +6.8        u_dispatch.g_port[6].data_q[101]$_DFF_P_/QN                   u_apb.u_core.wdata_q[15]$_DFFE_PP_/SI                         240.9       46.9       0.8        +46.0      5.1
flat          hold FF   input to register     +12.5       paddr[6]                                                      u_apb.u_port.request_address[4]$_DFFE_PP_/D                   44.5        30.6       2.3        -          4.7
flat          hold FF   register to output    +40.5       u_dispatch.g_port[3].data_q[90]$_DFF_P_/QN                    dsp3_data[90]                                                 217.0       58.4       1.1        +11.0      0.0
flat          hold FF   input to output       none        -                                                             -                                                             -           -          -          -          -
flat          hold FF   into an SRAM          +8.0        u_bank0/u_counter_ram/wb2_word[37]$_DFFE_PP_/QN               u_bank0/u_counter_ram/g_bank[3].u_sram/u_macro/wdata_in[37]   219.9       75.8       1.8        +30.0      55.0
flat          hold FF   out of an SRAM        +167.5      u_fire_queue.u_log.u_sram.u_macro/rdata_out[39]               u_apb.u_core.errlog_source_q[16]$_SDFFE_PN0P_/D               228.8       217.0      0.1        +55.0      4.8
flat          hold FF   into a partition      +61.3       u_crossbar.g_partition[2].u_stage.out_data[29]$_DFFE_PP_/QN   u_bank2/u_input/u_update_skid.spare_data[29]$_DFF_P_/D        218.5       105.2      2.2        +41.7      3.8
flat          hold FF   out of a partition    +33.0       u_bank3/u_fire_output/port_data[1]$_DFFE_PP_/QN               u_fire_queue.g_partition[3].u_skid.spare_data[24]$_DFF_P_/D   231.2       63.5       0.4        +26.4      4.0
============  ========  ====================  ==========  ============================================================  ============================================================  ==========  =========  =========  =========  ==========

How to reproduce the figures
----------------------------

``make signoff`` runs every step that gives these figures, from a clean
checkout. The tables are written by ``flow/common/timing_summary.py`` from
sign-off's ``report.json`` of each configuration and the logs of
``make top-flat-timing``, ``make top-clock-insertion`` and ``make
timing-paths`` (under ``build/eco_top`` for the late change).
