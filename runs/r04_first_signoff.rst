..  ----------------------------------------------------------------
..  r04_first_signoff.rst
..  First routed layouts and whole sign-off runs
..  ----------------------------------------------------------------

=====================================
Run 6: routed layouts and sign-off
=====================================

1 Setting
=========

Both levels were taken from run 5 through the clock tree, routing, fill and GDS, ``rct_cx`` first, and the top then read the partition's routed views, one corner a session. The SRAM clocks were hung ahead of their bank registers on the tree, the SDC was read again on the built tree, and timing was repaired at the slow and fast corners. Then one whole sign-off run was made at each level, ``rct_cx`` first.

2 Results
=========

The flow's own figures per stage are given below (setup at SS, hold at FF, in ps).

============  ===========  =========  ========  ========  ===========
Level         Stage        Setup SS   Hold FF   Overflow  DRC markers
============  ===========  =========  ========  ========  ===========
``rct_cx``    6_cts        +34.5      +10.1     n/a       n/a
``rct_cx``    7_1 groute   +34.3      -0.8      0         n/a
``rct_cx``    8_final      +33.4      +5.5      0         0
amarante_rct  6_cts        +40.7      +10.1     n/a       n/a
amarante_rct  7_1 groute   -91.2      -1.1      0         n/a
amarante_rct  7_2 repair   +86.5      +10.2     0         n/a
amarante_rct  8_final      +117.1     +7.5      0         0
============  ===========  =========  ========  ========  ===========

``rct_cx`` gave SIGNOFF PASS, with setup +36.5 ps, hold +4.5 ps, clock skew 3.4 ps, power 16.1 mW and a drop of 0.249% against its share of 0.4%. An earlier whole run of the partition had failed on 389 unbuffered ports and on a drop of 0.47%, since the top rows of each bank channel reached only one M5 strap a net. Ports got buffers and the partition's M5 pitch was halved.

The top failed three checks and passed the other 26:

.. code-block:: text

   FAIL  ir    drop/VDD: 4.3019 % (at most 2), 30.1 mV at u_timers.g_macro[0].u_timer.u_macro
               drop/VDD_CX: 3.8377 % (at most 2), 26.9 mV at u_cx
               drop/VSS: 6.5697 % (at most 2), 46 mV at u_ack_gen.u_queue.u_macro
   FAIL  drc   rule/M9.W.5: 3 of 'Max. width of M9 : 2000nm' at (71.50, 31.00) ...
   FAIL  slack hold/func/FF: -0.000647 ns, scan_in[3] to u_replay.u_fifo.entry[0][39]$_DFFE_PP_/SI

Setup was +140.4 ps, power 64.8 mW (48.6 mW of it in the macros as counted), clock skew 22.4 ps, port skew 11.7 ps, coverage 98.5% of lines and 97.7% of branches.

3 Diagnosis
===========

The drop comes from the top metals. Each net had one 1.6 um M9 strap a bump column, so its M9 straps stood 100 um apart, and M8 was 1.6 um at a 21.6 um pair pitch, while M9 is thin. The M9 rule fails at the bump pads, which were drawn as 10 um squares on M9 against a largest width of 2 um. The hold miss is a scan input path that the last detailed route left 0.65 ps short of the margin that repair had given it at global route.

Flat timing over both levels (``make check-timing-flat``) agreed: setup +117.1 ps at SS, hold -0.2 ps at FF on the same path. In shift mode it first showed -3,047 ps from ``ring_rst_n`` to ``ring_out_valid``, because the one-period bound meant for the reset synchronizers also covered the direct path that ``test_mode`` opens, and then a hold miss into the synchronizers' first stages. In shift the reset pins are now timed as data against the shift clocks, and the synchronizers, which nothing reads in shift, have no hold check.

4 Fix
=====

Dense M8 and M9 meshes of straps no wider than 2 um, bump pins drawn as the strap segments under each bump, feed points on those segments, and a scripted hold ECO on the routed database (run 7).
