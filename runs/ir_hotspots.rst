IR drop: workloads and hot spots
================================

This record judges the static drop of both levels under the virus run, the
sustained run and the virus run's phase in which one partition is busiest,
lists the hot spots before any fix, and gives the two changes made to the
top's grid with the drop before and after. Every figure is at SS, 0.63 V,
and rests on the SRAM's typical-only Liberty view, so each is an estimate.

The databases are the partition's final database and the top's first routed
database, the same ones that the whole sign-off runs judged. Every run below
read the same netlist and the same extraction: the reports record one
database digest per level (``cb99cc66`` for the partition, ``f0b57fdc`` for
the top), and each run's SS extraction matches the others line for line but
for its date.

Workloads
---------

Sign-off's power check ran on each workload in a configuration of its own
(``signoff run signoff/NAME.toml --only power,ir --out FOLDER``). The virus
rows are the whole sign-off runs of 25 December. Standard-cell power is shown
two ways: the total less 2.5 mW for each SRAM, as the specification counts
it, and sign-off's clock, sequential and combinational groups alone, which
also leave out the SRAMs' own Liberty power.

=========================== ==================== ========= ========== ============ ========= =========
run (configuration)         activity read        total mW  less SRAMs cells alone  VDD drop  VSS drop
=========================== ==================== ========= ========== ============ ========= =========
``zae_channel`` (virus)     0 to 48,757.5 ns     27.96     17.96      6.62         0.190%    0.175%
``zae_channel_sustained``   0 to 52,387.5 ns     25.23     15.23      3.94         0.176%    0.167%
``zae_channel_window``      29,500 to 40,500 ns  35.40     25.40      13.91        0.231%    0.214%
``zae_top`` (virus)         0 to 48,757.5 ns     234.09    154.09     10.37        1.113%    1.484%
``zae_top_sustained``       0 to 52,387.5 ns     210.85    130.85     9.04         0.972%    1.307%
``zae_top_window``          29,500 to 40,500 ns  296.06    216.06     12.86        1.529%    1.864%
=========================== ==================== ========= ========== ============ ========= =========

At the top, "less SRAMs" takes off the 32 SRAMs of the eight partitions and
"cells alone" is the top's own logic. The virus run draws more standard-cell
power than the sustained run at both levels and by both measures: 17.96
against 15.23 mW in the partition (6.62 against 3.94 mW of cells), and 154.09
against 130.85 mW at the top (10.37 against 9.04 mW of the top's own cells).
At the top, each partition copy counts with its own level's run of the same
workload (27.96, 25.23 and 35.40 mW).

Sign-off adds ``power.macro_mw`` to the SRAM's Liberty power rather than
putting it in its place, so each SRAM counts at about 5.3 mW (2.8 mW from its
Liberty view at these activities and the 2.5 mW of the specification). The
drop is therefore over-stated, not under-stated.

The busiest legal partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In its last phase the virus run sends twelve appends of 7 to 9 sectors to one
zone of channel 0 at full rate. ``make handoff`` counts that phase at the
partition's ports while it writes the activity file::

   activity: window 29500.0 to 40500.0 ns, 11000 cycles, host 11000 beats, channel 0 took 11000 beats and sent 10999 flush beats

So the partition takes a beat in every cycle, its flush port is busy in all
but one, and the sectors of 4,104 bytes cross a 16 KiB plane page about
every 512 beats. The RTL run lasts 48,747 cycles and sign-off's gate-level
run of the same test 48,757, so the window keeps 500 ns from either end of
the phase. Both window configurations read this window.

The partition's drop in that window is 0.231% on VDD and 0.214% on VSS
against its share of 0.8%, which passes. Sign-off gives one power to every
copy of a macro, so ``zae_top_window`` counts all eight partitions at
35.40 mW, which no legal workload does, since the host port carries one beat
a cycle for the whole engine. On the grid before the fixes that bound fails
on VSS::

   FAIL  ir           1 of 2 items passed, 931 s
           fail drop/VSS: 1.8643 % (at most 1.6), 11.7 mV at hold17228 (0.783, 144.72)

Its worst spot is the west edge spot of the virus run, which the edge straps
below remove. With both fixes, the flow's own solve (``make ir-trial``, see
below) gives the figures in this table.

