..  ----------------------------------------------------------------
..  r10_signoff_checkpoint.rst
..  Whole sign-off after the checkpoint change and the routing reserve
..  ----------------------------------------------------------------

==========================================================
Run 12: sign-off of the checkpoint change with its reserve
==========================================================

1 Setting
=========

The RTL of the checkpoint change (run 10) went through the flow of run 11, with the 10% routing reserve at the top, from an empty build folder at four threads, to GDS with the top's hold ECO. ``make handoff`` then made the hand-off views, and the sign-off command ran whole, once a level with ``--record``, ``rct_cx`` first (4 minutes) and then ``amarante_rct`` (39 minutes). The project's own scripts ran on the same build. The bench included the run ``bank_words``. The partition's bench ``rct_cx_tb`` was added after this run and first counts in run 13.

2 Results
=========

Both levels gave SIGNOFF PASS, ``rct_cx`` with 28 checks and ``amarante_rct`` with 30, and every own script passed. The main figures are given below against run 8, the first sign-off.

==================================  ==================  ==================
Figure                              Run 8               Run 12
==================================  ==================  ==================
Top setup, SS (sign-off)            +72.6 ps            +135.6 ps
Top hold, FF (sign-off, ``func``)   +14.0 ps            +13.3 ps
Top hold, FF (``shift``)            +14.0 ps            +3.5 ps
``rct_cx`` setup / hold             +36.5 / +4.5 ps     +36.5 / +4.5 ps
Flat setup, SS (``func``)           +63.7 ps            +130.8 ps
Flat hold, FF (``func``)            +14.6 ps            +13.5 ps
Flat ``shift`` setup / hold         +899.8 / +14.6 ps   +841.8 / +4.2 ps
Global-route reserve                0%                  10%
Cells after synthesis               48,004              48,689
Utilization, flat                   51.8%               51.6%
SLVT share                          3.2%                3.4%
Power, workload traffic             n/a                 68.7 mW
Coverage, lines / branches          98.5 / 97.7%        98.6 / 97.8%
Mutants, top (all / control)        96.7 / 90.0%        93.3 / 90.0%
Mutants, ``rct_cx``                 passed              90.0 / 70.0%
==================================  ==================  ==================

Flat setup gained 67.1 ps on run 8, so no loss needs explaining. Run 8's worst path started at ``tx_in_valid``. In run 12 the worst paths end at the 32-bit register counters and the replay FIFO behind ``rpl_ready``, each with about 135 ps to spare, and no path from ``tx_in_valid`` is among the ten worst. The gain was not traced to one cause, because the netlist is a new synthesis of changed RTL and the placement moved with the region and the timers. The partition's VDD_CX power is 16.5 mW of the top's 68.7 mW. Run 8's power (64.7 mW) was averaged over the whole workload run, the register set-up included, and is not comparable; this run averages over the traffic alone. The static drop is within each level's share on every rail: VDD 1.547%, VDD_CX 1.304% and VSS 1.679% at the top against 2.0%, and VDD_CX 0.242% and VSS 0.250% in ``rct_cx`` against 0.4%.

3 Worst paths
=============

The five worst setup paths at SS and hold paths at FF of each level and mode are given below, from the sign-off command's timing reports (``scripts/worst_paths.py``). The last column gives what sets each path: the boundary budget where it starts or ends at a port, and the cells of the data path.

