..  ----------------------------------------------------------------
..  r26_release_4_0_closure.rst
..  Trial and closure of release 4.0 at 1 GHz
..  ----------------------------------------------------------------

=========================================================
Runs 47 to 63: trial, closure and sign-off of release 4.0
=========================================================

1 Setting
=========

Release 4.0 is release 3.1's function closed with ``clk`` at 1.0 ns on release 3.0's outline, pins, bump map, grid and UPF (Amarante-RCT specification, section 10.4). Its targets were written into the specification before the first layout at 1 GHz. The trial took release 3.1's RTL as it is, with the stall registers on the ``clk`` reset, through synthesis at 1.0 ns, scan, the floorplan of release 3.0 and placement, with clock gates, 5% OCV and 35 ps of uncertainty. Every run was made on 2026-12-21 at eight threads. A layout repeats exactly at its thread count: run 59 gave every figure of run 50 again from the same inputs.

2 Trial
=======

The trial placement (run 47) left no path class below +75 ps. The table below is written by ``scripts/path_classes.tcl`` on the placed top, with ideal clocks and wires estimated from the placement, setup at SS.

===========================  =========  ========  ===  =====  =====  ========================================================
Class                        Endpoints  Worst     < 0  < +20  < +75  Worst path
===========================  =========  ========  ===  =====  =====  ========================================================
Port                         2,197      +144.9    0    0      0      ``rpl_ready`` to replay FIFO entry 211
Drain                        12         +159.8    0    0      0      ``u_cache.p4_active`` to ``u_cache.drain[0]``
``entries_ok``               2          +160.7    0    0      0      ``u_arbiter.p1_event[96]`` to ``u_cache.entries_ok``
Cache victim and allocation  810        +182.3    0    0      0      ``u_arbiter.p1_event[96]`` to ``u_cache.victim[4]``
P1 lookup and bank command   1,227      +183.1    0    0      0      ``u_cache.drain[3]`` to ``u_cx`` pin ``bk2_addr[5]``
P4 loop and cache data       14,104     +185.0    0    0      0      ``u_cache.p3_entry[3]`` to ``u_update.operand[23]``
Timers                       862        +201.1    0    0      0      ``u_ack_gen.free_count[1]`` to the expiry FIFO
SRAM read                    72         +211.8    0    0      0      timer macro 0 read data to ``u_timers.pending[1]``
Other                        3,031      +232.4    0    0      0      ``u_ack_gen.free_count[1]`` to ``u_arbiter.count_rpl[2]``
SRAM write data and address  765        +254.7    0    0      0      ``u_update.result_q[71]`` to ACK queue write data 34
Register block and ring      2,418      +284.2    0    0      0      counter 0 low half carry
===========================  =========  ========  ===  =====  =====  ========================================================

The register-to-register paths did not lose the 250 ps that release 3.0's sign-off at 1.25 ns suggested, because synthesis at 1.0 ns maps for the shorter period and placement's repair works to its margin. Synthesis reported -219.8 ps on ideal clocks and fan-out wires before any repair, and the placed top +144.9 ps. No class needed an RTL change, so the RTL freeze of release 4.0 is the fold of release 3.1 (specification, section 10.4) and ``CACHE_ENTRIES`` stays 32.

3 Runs
======

The runs are given below, with the top's figures after its hold change (``9_eco``) unless a stage is named.

===  ================================================  ==============================================================================
Run  Change                                            Result
===  ================================================  ==============================================================================
47   Trial: release 3.1's RTL at 1 GHz, release 3.0's  Placed top +144.9 ps, ``rct_cx`` +32.0 ps. After the tree +128.2 ps, on global routes +86.9 ps. The repair on
     settings (setup repair to +110 ps)                global routes grew the cells by 222 um2 and left 1 gcell with overflow at (65.6, 37.1) um, and the stage stopped
48   Setup repair to +85 ps, the +75 ps of SRAM paths  Routed: top +99.9 ps, hold +12.2 ps at FF, 0 DRC. ``rct_cx`` +19.3 ps, on ``bank_rst`` into its read-valid
     with 10 ps for extraction                         registers with 200 ps for the wire. Flat +100.8 ps, from an SRAM +188.6 ps, into an SRAM +189.9 ps