====================================================== ========= ========= =================================
top load, activity 29,500 to 40,500 ns                 VDD drop  VSS drop  run
====================================================== ========= ========= =================================
every copy at 35.40 mW, grid before the fixes          1.529%    1.864%    sign-off ``zae_top_window``
every copy at 35.40 mW, grid with both fixes           0.91%     1.19%     ``make ir-trial IR_TRIAL_RUN=zae_top_window``
``u_channel_0`` at 35.40 mW, the others at 27.96 mW,   0.85%     1.17%     the same with ``IR_TRIAL_MACRO_MW``
grid with both fixes
====================================================== ========= ========= =================================

The other seven partitions stand idle in that window, so 27.96 mW, their
average over the whole virus run, still over-states them. The worst spot of
the busy window is the west end of the spine, where column 0's broadcast
stage and its clock leaf buffer work every cycle (``clkbuf_leaf_39`` at
1.17% on VSS), and partition 0's pins sit at 0.91%. With the partition's own
0.231% the busiest legal case stays near 1.4% of the 2.4% at the virus
power, or 1.5% if the flow's solve reads 5% low here as it does on the virus
run.

Hot spots
---------

``make ir-hotspots`` lists, from sign-off's own voltage maps of each run, the
20 worst 10 um tiles of each rail and every further tile over half its
level's share (0.4% in the partition, 0.8% at the top). The tables below were
written by ``scripts/ir_table.py`` from those lists, and give the worst drop
of each spot's tile in percent of the supply in each map.

Partition
~~~~~~~~~

No tile of the partition reaches half its share under any workload: the
worst is 0.231%, at the clock root buffer in the busy window. The spots lie
at the clock root and its first buffers, at the SRAMs' supply pins and at
leaf clock buffers, each within 1.3 um of a strap, and they move little
between workloads, because the SRAMs' fixed power and the clock tree draw
the same in all three. No fix was made: a strap added on M5 or M6 would take
signal tracks from the used bands for a drop already a quarter of the share,
and the partition's grid is unchanged. The columns are sign-off's runs
``zae_channel``, ``zae_channel_sustained`` and ``zae_channel_window``, and
the rank names the list that found the spot: the virus run's 20 worst tiles
of each rail, then those of the busy window that the virus run's list lacks.
The sustained run's list adds no tile over 0.15%.

