Hand-off and workload runs on the final databases
=================================================

At the RTL freeze ``7fd019f``
-----------------------------

``make handoff TOP_ROUTE_CHECK_ACCEPT=1`` (flow of ``b58f5d9``; the setting
only keeps the route check stage as the judged run left it) built the views
of both levels from the final databases that sign-off judged: the
partition's, signed off (``c8eb75ee``), and the top's, not signed off
(``6a992e67``). It wrote 40 files into ``build/handoff``, listed with
their digests in ``manifest.txt``, and took about 10 minutes. The views'
mean register clock arrivals at SS in func are 514.3 ps for the partition's
``clk`` and 727.3 ps for the top's. The workloads' power and drop on these
databases are in runs/zae_channel_route.rst and runs/zae_top_route.rst, and
the IR maps in runs/ are theirs. The sections below are of the databases of
the previous freeze ``4f60fc8``.

This record gives the hand-off views of both levels, built from the final
databases as they stand, and sign-off's power and drop under each workload
with the hot spots of every run. The figures are the current ones of each
database and not a sign-off.

========== =========================================================== ==========
level      database                                                    digest
========== =========================================================== ==========
partition  final database of ``9a07eaa``, signed off                   ``96cc963a``
top        final database at the RTL freeze ``4f60fc8``, flow of       ``fa54d49f``
           ``dfd7124``, run C's route with five more passes
========== =========================================================== ==========

The top is routed but not signed off. Every power and drop figure is at SS
and 0.63 V, and rests on the SRAM's typical-only Liberty view, so each is an
estimate.

How the runs were made
----------------------