49   ``rct_cx`` boundary: 250 ps for the command       ``rct_cx`` +37.9 ps. The top's repair on global routes resized 7,128 cells and left 1 gcell with overflow at
     wires, 400 ps for the read data                   (130.5, 45.6) um
50   Setup repair to +40 ps                            Routed: top +72.8 ps, hold +13.2 ps at FF, 0 DRC, 0 overflow. Skew 34.6 ps at SS, port registers 237.8 ps at SS and
                                                       146.0 ps at FF, -8.9 and -4.6 ps from release 3.1's
51   A buffer between the clock port and the tree's    The smallest buffer left the port registers 7.8 ps late; stopped after the tree
     root, chosen to reach release 3.1's arrival
52   The same with strong buffers in the choice        Port registers +0.9 and +1.9 ps from release 3.1's, but skew 38.9 ps at SS: the cache data trees came up to
                                                       23 ps after the mean and the shallow gated trees up to 15 ps before it
53   Clock wires estimated at their extracted          Every figure equal to run 52. The router prices clock wires by their layers and ignores the setting
     35.3 ohm/um
54   A padding pass on the drivers more than 30 ps     93 pads, 34.8 ps on global routes, 35.3 ps extracted; the pads moved the port registers 9.5 ps late
     before the latest
55   Padding as run 54, the port buffer chosen after   Skew 38.4 ps extracted, where global routes read 34.6 ps
     the balance
56   Late clock gates one level up with pads           The raised gates loaded the upper nets: 297 ps latest, 508 pads; stopped
57   Wire estimates from the extraction rules in       The first global route overflowed in 3 gcells; stopped
     every stage
58   The rules from the clock tree on                  Skew 29.6 ps on global routes but 35.8 ps extracted, port registers -7.9 ps at SS
59   Run 50's settings again                           Every figure of run 50: skew 34.6 ps, port registers -8.9 and -4.6 ps
60   Whole sign-off of run 59's layout, recorded       ``rct_cx`` SIGNOFF PASS, 28 checks. The top failed on IR alone: VDD 2.454% against 2.0%, 17.2 mV at
                                                       ``sram_clock9178`` (164.8, 75.3) um. Every other check passed: setup +82.5 ps, hold +13.1 ps,
                                                       ``cell_energy_nj`` 60.79, the twelve bench runs and the goals
61   The hold ECO moves the strong clock buffers       8 buffers moved. VDD 1.936% and VSS 1.776% (``--only ir``), skew 34.0 ps, port registers -2.9 and +0.1 ps.
     (BUFx16, BUFx24) 4 um off the row ends beside a   With BUFx12 too, 86 moved and the skew rose to 35.5 ps. The release database
     macro
===  ================================================  ==============================================================================

4 Clock tree
============

The skew of ``clk`` at SS on extracted wires is held at 35 ps and the port registers within 10 ps of release 3.1's arrival. Run 50's tree meets both, by 0.4 ps and 1.1 ps, and run 61, whose hold ECO moved eight trunk buffers, by 1.0 ps and 7.1 ps. The latest registers are those of the cache data gates, whose trees of 192 flops each run two or three levels below the gate, and the earliest those of small gated groups and of one leaf of the timers' command registers. The estimates that the tree is balanced on place the deep trees up to 8 ps too early and the shallow ones up to 9 ps too late against the mean, and neither the extraction rules (run 58), a padding pass on global routes (runs 54, 55) nor raising the late gates (run 56) brought the extracted skew below run 50's. Each attempt moved other sinks by as much as it gained. Run 50's layout was taken, and the thin margins are listed as a known limit of the release.

The port registers of run 61 arrive 2.9 ps earlier at SS and 0.1 ps later at FF than release 3.1's, and the hand-off constraints state the arrival.

5 IR drop
=========

Run 60's sign-off found VDD 2.454% low at the workload's power, against 2.0% at the top. The drop was local: a BUFx16f of the ``clk`` trunk and two SRAM clock buffers stood at the west end of a row beside bank 1's context macro, at (164.5, 75.3) um, where the rail starts at the macro's halo and is fed from one side, and the 20 um squares around them read at most 1.6%. The hold ECO now moves each BUFx16 or BUFx24 of the tree that stands within 4 um of such a row end 4 um away from it, and reroutes its nets with the hold buffers. Eight moved, VDD read 1.936% and VSS 1.776% (run 61), and the skew and port-register arrival stayed within their limits. The two SRAM clock buffers stay where the tree put them, beside their macro's clock pin, and still hold the worst point, so the margin is thin.