=====  =====  ======  =================================  =========================================  ==========  =====================================================================
Check  Mode   Corner  Start                              End                                        Slack (ps)  Set by
=====  =====  ======  =================================  =========================================  ==========  =====================================================================
setup  func   SS      ``rpl_ready``                      ``u_replay.u_fifo.entry[0][25]_DFFE_PP_``  +135.6      input budget 680 ps, 10 cells, largest stage AO32x2_ASAP7_75t_L 82 ps
setup  func   SS      ``u_regs.counter[7][2]_DFFE_PP_``  ``u_regs.counter[7][31]_DFFE_PP_``         +136.0      33 cells, largest stage SDFHx1_ASAP7_75t_R 116 ps
setup  func   SS      ``rpl_ready``                      ``u_replay.u_fifo.entry[0][53]_DFFE_PP_``  +137.0      input budget 680 ps, 10 cells, largest stage AO32x2_ASAP7_75t_L 79 ps
setup  func   SS      ``u_regs.counter[7][2]_DFFE_PP_``  ``u_regs.counter[7][30]_DFFE_PP_``         +138.1      32 cells, largest stage SDFHx1_ASAP7_75t_R 116 ps
setup  func   SS      ``rpl_ready``                      ``u_replay.u_fifo.entry[0][26]_DFFE_PP_``  +139.8      input budget 680 ps, 10 cells, largest stage AO32x2_ASAP7_75t_L 78 ps
hold   func   FF      ``u_update.operand[100]_DFF_P_``   ``u_update.operand[188]_DFF_P_``           +13.3       2 cells
hold   func   FF      ``u_update.operand[109]_DFF_P_``   ``u_update.operand[18]_DFF_P_``            +13.5       2 cells
hold   func   FF      ``u_update.operand[110]_DFF_P_``   ``u_update.operand[151]_DFF_P_``           +14.2       2 cells
hold   func   FF      ``u_cache.p3_entry[1]_DFF_P_``     ``u_cache.p3_entry[3]_DFF_P_``             +14.4       2 cells
hold   func   FF      ``u_cache.p3_entry[2]_DFF_P_``     ``u_cache.p3_entry[0]_DFF_P_``             +14.6       2 cells
setup  shift  SS      ``cx_iso``                         ``u_cx_ctrl.u_iso_sync.stage1_SDFF_PP1_``  +837.9      input budget 0 ps, 3 cells, largest stage BUFx2_ASAP7_75t_R 60 ps
setup  shift  SS      ``u_cx_ctrl.cx_iso_ack_DFFE_PP_``  ``cx_iso_ack``                             +972.1      output budget 0 ps, 3 cells, largest stage SDFHx1_ASAP7_75t_R 126 ps
setup  shift  SS      ``u_ring.held_addr[15]_DFFE_PP_``  ``u_ring.req_addr[15]_DFFE_PP_``           +984.2      4 cells, largest stage SDFHx1_ASAP7_75t_R 118 ps
setup  shift  SS      ``u_ring.held_addr[7]_DFFE_PP_``   ``u_ring.req_addr[7]_DFFE_PP_``            +999.9      4 cells, largest stage SDFHx1_ASAP7_75t_R 103 ps
setup  shift  SS      ``u_ring.held_addr[1]_DFFE_PP_``   ``u_ring.req_addr[1]_DFFE_PP_``            +1011.9     4 cells, largest stage SDFHx1_ASAP7_75t_R 102 ps
hold   shift  FF      ``rst_n``                          ``u_cache.victim[0]_DFF_P_``               +3.5        input budget 0 ps, 5 cells
hold   shift  FF      ``u_update.operand[100]_DFF_P_``   ``u_update.operand[188]_DFF_P_``           +13.3       2 cells
hold   shift  FF      ``u_update.operand[109]_DFF_P_``   ``u_update.operand[18]_DFF_P_``            +13.5       2 cells
hold   shift  FF      ``u_update.operand[110]_DFF_P_``   ``u_update.operand[151]_DFF_P_``           +14.2       2 cells
hold   shift  FF      ``u_cache.p3_entry[1]_DFF_P_``     ``u_cache.p3_entry[3]_DFF_P_``             +14.4       2 cells
=====  =====  ======  =================================  =========================================  ==========  =====================================================================

At the top, setup is set by logic depth, not by a macro or a wire. The path from ``rpl_ready`` (680 ps input budget) passes ten cells of the replay FIFO's write enable, and the counter paths are 32-bit incrementers of 33 cells. In ``shift`` the clock period is 10 ns, and the worst setup paths are the asynchronous inputs and ``cx_iso_ack``, each bounded to 1,250 ps by the specification. Hold at FF is set by scan paths between neighbouring flops of a chain, which have no logic and one hold buffer, and in ``shift`` by ``rst_n``, which ``test_mode`` takes straight to the registers with a minimum input delay of 0.