==== ========= ============== ======================================= ========================== ===== ========= ======
rail rank      place (um)     instance                                over                       virus sustained window
==== ========= ============== ======================================= ========================== ===== ========= ======
VDD  virus 1   (95.8, 84.2)   clkbuf_1_0__f_clk                       between the macros         0.190 0.175     0.231
VDD  virus 2   (46.6, 94.5)   clkbuf_leaf_72_clk_regs                 between the macros         0.181 0.176     0.195
VDD  virus 3   (17.3, 42.2)   u_page_bank/u_sram_0/u_ram              u_page_bank/u_sram_0/u_ram 0.161 0.160     0.162
VDD  virus 4   (85.8, 116.1)  clkload4                                between the macros         0.154 0.153     0.157
VDD  virus 5   (55.2, 126.4)  clkbuf_3_2__f_clk_regs                  between the macros         0.153 0.153     0.154
VDD  virus 6   (100.3, 89.1)  FILLER_329_1856                         between the macros         0.151 0.144     0.170
VDD  virus 7   (74.9, 42.2)   u_page_bank/u_sram_2/u_ram              u_page_bank/u_sram_2/u_ram 0.149 0.149     0.151
VDD  virus 8   (87.6, 83.7)   clkbuf_leaf_60_clk_regs                 between the macros         0.142 0.130     0.173
VDD  virus 9   (118.3, 53.5)  FILLER_196_2191                         between the macros         0.130 0.126     0.141
VDD  virus 10  (60.9, 43.2)   clkbuf_leaf_9_clk                       between the macros         0.128 0.123     0.141
VDD  virus 11  (60.0, 43.2)   PHY_EDGE_ROW_159_3_Left_1107            between the macros         0.125 0.120     0.139
VDD  virus 12  (96.9, 94.0)   clkbuf_3_5__f_clk_regs                  between the macros         0.123 0.119     0.151
VDD  virus 13  (83.6, 109.1)  clkbuf_leaf_44_clk_regs                 between the macros         0.119 0.117     0.124
VDD  virus 14  (42.9, 129.6)  clkbuf_leaf_11_clk_regs                 between the macros         0.118 0.113     0.131
VDD  virus 15  (40.1, 40.5)   clkbuf_leaf_10_clk                      between the macros         0.117 0.106     0.150
VDD  virus 16  (97.7, 36.2)   clkbuf_leaf_7_clk                       between the macros         0.117 0.109     0.138
VDD  virus 17  (72.1, 90.2)   clkbuf_leaf_71_clk_regs                 between the macros         0.116 0.114     0.121
VDD  virus 18  (71.2, 100.4)  FILLER_371_1318                         between the macros         0.114 0.114     0.115
VDD  virus 19  (94.6, 120.4)  clkbuf_leaf_34_clk_regs                 between the macros         0.114 0.112     0.120
VDD  virus 20  (92.8, 115.6)  clkbuf_leaf_41_clk_regs                 between the macros         0.113 0.112     0.116
VDD  window 2  (13.9, 130.1)  clkbuf_leaf_2_u_aligner/a_data_clk      between the macros         0.076 0.034     0.219
VDD  window 3  (40.8, 74.0)   FILLER_273_755                          between the macros         0.070 0.017     0.217
VDD  window 4  (40.6, 65.9)   u_page_bank/u_sram_3/place3224          between the macros         0.065 0.016     0.202
VDD  window 5  (35.0, 132.8)  clkbuf_leaf_4_u_ingress/data_clk        between the macros         0.079 0.036     0.197
VDD  window 6  (28.8, 130.1)  clkbuf_leaf_5_u_aligner/a_data_clk      between the macros         0.070 0.034     0.196
VDD  window 8  (39.9, 72.4)   FILLER_267_735                          between the macros         0.063 0.015     0.193
VDD  window 9  (19.6, 126.4)  clkbuf_1_0__f_u_aligner/a_data_clk      between the macros         0.063 0.020     0.186
VDD  window 10 (9.2, 132.3)   clkbuf_leaf_1_u_ingress/data_clk        between the macros         0.074 0.032     0.184
VDD  window 11 (29.7, 126.9)  clkload299                              between the macros         0.063 0.021     0.183
VDD  window 12 (40.7, 85.3)   FILLER_314_752                          between the macros         0.059 0.038     0.183
VDD  window 13 (39.8, 85.3)   clkbuf_4_7_0_u_aligner/residue_clk[0]   between the macros         0.058 0.014     0.181
VDD  window 14 (30.6, 90.2)   clkbuf_0_u_aligner/residue_clk[0]       between the macros         0.084 0.064     0.179
VDD  window 15 (39.7, 65.9)   u_page_bank/place3106                   between the macros         0.057 0.014     0.173
VDD  window 18 (97.5, 132.3)  clkbuf_leaf_4_u_flush_reader/out_clk    between the macros         0.063 0.032     0.165
VDD  window 20 (28.6, 63.7)   u_aligner/hold4474                      between the macros         0.050 0.010     0.161
VSS  virus 1   (95.8, 84.5)   clkbuf_1_0__f_clk                       between the macros         0.175 0.163     0.210
VSS  virus 2   (82.2, 95.3)   clkbuf_3_4__f_clk_regs                  between the macros         0.169 0.167     0.174
VSS  virus 3   (50.5, 42.2)   u_page_bank/u_sram_1/u_ram              u_page_bank/u_sram_1/u_ram 0.162 0.161     0.164
VSS  virus 4   (108.1, 42.2)  u_page_bank/u_sram_3/u_ram              u_page_bank/u_sram_3/u_ram 0.159 0.158     0.161
VSS  virus 5   (87.6, 83.4)   clkbuf_leaf_60_clk_regs                 between the macros         0.147 0.139     0.170
VSS  virus 6   (42.0, 129.9)  FILLER_479_777                          between the macros         0.124 0.113     0.153
VSS  virus 7   (33.3, 129.9)  clkbuf_leaf_5_u_ingress/data_clk        between the macros         0.076 0.056     0.207
VSS  virus 8   (46.6, 94.2)   clkbuf_leaf_72_clk_regs                 between the macros         0.142 0.139     0.151
VSS  virus 9   (85.8, 116.4)  clkbuf_3_6__f_clk_regs                  between the macros         0.141 0.140     0.143
VSS  virus 10  (99.5, 118.5)  FILLER_437_1840                         between the macros         0.137 0.135     0.141
VSS  virus 11  (30.5, 130.4)  clkbuf_1_1__f_u_ingress/data_clk        between the macros         0.054 0.031     0.154
VSS  virus 12  (96.9, 94.2)   clkbuf_3_5__f_clk_regs                  between the macros         0.133 0.130     0.140
VSS  virus 13  (29.9, 129.9)  u_ingress/in_data[214]$_DFF_P_          between the macros         0.069 0.028     0.180
VSS  virus 14  (79.3, 87.8)   clkbuf_leaf_61_clk_regs                 between the macros         0.131 0.128     0.138
VSS  virus 15  (30.6, 90.5)   clkbuf_0_u_aligner/residue_clk[0]       between the macros         0.070 0.044     0.210
VSS  virus 16  (29.9, 130.4)  u_aligner/a_data[215]$_DFF_P_           between the macros         0.050 0.024     0.138
VSS  virus 17  (33.2, 73.7)   clkbuf_1_0__f_u_aligner/write_data_clk  between the macros         0.064 0.019     0.190
VSS  virus 18  (33.9, 66.7)   clkbuf_leaf_10_u_aligner/write_data_clk between the macros         0.062 0.019     0.184
VSS  virus 19  (26.9, 64.5)   FILLER_237_498                          between the macros         0.047 0.013     0.141
VSS  virus 20  (27.2, 82.9)   u_page_bank/place3043                   between the macros         0.050 0.018     0.152
VSS  window 1  (24.1, 108.3)  clkbuf_1_0__f_u_aligner/b_data_clk      between the macros         0.067 0.013     0.214
VSS  window 6  (40.7, 73.7)   u_page_bank/u_sram_3/place3250          between the macros         0.064 0.020     0.187
VSS  window 9  (120.3, 130.4) clkbuf_leaf_8_u_flush_reader/out_clk    between the macros         0.056 0.012     0.176
VSS  window 11 (119.4, 130.4) u_flush_reader/fl_data[243]$_SDFF_PP0_  between the macros         0.055 0.012     0.171
VSS  window 12 (13.6, 129.9)  clkbuf_leaf_0_u_ingress/data_clk        between the macros         0.059 0.018     0.170
VSS  window 16 (39.8, 85.0)   clkbuf_4_7_0_u_aligner/residue_clk[0]   between the macros         0.053 0.017     0.155
VSS  window 18 (40.1, 67.8)   u_page_bank/_1356_                      between the macros         0.054 0.018     0.153
VSS  window 20 (18.8, 132.6)  clkbuf_leaf_2_u_ingress/data_clk        between the macros         0.055 0.022     0.152
==== ========= ============== ======================================= ========================== ===== ========= ======