6 Routed layout
===============

The class table of the routed top (run 59, ``9_eco`` with its extracted parasitics, ``rct_cx`` by its timing view) is given below.

===========================  =========  ========  ===  =====  =====  ========================================================
Class                        Endpoints  Worst     < 0  < +20  < +75  Worst path
===========================  =========  ========  ===  =====  =====  ========================================================
Port                         2,194      +71.1     0    0      1      ``rpl_ready`` to replay FIFO entry 189
Drain                        12         +86.2     0    0      0      ``u_cache.p4_entry[0]`` to ``u_cache.drain[0]``
P4 loop and cache data       14,094     +103.3    0    0      0      ``u_update.operand[89]`` to ``u_cache.data[2698]``
P1 lookup and bank command   1,227      +109.5    0    0      0      ``u_arbiter.p1_event[96]`` to ``u_cx`` pin ``bk3_addr[2]``
Cache victim and allocation  810        +111.4    0    0      0      ``u_arbiter.p1_event[96]`` to ``u_cache.victim[1]``
``entries_ok``               2          +118.8    0    0      0      ``u_arbiter.p1_event[96]`` to ``u_cache.entries_ok``
SRAM write data and address  765        +131.4    0    0      0      ``u_update.result_q[64]`` to ACK queue write data 36
Other                        3,034      +171.0    0    0      0      ACK queue count
SRAM read                    72         +184.0    0    0      0      ``u_cx`` pin ``bk2_ctx_rdata[6]`` to ``u_update.operand[70]``
Register block and ring      2,420      +188.1    0    0      0      ``u_rst_sync.stage2`` to a counter gate's enable
Timers                       870        +198.2    0    0      0      header FIFO entry 1 to the expiry FIFO
===========================  =========  ========  ===  =====  =====  ========================================================

The own scripts on run 59's databases gave the figures below, and those on run 61's, after the buffers moved, the figures in brackets.

================================  =========================================================================
Check                             Run 59
================================  =========================================================================
Flat timing, ``func``, SS         setup +74.2 ps (``rpl_ready`` to replay FIFO entry 189), from an SRAM +167.4 ps, into an SRAM +131.4 ps, hold +31.9 ps (+78.8, +167.3, +122.4, +31.9 ps)
Flat timing, ``func``, FF         setup +215.7 ps, hold +13.2 ps (+217.4, +13.2 ps)
Flat timing, ``shift``            setup +818.8 ps at SS, hold +13.2 ps at FF (+815.6, +13.2 ps)
Flat timing at 1.25 ns            setup +188.2 ps at SS, hold +13.2 ps at FF (+192.8, +13.2 ps)
Clock                             skew 34.6 ps at SS and 31.9 ps at FF, port registers 237.8 and 146.0 ps (34.0 and 27.8 ps, 243.8 and 150.7 ps)
Utilization, flat, placed         52.3% (cells 7,290 + 279 um2, macros 9,269 um2, over 32,201 um2)
Spares                            405 at the top (1.04% of 38,764 cells), 36 in ``rct_cx``, every row square holds one
Scan                              12 core chains of at most 961 flops, the ring chain 398, ``rct_cx`` 406
SLVT                              8.8% of 39,629 cells
Bad inputs                        each margin and clock rule caught: SRAM access slowed, ``rpl_ready`` 65 ps late, SRAM clock gated, a late leaf, the port leaves 22 ps late
================================  =========================================================================

7 Sign-off
==========

Run 62 signed off both levels of run 61's databases whole, with the record (``make signoff`` steps at eight threads in a checkout of commit ``f9bfa3c``, the views committed). The sign-off command gave the lines below.

::

    SIGNOFF PASS rct_cx: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS amarante_rct: 30 passed; not applicable: frozen, antenna, faults, record
    drop/VDD: 1.9363 % (at most 2), 13.6 mV at sram_clock9178 (164.781, 75.33)
    mutants all: 96.667 % (at least 85), 29 of 30 caught
    cell_energy_nj=60.83 setup_slack_ns=0.086643 hold_slack_ns=0.013065 bench_nak_run_events_per_kcycle=585