=====  =====  ======  =====================  ====================================  ==========  =====================================================================
Check  Mode   Corner  Start                  End                                   Slack (ps)  Set by
=====  =====  ======  =====================  ====================================  ==========  =====================================================================
setup  func   SS      ``bank_rst``           ``u_bank3.cmd_ce_SDFF_PP0_``          +36.5       input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 42 ps
setup  func   SS      ``bank_rst``           ``u_bank2.cmd_we_SDFF_PP0_``          +36.7       input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  func   SS      ``bank_rst``           ``u_bank3.cmd_we_SDFF_PP0_``          +37.2       input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  func   SS      ``bank_rst``           ``u_bank2.cmd_ce_SDFF_PP0_``          +38.8       input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  func   SS      ``bank_rst``           ``u_bank2.rvalid_SDFF_PP0_``          +56.9       input budget 1000 ps, 4 cells, largest stage AND3x1_ASAP7_75t_R 45 ps
hold   func   FF      ``scan_in``            ``u_bank2.cmd_ctx_wdata[0]_DFF_P_``   +4.5        input budget 0 ps, 2 cells
hold   func   FF      ``bk3_rpt_wdata[35]``  ``u_bank3.cmd_rpt_wdata[35]_DFF_P_``  +9.0        input budget 0 ps, 2 hold buffers, 4 cells
hold   func   FF      ``bk3_rpt_wdata[7]``   ``u_bank3.cmd_rpt_wdata[7]_DFF_P_``   +9.2        input budget 0 ps, 2 hold buffers, 4 cells
hold   func   FF      ``bk3_rpt_wdata[42]``  ``u_bank3.cmd_rpt_wdata[42]_DFF_P_``  +9.3        input budget 0 ps, 2 hold buffers, 4 cells
hold   func   FF      ``bk3_rpt_wdata[46]``  ``u_bank3.cmd_rpt_wdata[46]_DFF_P_``  +9.4        input budget 0 ps, 2 hold buffers, 4 cells
setup  shift  SS      ``bank_rst``           ``u_bank3.cmd_ce_SDFF_PP0_``          +8521.5     input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 42 ps
setup  shift  SS      ``bank_rst``           ``u_bank2.cmd_we_SDFF_PP0_``          +8521.7     input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  shift  SS      ``bank_rst``           ``u_bank3.cmd_we_SDFF_PP0_``          +8522.2     input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  shift  SS      ``bank_rst``           ``u_bank2.cmd_ce_SDFF_PP0_``          +8523.8     input budget 1000 ps, 5 cells, largest stage AND2x2_ASAP7_75t_R 41 ps
setup  shift  SS      ``bank_rst``           ``u_bank2.rvalid_SDFF_PP0_``          +8541.9     input budget 1000 ps, 4 cells, largest stage AND3x1_ASAP7_75t_R 45 ps
hold   shift  FF      ``scan_in``            ``u_bank2.cmd_ctx_wdata[0]_DFF_P_``   +4.5        input budget 0 ps, 2 cells
hold   shift  FF      ``bk3_rpt_wdata[35]``  ``u_bank3.cmd_rpt_wdata[35]_DFF_P_``  +9.0        input budget 0 ps, 2 hold buffers, 4 cells
hold   shift  FF      ``bk3_rpt_wdata[7]``   ``u_bank3.cmd_rpt_wdata[7]_DFF_P_``   +9.2        input budget 0 ps, 2 hold buffers, 4 cells
hold   shift  FF      ``bk3_rpt_wdata[42]``  ``u_bank3.cmd_rpt_wdata[42]_DFF_P_``  +9.3        input budget 0 ps, 2 hold buffers, 4 cells
hold   shift  FF      ``bk3_rpt_wdata[46]``  ``u_bank3.cmd_rpt_wdata[46]_DFF_P_``  +9.4        input budget 0 ps, 2 hold buffers, 4 cells
=====  =====  ======  =====================  ====================================  ==========  =====================================================================

In ``rct_cx`` setup is set by the 1.0 ns input budget of ``bank_rst`` into the command registers, and hold by inputs with a minimum delay of 0 into the bank registers, which the hold repair padded with two buffers.

4 Not checked
=============

The SRAMs have typical-only views, so every figure through them is an estimate. The DRC check samples 85 of the top's 425 windows, and LVS traces the GDS to the cells' pins, since the kit has no deck. This run was made in the working build, not from a clean checkout; run 13 repeats it from one.