In the busy window the aligner's and the ingress's clock buffers and the
cells beside SRAM 3 join the list, as the plan expected of the banks and the
aligner, but none passes 0.231%.

Top
~~~

The columns are: ``sign-off``, sign-off's map of the virus run on the final
database; ``before``, the flow's solve of the grid that ``flow/top/pdn.tcl``
built before these changes; ``edge``, the same with the edge straps;
``after``, with the edge straps and the wider M8; and ``sign-off after``,
sign-off's own power and ir checks (``signoff/zae_top_grid_trial.toml``) on
a copy of the final database whose grid was built again with both fixes and
whose signal wires were kept. The flow's columns use the virus run's
instance power and are made by ``make ir-trial``, with the hooks of the
earlier ``flow/top/pdn.tcl`` for ``before`` and that of commit ``3fa277c``
(edge straps alone) for ``edge``. The rank names the list that found the
spot: the virus run's, then the sustained run's tiles that it lacks.

Sign-off's run on the rebuilt grid (``make ir-trial IR_TRIAL_KEEP_WIRES=1
IR_TRIAL_NAME=top_wired``, then ``signoff run
signoff/zae_top_grid_trial.toml --only power,ir``, done twice with the same
figures) measured the same 234.09 mW and passes with 0.820% on VDD and
0.997% on VSS, against 1.113% and 1.484% before::

   PASS  ir           2 of 2 items passed, 644 s
   figures: power_mw=234.09
   drop/VDD 0.81984 % (at most 1.6), 5.16 mV at clk_centre (269.514, 157.95)
   drop/VSS 0.99698 % (at most 1.6), 6.28 mV at clkbuf_leaf_39_clk_registers_0_out (13.878, 143.64)