Release 4.0 against release 3.1 (run 45, at 800 MHz) is given below. Power is on the workload, split by cell kind from the sign-off's power of each instance: the clock tree holds the tree's buffers, the clock gates and the SRAM clock buffers.

==================================  ==========================  ==========================
Figure                              Release 3.1 (run 45)        Release 4.0 (runs 61, 62)
==================================  ==========================  ==========================
``clk`` period                      1.25 ns                     1.0 ns
Setup at SS, top / flat             +166.8 / +161.9 ps          +86.6 / +78.8 ps
Worst class, flat                   port, ``rpl_ready``         port, ``rpl_ready``
Hold at FF, top / flat              +13.1 / +13.2 ps            +13.1 / +13.2 ps
Shift, setup / hold, flat           +805.3 / +13.2 ps           +815.6 / +13.2 ps
``clk`` skew, SS / FF               29.4 / 25.6 ps              34.0 / 27.8 ps
Port-register arrival, SS / FF      246.7 / 150.6 ps            243.8 / 150.7 ps
Synthesized cells, top              33,965                      33,983
Cell area, top, final               7,895 um2                   8,008 um2
Wire length, top                    558,012 um                  558,320 um
SLVT share, final                   4.8%                        8.8%
Clock tree power                    2.48 mW                     2.83 mW
Flop power                          4.09 mW                     5.10 mW
Other cells' power                  3.17 mW                     4.24 mW
Standard cells, power / energy      9.73 mW / 60.84 nJ          12.17 mW / 60.83 nJ
IR, VDD / VDD_CX / VSS, top         1.277 / 1.319 / 1.442%      1.936 / 1.638 / 1.794%
IR, ``rct_cx``                      0.242 / 0.250%              0.301 / 0.310%
Coverage, lines / branches          98.7 / 97.5%                98.7 / 97.5%
Mutants, top                        29 of 30, 17 of 20          29 of 30, 17 of 20
==================================  ==========================  ==========================

The SLVT cells grew from 4.8% to 8.8% of cells, as synthesis and the repairs chose them for the shorter period. Over the workload the clock tree spent 14.2 nJ against 15.5 nJ at 800 MHz, the flops 25.5 nJ against 25.6 nJ and the other cells 21.2 nJ against 19.8 nJ. The causes of these shifts were not analysed.

Run 63 took ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``48c29fa`` with an empty build folder, at eight threads, in 41 minutes. It rebuilt both levels from the RTL to GDS, and every view's sum equalled ``release/manifest.txt``. The sign-off command, the hand-off constraints read alone and the own scripts gave the lines below, and ``git status`` showed no change afterwards.

::

    PASS  hand-off: every sum equals release/manifest.txt
    SIGNOFF PASS rct_cx: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS amarante_rct: 31 passed; not applicable: frozen, antenna, faults
    PASS  amarante_rct.func.ss.sdc: setup 77.3 ps, hold 31.9 ps read alone
    PASS  flat timing: setup 78.8 ps, rpl_ready -> u_replay.u_fifo.entry[189]$_DFFE_PP_/D, margin +20.0 ps met
    PASS  scan shift: every chain at its length
    PASS  clock check: clk skew at slow 34.0 ps, within 35.0 ps
    PASS  lef pins: amarante_rct size 234.0900 x 156.0600 um and 579 pins equal release/3.0/amarante_rct.lef

8 Hold of ``rct_cx``
====================

``rct_cx`` keeps +4.5 ps of hold at FF in its own sign-off, where release 3.1 kept +9.8 ps. The worst path is the partition's scan input to the first flop of its chain, ``u_bank2.cmd_ctx_wdata[0]``, through one input buffer, timed against an input delay of 0 at the partition's boundary. Flat, the path starts at the top's last flop of the chain and keeps more, and the flat hold of the design is +13.2 ps at FF.

9 Not checked here
==================

The earlier releases' rebuild was started beside these runs and stopped: release 3.0's gate-level stream run found no verdict within 20 minutes on the loaded machine and failed, and release 3.1's was stopped to free the machine for release 4.0's sign-off. Both are to be run again alone.
