..  ----------------------------------------------------------------
..  r18_first_gated_pass.rst
..  First full pass of the gated RTL
..  ----------------------------------------------------------------

=============================================
Run 20: first full pass of the gated RTL
=============================================

1 Setting
=========

The fully gated RTL (commit ``de55c82``, 99 gates over 8,532 of the top's 11,924 flops) was taken to GDS twice at four threads, once with release 1.1's clock tree script and once with the tree built through the gates (the script of commit ``8619bc3``, with the spares and release 1.1's pins of commits ``d90ad47`` and ``6446eca``). Power was read by the sign-off command's power check on the first layout, with release 1.1's bench run workload averaged over its traffic.

2 Results
=========

The two layouts are given below against release 1.1 (run 17). Arrivals are the mean over the ``clk`` registers and over the port registers at SS, in ps, on the final database.

=========================================  ==============  ======================  =====================
Figure                                     Release 1.1     Release 1.1's tree      Tree through gates
=========================================  ==============  ======================  =====================
``clk`` mean arrival, SS                   259.7           298.7 (after the tree)  260.9
``clk`` skew, SS                           22.4            171.0 (after the tree)  55.3
Port registers, SS / FF                    262.1 / 169.9   not measured            257.1 / 155.6
Setup SS / hold FF after the hold ECO      +135.6 / +13.3  +71.9 / +13.0           +51.9 / +12.9
Standard-cell power (``cell_power_mw``)    19.68 mW        9.47 mW                 not measured
=========================================  ==============  ======================  =====================

On the first layout the power check read 58.44 mW, of which 48.97 mW in the SRAM macros and ``rct_cx``, so 9.47 mW in the top's standard cells against the target of 13.77 mW: 2.25 mW in the clock tree, 4.11 mW in the flops and 3.11 mW in the other cells (release 1.1: 4.76, 11.84 and 3.09 mW). The gates took the power target with margin, and timing and the clock arrival were what remained.

With release 1.1's script the tree builder hung every gate near the root and padded every free branch to match its gated ones, so the registers came out 39 ps late at SS with 171 ps of skew. A cache entry's flops follow the bit order of the datapath and spread over the whole cache, so each gate needs two or three levels below it. The script of commit ``8619bc3`` places each gate at its registers' centroid, builds the gated trees first and hangs them as sinks of the register tree, and pads ahead of the root. It brought the mean back to within 1.2 ps at SS with 55 ps of skew, but the port registers came 14.3 ps early at FF, and setup fell to +51.9 ps.

The worst paths of the second layout decided the next run:

- ``rpl_ready`` into the enables of the replay FIFO's gates, +52 ps at SS: the gate's clock arrives 119 ps ahead of the registers that the port budget counts from, and its enable came from the port through the FIFO's pop.
- ``u_regs.counter[2][0]`` to ``counter[2][31]``, +55 ps: synthesis had made the 32-bit increment of a gated counter a chain of 27 OR gates.
- ``u_arbiter.p1_event`` to the cache's victim and entries_ok, +73 ps, with 22 ps of skew against them.

3 Not checked
=============

The second layout's power was not measured, and neither layout was signed off whole.