In its map one VDD tile (the clock centre, 0.820%) and three VSS tiles at
the west end of the spine (at most 0.997%) stay over 0.8%.

==== ============ ============== ========================================================== ================== ======== ====== ===== ===== ==============
rail rank         place (um)     instance                                                   over               sign-off before edge  after sign-off after
==== ============ ============== ========================================================== ================== ======== ====== ===== ===== ==============
VDD  virus 1      (545.9, 168.8) FILLER_116_10099                                           between the macros 1.113    1.015  0.605 0.481 0.524
VDD  virus 2      (545.1, 171.4) output642                                                  between the macros 1.111    1.190  0.692 0.565 0.608
VDD  virus 3      (269.5, 157.9) clk_centre                                                 between the macros 1.020    0.960  0.960 0.792 0.820
VDD  virus 4      (341.3, 73.5)  u_channel_2                                                u_channel_2        1.019    0.939  0.939 0.717 0.776
VDD  virus 5      (545.3, 144.4) output677                                                  between the macros 0.996    0.914  0.474 0.402 0.431
VDD  virus 6      (341.3, 241.8) u_channel_6                                                u_channel_6        0.975    0.900  0.899 0.716 0.773
VDD  virus 7      (270.3, 157.9) clkbuf_2_1__f_u_cpl_merge.g_buffer[3].g_entry[2].entry_clk between the macros 0.958    0.904  0.905 0.736 0.764
VDD  virus 8      (201.5, 157.9) clk_tap_1                                                  between the macros 0.957    0.908  0.908 0.726 0.764
VDD  virus 9      (205.3, 73.5)  u_channel_1                                                u_channel_1        0.955    0.885  0.885 0.679 0.731
VDD  virus 10     (539.5, 171.4) output651                                                  between the macros 0.945    1.028  0.713 0.587 0.630
VDD  virus 11     (539.9, 168.8) u_dram_writer.g_buffer[2].entry[217]$_DFF_P_               between the macros 0.913    0.809  0.643 0.533 0.572
VDD  virus 12     (347.7, 142.3) clkbuf_2_0__f_clk_registers_2_out                          between the macros 0.911    0.743  0.743 0.552 0.599
VDD  virus 13     (199.8, 157.9) FILLER_76_3687                                             between the macros 0.909    0.857  0.857 0.673 0.712
VDD  virus 14     (205.3, 241.8) u_channel_5                                                u_channel_5        0.906    0.842  0.842 0.679 0.729
VDD  virus 15     (337.4, 157.9) clk_tap_2                                                  between the macros 0.897    0.856  0.855 0.694 0.730
VDD  virus 16     (9.4, 172.0)   hold10760                                                  between the macros 0.873    0.832  0.832 0.710 0.753
VDD  virus 17     (10.2, 172.0)  FILLER_127_177                                             between the macros 0.872    0.830  0.830 0.708 0.751
VDD  virus 18     (17.9, 169.8)  FILLER_119_320                                             between the macros 0.866    0.802  0.802 0.693 0.734
VDD  virus 19     (7.3, 169.3)   hold11937                                                  between the macros 0.863    0.823  0.823 0.704 0.747
VDD  virus 20     (65.6, 157.9)  clk_tap_0                                                  between the macros 0.856    0.835  0.835 0.695 0.717
VDD  virus 21     (477.2, 73.5)  u_channel_3                                                u_channel_3        0.850    0.799  0.796 0.630 0.669
VDD  virus 22     (122.8, 156.3) clkbuf_3_0_0_clk_gates_1_out                               between the macros 0.848    0.887  0.887 0.775 0.798
VDD  virus 23     (539.8, 144.4) u_dram_writer.dram_wdata[15]$_DFF_P_                       between the macros 0.839    0.727  0.454 0.383 0.411
VDD  virus 24     (20.2, 169.8)  FILLER_119_362                                             between the macros 0.834    0.782  0.782 0.676 0.716
VDD  virus 25     (342.7, 5.1)   FILLER_16_6325                                             between the macros 0.829    0.749  0.748 0.546 0.607
VDD  virus 26     (133.5, 157.9) FILLER_76_2460                                             between the macros 0.812    0.772  0.772 0.640 0.664
VDD  virus 27     (350.5, 5.1)   FILLER_16_6470                                             between the macros 0.809    0.725  0.724 0.536 0.597
VDD  virus 28     (20.1, 171.4)  hold15806                                                  between the macros 0.802    0.787  0.787 0.676 0.716
VSS  virus 1      (0.8, 144.7)   hold17228                                                  between the macros 1.484    1.428  0.974 0.813 0.872
VSS  virus 2      (0.8, 151.2)   hold14952                                                  between the macros 1.255    1.200  0.828 0.697 0.757
VSS  virus 3      (13.9, 143.6)  clkbuf_leaf_39_clk_registers_0_out                         between the macros 1.179    1.160  1.090 0.940 0.997
VSS  virus 4      (0.8, 171.2)   input229                                                   between the macros 1.054    1.024  0.655 0.556 0.605
VSS  virus 5      (205.3, 241.7) u_channel_5                                                u_channel_5        1.030    0.951  0.951 0.711 0.768
VSS  virus 6      (205.3, 73.6)  u_channel_1                                                u_channel_1        1.026    0.947  0.948 0.732 0.791
VSS  virus 7      (69.4, 73.6)   u_channel_0                                                u_channel_0        0.970    0.911  0.910 0.729 0.776
VSS  virus 8      (0.8, 162.5)   hold17197                                                  between the macros 0.944    0.893  0.680 0.591 0.644
VSS  virus 9      (69.4, 241.7)  u_channel_4                                                u_channel_4        0.939    0.883  0.883 0.680 0.723
VSS  virus 10     (23.5, 144.2)  hold11200                                                  between the macros 0.936    0.861  0.879 0.752 0.804
VSS  virus 11     (341.3, 241.7) u_channel_6                                                u_channel_6        0.899    0.842  0.842 0.636 0.677
VSS  virus 12     (7.2, 4.9)     FILLER_16_112                                              between the macros 0.881    0.815  0.823 0.629 0.683
VSS  virus 13     (10.8, 4.9)    FILLER_16_178                                              between the macros 0.873    0.807  0.809 0.618 0.671
VSS  virus 14     (153.7, 163.6) clkbuf_3_2_0_clk_gates_1_out                               between the macros 0.856    0.739  0.769 0.658 0.702
VSS  virus 15     (10.4, 150.7)  FILLER_49_180                                              between the macros 0.855    0.793  0.759 0.659 0.711
VSS  virus 16     (20.2, 4.9)    FILLER_16_354                                              between the macros 0.842    0.776  0.777 0.595 0.647
VSS  virus 17     (341.3, 73.6)  u_channel_2                                                u_channel_2        0.814    0.769  0.768 0.607 0.642
VSS  virus 18     (196.8, 157.7) clkload490                                                 between the macros 0.813    0.769  0.762 0.655 0.700
VSS  virus 19     (30.9, 1.6)    FILLER_4_552                                               between the macros 0.809    0.744  0.745 0.568 0.618
VSS  virus 20     (477.2, 73.6)  u_channel_3                                                u_channel_3        0.793    0.748  0.748 0.596 0.631
VSS  sustained 18 (183.2, 171.7) place7755                                                  between the macros 0.757    0.694  0.695 0.535 0.587
VSS  sustained 20 (150.0, 163.6) _24838_                                                    between the macros 0.775    0.681  0.702 0.600 0.643
==== ============ ============== ========================================================== ================== ======== ====== ===== ===== ==============