The build folder held copies of the final files of both levels (database,
GDS, netlist, SPEF and SDC, and the partition's abstract). No flow stage ran
again: the hand-off was called with its stage targets marked as old. The
commands, from the repository, were::

   make NUM_CORES=3 signoff-workloads
   make NUM_CORES=3 ir-hotspots ir-maps
   make NUM_CORES=3 -o channel-final -o channel-abstract -o top-final -o ir-maps handoff
   make NUM_CORES=3 flat-timing skew
   make -j 3 NUM_CORES=3 -o checks-views flat-session-func_FF flat-session-shift_SS \
     flat-session-shift_FF flat-session-capture_SS flat-session-capture_FF
   make NUM_CORES=3 -k -o checks-views -o flat-session-func_SS -o flat-session-func_FF \
     -o flat-session-shift_SS -o flat-session-shift_FF -o flat-session-capture_SS \
     -o flat-session-capture_FF flat-timing skew

A flat session took about ten minutes on the loaded machine rather than two,
so the serial run of the flat checks was stopped after its first session,
the other five ran three at a time, and the verdicts and the skew report
then read the six sessions without running them again.

The virus runs were not repeated. ``build/signoff/zae_channel`` held the
partition's whole sign-off run of its final database, and
``build/signoff/zae_top`` sign-off's power and ir run of the top's final
database (``--only power,ir``). Their reports name the digests above. The top's
FF extraction for the flat sessions came from sign-off's timing run of the
same database, since sign-off extracts once and writes the same file for
every corner.

Workloads
---------

``make signoff-workloads`` ran sign-off's power and ir checks on the
sustained run and on the window of the virus run in which channel 0 is
busiest, at both levels. Its check of the partition power that the top's
configurations state passed for both (25.8157 mW sustained, 36.2834 mW in
the window, as the partition's runs measured). Every check passed.

========================= ==================== ========= ========= =========
run                       activity read        total mW  VDD drop  VSS drop
========================= ==================== ========= ========= =========
``zae_channel`` (virus)   0 to 48,757.5 ns     28.63     0.165%    0.201%
``zae_channel_sustained`` 0 to 52,387.5 ns     25.82     0.164%    0.199%
``zae_channel_window``    29,500 to 40,500 ns  36.28     0.237%    0.244%
``zae_top`` (virus)       0 to 48,757.5 ns     239.83    1.042%    0.991%
``zae_top_sustained``     0 to 52,387.5 ns     215.93    1.026%    1.023%
``zae_top_window``        29,500 to 40,500 ns  303.67    1.238%    1.229%
========================= ==================== ========= ========= =========

Sign-off names the worst node of each rail by the instance nearest to it:

========================= ==== ================ ==================================================
run                       rail node (um)        instance
========================= ==== ================ ==================================================
``zae_channel`` (virus)   VDD  (74.7, 102.6)    ``clkbuf_3_6__f_clk_regs``
``zae_channel`` (virus)   VSS  (59.6, 91.0)     ``clkbuf_3_5__f_clk_regs``
``zae_channel_sustained`` VDD  (74.7, 102.6)    ``clkbuf_3_6__f_clk_regs``
``zae_channel_sustained`` VSS  (59.6, 91.0)     ``clkbuf_3_5__f_clk_regs``
``zae_channel_window``    VDD  (34.4, 128.0)    ``clkbuf_leaf_8_u_aligner/a_data_clk``
``zae_channel_window``    VSS  (27.8, 84.5)     ``clkbuf_0_u_aligner/residue_clk[0]``
``zae_top`` (virus)       VDD  (175.6, 158.0)   ``clkbuf_2_1_0_clk_registers_1_out``
``zae_top`` (virus)       VSS  (12.4, 143.1)    ``clkbuf_leaf_39_clk_registers_0_out``
``zae_top_sustained``     VDD  (175.6, 158.0)   ``clkbuf_2_1_0_clk_registers_1_out``
``zae_top_sustained``     VSS  (178.9, 171.7)   ``place7636``
``zae_top_window``        VDD  (149.0, 172.0)   ``place9040``
``zae_top_window``        VSS  (14.8, 144.2)    ``clkbuf_leaf_31_g_column[0].u_broadcast.gated_clk``
========================= ==== ================ ==================================================

The partition's limit is 0.8% a rail and the top's 1.6%. Of the top's
totals, the eight partition copies take 229.04, 206.53 and 290.27 mW, each
at its own level's run of the same workload (28.63, 25.82 and 36.28 mW), and
the top's own cells 10.79, 9.40 and 13.40 mW. In the window run every copy
counts at the busy partition's power, which bounds the top's drop with
channel 0 busy.

Hot spots
---------

``make ir-hotspots`` listed the 20 worst 10 um tiles of each rail from
sign-off's voltage maps, and every further tile over half the level's share
(0.4% in the partition, 0.8% at the top). No partition tile reaches 0.4%.
At the top, the tiles over 0.8% number 17 on VDD and 22 on VSS under the
virus run, 9 and 16 under the sustained run, and 53 and 70 in the window
run. The five worst tiles of each rail are below, with the instance nearest
the worst node of the tile. Every spot lies between the macros unless the
table says it lies over an SRAM.

Partition:

=================== ==== ==== ============== ======= ======================================
run                 rail rank place (um)     drop    instance
=================== ==== ==== ============== ======= ======================================
virus               VDD  1    (74.7, 102.6)  0.165%  ``clkbuf_3_6__f_clk_regs``
virus               VDD  2    (17.3, 42.2)   0.161%  ``u_page_bank/u_sram_0/u_ram`` (over it)
virus               VDD  3    (57.2, 86.4)   0.156%  ``delaybuf_4_clk``
virus               VDD  4    (74.9, 42.2)   0.150%  ``u_page_bank/u_sram_2/u_ram`` (over it)
virus               VDD  5    (28.7, 83.2)   0.149%  ``FILLER_307_529``
virus               VSS  1    (59.6, 91.0)   0.201%  ``clkbuf_3_5__f_clk_regs``
virus               VSS  2    (85.3, 74.8)   0.165%  ``clkbuf_0_clk_regs``
virus               VSS  3    (50.5, 42.2)   0.163%  ``u_page_bank/u_sram_1/u_ram`` (over it)
virus               VSS  4    (108.1, 42.2)  0.159%  ``u_page_bank/u_sram_3/u_ram`` (over it)
virus               VSS  5    (76.7, 89.9)   0.152%  ``FILLER_332_1420``
sustained           VDD  1    (74.7, 102.6)  0.164%  ``clkbuf_3_6__f_clk_regs``
sustained           VDD  2    (17.3, 42.2)   0.160%  ``u_page_bank/u_sram_0/u_ram`` (over it)
sustained           VDD  3    (57.2, 86.4)   0.152%  ``delaybuf_4_clk``
sustained           VDD  4    (74.9, 42.2)   0.149%  ``u_page_bank/u_sram_2/u_ram`` (over it)
sustained           VDD  5    (59.6, 91.3)   0.145%  ``clkbuf_3_5__f_clk_regs``
sustained           VSS  1    (59.6, 91.0)   0.199%  ``clkbuf_3_5__f_clk_regs``
sustained           VSS  2    (50.5, 42.2)   0.161%  ``u_page_bank/u_sram_1/u_ram`` (over it)
sustained           VSS  3    (85.3, 74.8)   0.159%  ``clkbuf_0_clk_regs``
sustained           VSS  4    (108.1, 42.2)  0.158%  ``u_page_bank/u_sram_3/u_ram`` (over it)
sustained           VSS  5    (76.7, 89.9)   0.144%  ``FILLER_332_1420``
window              VDD  1    (34.4, 128.0)  0.237%  ``clkbuf_leaf_8_u_aligner/a_data_clk``
window              VDD  2    (32.4, 132.8)  0.218%  ``hold3965``
window              VDD  3    (25.9, 132.8)  0.214%  ``clkbuf_leaf_6_u_ingress/data_clk``
window              VDD  4    (28.7, 83.2)   0.207%  ``FILLER_307_529``
window              VDD  5    (18.4, 132.8)  0.207%  ``clkbuf_leaf_4_u_ingress/data_clk``
window              VSS  1    (27.8, 84.5)   0.244%  ``clkbuf_0_u_aligner/residue_clk[0]``
window              VSS  2    (27.2, 57.0)   0.230%  ``u_page_bank/u_sram_2/wire8490``
window              VSS  3    (59.6, 91.0)   0.208%  ``clkbuf_3_5__f_clk_regs``
window              VSS  4    (27.3, 130.4)  0.191%  ``clkbuf_1_1__f_u_ingress/data_clk``
window              VSS  5    (22.3, 127.7)  0.190%  ``clkbuf_leaf_11_u_ingress/data_clk``
=================== ==== ==== ============== ======= ======================================

Top:

=================== ==== ==== ============== ======= ====================================================
run                 rail rank place (um)     drop    instance
=================== ==== ==== ============== ======= ====================================================
virus               VDD  1    (175.6, 158.0) 1.042%  ``clkbuf_2_1_0_clk_registers_1_out``
virus               VDD  2    (269.5, 158.0) 0.940%  ``clk_centre``
virus               VDD  3    (135.3, 167.1) 0.900%  ``clk_balance_95_delay_1``
virus               VDD  4    (291.9, 4.6)   0.871%  ``clk_balance_196_delay_0``
virus               VDD  5    (270.3, 158.0) 0.859%  ``FILLER_75_4990``
virus               VSS  1    (12.5, 143.1)  0.991%  ``FILLER_20_221``
virus               VSS  2    (128.4, 166.9) 0.968%  ``clkbuf_3_2__f_clk_gates_1_out``
virus               VSS  3    (178.6, 171.7) 0.938%  ``place7667``
virus               VSS  4    (180.5, 171.7) 0.924%  ``g_column[2].u_broadcast.out_data[213]$_DFF_P_``
virus               VSS  5    (5.4, 142.6)   0.918%  ``hold11016``
sustained           VDD  1    (175.6, 158.0) 1.026%  ``clkbuf_2_1_0_clk_registers_1_out``
sustained           VDD  2    (269.5, 158.0) 0.878%  ``clk_centre``
sustained           VDD  3    (162.3, 155.2) 0.848%  ``FILLER_65_2993``
sustained           VDD  4    (135.3, 167.1) 0.846%  ``clk_balance_95_delay_1``
sustained           VDD  5    (201.5, 158.0) 0.825%  ``clk_tap_1``
sustained           VSS  1    (178.9, 171.7) 1.023%  ``place7636``
sustained           VSS  2    (180.5, 171.7) 1.013%  ``g_column[2].u_broadcast.out_data[213]$_DFF_P_``
sustained           VSS  3    (128.4, 166.9) 0.904%  ``clkbuf_3_2__f_clk_gates_1_out``
sustained           VSS  4    (12.5, 143.1)  0.891%  ``FILLER_20_221``
sustained           VSS  5    (171.0, 158.2) 0.850%  ``clkbuf_leaf_7_clk_registers_1_out``
window              VDD  1    (149.0, 172.0) 1.238%  ``place9040``
window              VDD  2    (150.1, 172.0) 1.215%  ``FILLER_128_2769``
window              VDD  3    (131.0, 166.6) 1.090%  ``FILLER_108_2415``
window              VDD  4    (175.6, 158.0) 1.085%  ``clkbuf_2_1_0_clk_registers_1_out``
window              VDD  5    (269.5, 158.0) 1.074%  ``clk_centre``
window              VSS  1    (14.8, 144.2)  1.229%  ``clkbuf_leaf_31_g_column[0].u_broadcast.gated_clk``
window              VSS  2    (128.4, 166.9) 1.147%  ``clkbuf_3_2__f_clk_gates_1_out``
window              VSS  3    (111.3, 156.6) 1.138%  ``place8970``
window              VSS  4    (5.4, 142.6)   1.138%  ``hold11016``
window              VSS  5    (109.9, 156.6) 1.109%  ``FILLER_70_2025``
=================== ==== ==== ============== ======= ====================================================

The top's worst spots are clock buffers and the cells beside them. On VDD
they are ``clkbuf_2_1_0_clk_registers_1_out``, the clock centre and the taps
near y = 158 um, and on VSS the west end (x below 15 um) and the band from
x = 110 to 181 um at y = 157 to 172 um. The tables of every run, with the nearest strap of each spot, are the
``*_hotspots.tsv`` files of the hand-off. ``make ir-maps`` drew each rail of
every run from the same maps.

Hand-off views
--------------

``make handoff`` wrote 40 files into ``build/handoff``, 360 MB in all, and
listed them with their digests in ``manifest.txt``. It took 13 minutes at
three threads.

================================================ ============= ==============================================
file                                             bytes         content
================================================ ============= ==============================================
``zae_channel/zae_channel.gds``                  51,491,144    the partition's final GDS
``zae_channel/zae_channel.lef``                  206,589       the partition's abstract
``zae_channel/zae_channel_SS.lib``               614,698       the abstract's timing view at SS
``zae_channel/zae_channel_TT.lib``               613,615       the same at TT
``zae_channel/zae_channel_FF.lib``               613,125       the same at FF
``zae_channel/zae_channel.v``                    5,945,720     final netlist
``zae_channel/zae_channel.spef``                 55,012,045    final extraction
``zae_channel/zae_channel_func.sdc``             338,927       functional constraints
``zae_channel/zae_channel_shift.sdc``            311,537       scan shift constraints
``zae_channel/zae_channel_capture.sdc``          338,927       scan capture constraints
``zae_channel/ir/`` (9 files)                    4,930 to      maps of both rails and hot spots of the three
                                                 123,524       partition runs
``zae_top/zae_top.gds``                          122,253,956   the top's final GDS with the partitions merged
``zae_top/zae_top.lef``                          157,377       abstract with 910 pins
``zae_top/zae_top_SS.lib``                       695,866       timing view at SS
``zae_top/zae_top_TT.lib``                       690,103       timing view at TT
``zae_top/zae_top_FF.lib``                       689,178       timing view at FF
``zae_top/zae_top.v``                            4,286,869     final netlist
``zae_top/zae_top.spef``                         87,292,109    final extraction
``zae_top/zae_top_func.sdc``                     389,019       functional constraints
``zae_top/zae_top_shift.sdc``                    425,125       scan shift constraints
``zae_top/zae_top_capture.sdc``                  389,019       scan capture constraints
``zae_top/ir/`` (9 files)                        4,649 to      maps of both rails and hot spots of the three
                                                 43,891        top runs
``activity/virus.saif``                          17,093,976    RTL activity of the virus run, 0 to
                                                               48,747.5 ns
``activity/virus_window.saif``                   15,934,377    the same from 29,500 to 40,500 ns
================================================ ============= ==============================================

The activity files hold the whole bench, with the design under
``zae_tb/dut``. In the window file ``clk`` toggles 22,000 times in
11,000,000 ps. The run counted the window at the partition's ports::

   activity: window 29500.0 to 40500.0 ns, 11000 cycles, host 11000 beats, channel 0 took 11000 beats and sent 10999 flush beats

Views on the built clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first hand-off run wrote the top's timing views and both levels' SDC
views with ideal clocks. ``scripts/handoff_views.tcl`` read the constraints
without the extracted wires, or read the wires but never marked the tree as
built, so the port delays counted from the clock edge and the timing views
left out the tree's insertion delay. It now reads the level's SPEF for the
SDC and Liberty views and times them on the built tree, as sign-off and the
partition's abstract do, and a view whose clocks are not propagated fails.
The Liberty views also leave out the input drivers of the top's
constraints, as the partition's abstract does, since ``write_timing_model``
counts a driver into every arc. The SDC views keep them.

On the top's SS view the change gives the figures below. The first column
is the first hand-off run's view, the second a session with the same inputs
on the built tree that kept the drivers, and the third the hand-off's view
now.

================================== ========== ================ ===============
arc at SS, first table entry       ideal      tree, drivers    tree, no driver
================================== ========== ================ ===============
``clk`` to ``dram_awvalid``        193.1 ps   1,059.8 ps       1,043.6 ps
``clk`` to ``cpl_valid``           301.1 ps   1,224.0 ps       1,207.8 ps
``host_cmd_valid`` setup to clk    352.9 ps   -472.5 ps        -532.7 ps
``host_cmd_valid`` hold to clk     -152.5 ps  643.0 ps         699.4 ps
``ring_clk`` to ``ring_out_error`` 258.3 ps   758.2 ps         742.0 ps
================================== ========== ================ ===============

The views' sessions measure a mean register clock arrival of 863.0 ps for
``clk`` and 504.4 ps for ``ring_clk`` at SS (877.6 and 519.0 ps with the
clock ports' drivers, as in the SDC views and sign-off's clock check). Each
SDC view now carries ``set_propagated_clock`` for both clocks and gives
every port delay a reference pin (1,810 in each of the top's, 1,472 in each
of the partition's).

The top's views were read back in a plain ``sta`` session: the hand-off's
netlist, SPEF and functional SDC with the SS libraries and the partition's
SS view give a setup WNS of -71.3 ps at ``u_zone_map.result_zone[7]``, a
TNS of -1,803.2 ps and a hold WNS of -12.8 ps at
``u_event_dist.port_slot[0]``, which are sign-off's own slack figures for
this database at SS.

The hand-off's timing views across the corners:

========================================= ========== ========== ==========
arc, first table entry                    SS         TT         FF
========================================= ========== ========== ==========
top: ``clk`` to ``dram_awvalid``          1,043.6 ps 754.9 ps   589.2 ps
top: ``clk`` to ``cpl_valid``             1,207.8 ps 894.9 ps   713.4 ps
top: ``clk`` to ``host_data_tready``      1,117.1 ps 814.5 ps   641.9 ps
top: ``host_cmd_valid`` setup             -532.7 ps  -387.4 ps  -300.2 ps
top: ``ring_clk`` to ``ring_out_error``   742.0 ps   564.8 ps   459.2 ps
partition: ``clk`` to ``fl_valid``        659.8 ps   464.2 ps   352.9 ps
========================================= ========== ========== ==========

The libraries name their corner's supply and temperature (0.63 V and
100 C, 0.70 V and 25 C, 0.77 V and 0 C). Each of the top's views has 1,188
timing groups. The SRAM has only a typical view, which every corner reads.

Flat timing and skew
--------------------

``make flat-timing`` times the top's final netlist with all eight
partitions flat, each with its own extraction, with propagated clocks, in
each mode at SS and FF. Every session failed. The scan capture sessions gave
the functional figures.

============ ============ =========== ======== ========== ========== ======== ========================
session      setup WNS    setup TNS   failing  hold WNS   hold TNS   failing  across partition edges,
                                                                              setup and hold
============ ============ =========== ======== ========== ========== ======== ========================
func SS      -108.7 ps    -8,845.2 ps 416      +11.6 ps   0          0        -63.7 ps, +39.5 ps
func FF      +189.5 ps    0           0        -32.9 ps   -442.4 ps  48       +356.6 ps, +8.0 ps
shift SS     -54.2 ps     -54.2 ps    1        +11.6 ps   0          0        +5,142.8 ps, +39.5 ps
shift FF     +429.5 ps    0           0        -15.1 ps   -109.7 ps  30       +5,519.5 ps, +2.7 ps
capture SS   -108.7 ps    -8,845.2 ps 416      +11.6 ps   0          0        -63.7 ps, +39.5 ps
capture FF   +189.5 ps    0           0        -32.9 ps   -442.4 ps  48       +356.6 ps, +8.0 ps
============ ============ =========== ======== ========== ========== ======== ========================

The worst paths:

* func SS setup, from ``host_data_tdata[87]`` to
  ``u_host_ingress.bus_data[87]``. The port delays count from the
  register nearest the mean clock arrival of the flat design, whose
  registers average 913.1 ps at SS (940.4 ps for the top's own), where
  sign-off's top with the partition views measures 877.6 ps.
  The worst path across a partition edge runs from
  ``u_dram_writer.fl_resp_slot[0]`` to
  ``u_channel_0/u_flush_reader/werr_slot[0]``.
* func FF hold, from ``pgm_channel[0]`` to
  ``u_event_dist.port_channel[0]``.
* shift SS setup, from ``rst_n`` to ``u_reset_sync.u_core_sync.meta``, the
  only failing endpoint.
* shift FF hold, from ``u_reset_sync.u_core_sync.meta`` to
  ``u_reset_sync.u_core_sync.q``.

``make skew`` failed on the spread through the hierarchy and passed within
each partition:

=================================== ========== ========== ======
clock and group                     SS         FF         limit
=================================== ========== ========== ======
``clk``, within a partition         76.4 ps    64.2 ps    80 ps
``clk``, top's registers            196.2 ps   213.3 ps   n/a
``clk``, hierarchy                  196.2 ps   213.3 ps   100 ps
``ring_clk``, within a partition    7.5 ps     8.2 ps     80 ps
``ring_clk``, top's registers       89.8 ps    119.1 ps   n/a
``ring_clk``, hierarchy             111.7 ps   126.0 ps   100 ps
=================================== ========== ========== ======

The ``clk`` spread is the top's own: at SS its registers reach from
842.1 ps at ``u_reset_sync.u_core_sync.meta`` to 1,038.3 ps at
``u_zone_map.g_entry[19].capacity_q[8]``, and the partitions' mean
insertions lie between 895.2 and 943.9 ps. The SRAM clock pins arrive from
875.4 to 954.7 ps at SS. All three modes give the same arrivals.

Not run
-------

* The virus runs of both levels were read from sign-off's runs of the same
  databases and were not repeated here.
* The SDC views choose their reference pins from the SS session alone,
  where sign-off chooses the register nearest the mean at every corner.
* The partition's timing views in the hand-off are its abstract's, as the
  partition flow wrote them, and were not written again.
