..  ----------------------------------------------------------------
..  r13_functional_eco.rst
..  Release 1.1 change made on the routed top
..  ----------------------------------------------------------------

=====================================================
Run 15: release 1.1 change made on the routed top
=====================================================

1 Setting
=========

The change of release 1.1 was made as an engineering change on release 1.0's routed top database (``build/amarante_rct/9_eco.odb``), which ``make route`` still rebuilds from release 1.0's sources. ``make eco`` synthesized the patched copy as the top was synthesized, found the changed cones (``scripts/eco_cones.py``), took them into the database (``flow/func_eco.tcl``) and merged the GDS. ``rct_cx`` kept its release 1.0 database. The tools ran at four threads.

2 Changed cones
===============

The patch script simulates release 1.0's routed netlist and the new synthesis on the same values of every register, port and macro output, and an endpoint changes where the two differ. The first round found only ``rsp_rdata[1:0]``, the ID's revision bits, since the new term of the NAK decision needs e at the expected PSN with nak_sent and trimmed set, which random values never give. The equivalence check of that round's patched netlist against the synthesis named the other two, and the second round proved equal. The rounds are given below.

=====  ===================================================  =====  =======  ================================
Round  Endpoints                                            Added  Removed  Equivalence with the synthesis
=====  ===================================================  =====  =======  ================================
1      ``rsp_rdata[0]``, ``rsp_rdata[1]``                   9      6        differs at ``p5_ack``, ``p5_count[9]``
2      the above, ``p5_ack``, ``p5_count[9]``               11     7        equivalent
=====  ===================================================  =====  =======  ================================

``p5_count[9]`` is the NAKS_SENT increment, which follows the NAK decision. Every other net of the new cones was found in the routed netlist by value and proved equal to it by the SMT solver, so only eleven gates compute something new: the OA331 and AND2 of the NAK decision and its counter bit, and nine gates of the ID's read multiplexer. The seven gates that drove only the old cones were removed.

3 Layout
========

The new gates were placed at the centre of the cells that they connect to, with the fill cells within 1 um on their row and the rows beside it taken out. Only the new gates moved in legalization, every other cell locked. One gate (``eco_g4``) went 4.8 um from its spot, the nearest free place. The 53 nets of the new gates and the changed endpoints lost their wires and were routed again, then the gaps were filled again. The stage took under a minute. The figures are given below.

==============================  =====================  =====================
Figure                          Release 1.0 (run 13)   Release 1.1 (run 15)
==============================  =====================  =====================
Setup, SS, top                  +130.8 ps              +130.9 ps
Hold, FF, top                   +13.5 ps               +13.5 ps
Worst setup through new gates   n/a                    +295.8 ps (``p5_count[9]``)
Worst hold through new gates    n/a                    +54.3 ps
Router DRC markers              0                      0
Cells added, removed            n/a                    11, 7 (166 fill cells taken out, 159 placed again)
Cells resized, moved            n/a                    0, 0
==============================  =====================  =====================

These are the flow's own figures on the extracted layout, with the partition as its timing view. No report asked for timing repair, so none ran. The sign-off figures are in the record of run 16.

4 Not checked
=============

The patch script finds a change only where its patterns or the equivalence check show one, and it took two rounds here. The equivalence check of the final netlist in the sign-off command, not the script, proves the change.