Under the sustained run the same spots lead, with the clock centre first
(0.972% on VDD and 1.307% on VSS at ``hold17228`` in sign-off's map), and
only two of its 40 tiles are not in the virus run's list. With both fixes the
flow's solve of the sustained run gives 0.77% on VDD and 0.82% on VSS.

The window run at the top, with all eight copies at 35.40 mW on the grid
before the fixes, lists 113 tiles over 0.8% on VDD and 87 on VSS; its table
is ``zae_top_window_hotspots.tsv`` of the hand-off. With both fixes the
flow's solve of the same load leaves 12 on VDD and 11 on VSS (the partition
pins, the clock centre and column 0's broadcast stage at the west end of the
spine, at most 1.19%), and with only partition 0 busy 8 and 6 (at most
1.17%). After both fixes the flow's solve leaves two VSS tiles over 0.8%
under the virus run and one under the sustained run.

Causes and fixes
~~~~~~~~~~~~~~~~

**West and east edges** (VDD 1, 2, 5, 10, 11 and 23, VSS 1, 2, 4 and 8).
The M7 strap pitch of 11.328 um starts its first VSS strap 8.5 um from the
west edge and ends its last VDD strap 10.8 um from the east edge, so the
port registers, hold buffers and output buffers of the side strips drew
their current that far along the M1 and M2 rails. ``flow/top/pdn.tcl`` now
lays one VSS strap on the M7 track nearest the west core edge and one VDD
strap at the east edge. The west spot falls from 1.428% to 0.974% and the
east one from 1.190% to 0.692% in the flow's solve.

**Partition pins, clock centre, clock taps and the spine** (the other
spots). These follow the distance from the nearest bump of the net: the
bumps of one net stand 71 um apart on the diagonal, the spine's centre line
lies 25 um from the nearest bump row, and the west end of the spine lies
beyond the last bump column. The current reached them along M8 straps of
1.6 um every 8 um. M8 carries power only, so ``flow/top/pdn.tcl`` now lays
it at the layer's maximum width of 2 um with a VDD and a VSS strap every
6 um, which keeps the 1 um that the deck asks between long wide M8 edges.
The partition pins fall from about 0.94% to 0.72%, and the clock centre from
0.960% to 0.792%. ``clk_centre`` itself draws 32 uW, so its spot is the
spine's drop and not its own.

In the flow's solve two VSS tiles stay over 0.8% after both fixes:
``clkbuf_leaf_39`` at 0.940% and ``hold17228`` at 0.813% (sign-off: 0.997%
and 0.872%), both at the west end of the spine, the
farthest point from a VSS bump (40 um to the one at (23.3, 182.5)). They
stay with this reason, within the top's share of 1.6%. A further step would
need a bump nearer the west edge, which the bump array of the specification
does not give.

Tried and not kept, each by ``make ir-trial`` with a hooks folder of its
own: M8 of 1.6 um every 4 um (0.81% and 0.90%, but 0.4 um between wide M8
edges breaks the deck's 1 um rule), M8 of 2 um every 8 um (0.91% and 1.06%),
and wider M9 straps of 2 and 3.2 um under the bumps, where pdngen left out
half of the VDD straps and the solve found no strap under half the feed
points (not followed further).

How the figures were obtained
-----------------------------

The runs are repeated by ``make signoff-workloads`` (the sustained and window
configurations, after the whole sign-off runs of ``make signoff``), the lists
by ``make ir-hotspots``, the pictures by ``make ir-maps`` and a grid trial by
``make ir-trial IR_TRIAL_HOOKS=FOLDER``. The sign-off runs of this record
were made with ``--out`` folders of their own and read through
``SIGNOFF_OUT``.

The flow's solve (``scripts/ir_grid.tcl``) reads the database alone, gives
each instance the power of sign-off's instance table plus each partition
copy's own power, feeds the nets at sign-off's feed points
(``signoff/zae_top_sources.toml``) and solves with the layer resistances that
the flow stored in the database. On the final top database it gives 1.06% on
VDD and 1.41% on VSS against sign-off's 1.113% and 1.484%, about 5% lower,
most likely because the flow's M8 and M9 sheet resistances (0.336 and
0.356 ohm) are below sign-off's (0.401). On the partition, whose grid ends
on M6, it gives 1.19 mV and 1.10 mV, sign-off's own figures. Until this change the same script
read the Liberty files first, and its drops then came out near 60%; it now
reads none.

``make ir-trial`` copies the final top database, removes every signal wire,
the supply grid and the bump pins, builds the grid again from a folder of
hooks with pdngen, and runs the solve. pdngen then builds the grid as the
floorplan stage does, with the partitions and rows in place, and the placed
cells only draw their power.
The trial's ``before`` grid solves to 1.19% and 1.43% where the final
database's own grid solves to 1.06% and 1.41%. The likely cause is the V6
cut pitch that ``flow/top/pdn.tcl`` has set since that database was built,
which leaves fewer cuts in the M2 to M7 stacks; this was not examined
further.

Hand-off
--------

``make handoff -o channel-final -o channel-abstract -o top-final`` ran on the
same databases and wrote 40 files (577 MB) into ``build/handoff``: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both
levels, the maps and lists of all six runs, and the activity of the virus
run, whole and for the window. Its last lines::

   activity: window 29500.0 to 40500.0 ns, 11000 cycles, host 11000 beats, channel 0 took 11000 beats and sent 10999 flush beats
   activity: wrote .../build/handoff/activity/virus.saif (0 to the end of the run) and .../build/handoff/activity/virus_window.saif (29500 to 40500 ns)
   handoff: 40 files in .../build/handoff, listed in manifest.txt

The window file's clock toggles 22,000 times in 11,000,000 ps, as it should.

Not run
-------

* The top was not rebuilt with the new grid. Sign-off's figures after the
  fixes come from the final database with its grid built again over the
  routed wires, where the new straps may cross signal wires. The rebuild is
  the next layout run, and sign-off's ``ir`` on it will be the judgement. Its timing,
  routing and DRC after the change are likewise not known yet. Each edge
  strap covers about nine M7 tracks of its side strip.
* The floorplan check's test that the M7 VDD straps are evenly spaced will
  fail on the east edge strap. It must skip the straps in the side strips.
* ``flow/top/floorplan.py`` still gives M8 as 1.6 um every 8 um. Only the
  grid script reads those numbers, and it now lays 2 um every 6 um.
* The busy window at the top was judged only with all eight copies at its
  power (sign-off) or in the flow's solve, since sign-off gives one power to
  every copy of a macro.
