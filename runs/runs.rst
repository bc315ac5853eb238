..  ----------------------------------------------------------------
..  runs.rst
..  Table of implementation runs
..  ----------------------------------------------------------------

=================
Amarante-RCT runs
=================

1 Runs
======

Every run of the flow that decided something is listed below, newest last. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty, on ideal clocks up to placement and on the built tree after it. Hold is at the fast corner and is not judged before the clock tree. Area is the standard-cell area of the level after the stage, without macros. A record of each run is in the file named in the last column.

====  ============  =================  ============  ========  ========  ======  ========  =====  ==========  ==========================
Run   Level         Setting            Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)  Record
====  ============  =================  ============  ========  ========  ======  ========  =====  ==========  ==========================
1     rct_cx        first flow         5_place       +93.1     0         n/a     n/a       n/a    214         ``r01_first_placement.rst``
1     amarante_rct  16 entries         5_place       +70.9     0         n/a     n/a       n/a    6,980       ``r01_first_placement.rst``
2     amarante_rct  24 entries         synthesis     n/a       n/a       n/a     n/a       n/a    n/a         ``r02_cache_size.rst``
2     amarante_rct  32 entries         synthesis     n/a       n/a       n/a     n/a       n/a    n/a         ``r02_cache_size.rst``
3     amarante_rct  32, 230 x 153 um   5_place       +67.9     0         n/a     n/a       n/a    9,267       ``r03_outline.rst``
4     amarante_rct  32, 248 x 165 um   5_place       +26.1     0         n/a     n/a       n/a    8,396       ``r03_outline.rst``
5     amarante_rct  32, 243 x 162 um   5_place       +44.5     0         n/a     n/a       n/a    8,339       ``r03_outline.rst``
6     rct_cx        routed             8_final       +33.4     0         +5.5    0         0      348         ``r04_first_signoff.rst``
6     amarante_rct  routed             8_final       +117.1    0         +7.5    0         0      8,449       ``r04_first_signoff.rst``
7     amarante_rct  dense grid, ECO    9_eco         +63.7     0         +14.6   0         0      8,534       ``r05_grid_and_eco.rst``
8     both          clean checkout     sign-off      +63.7     0         +14.6   0         0      8,534       ``r06_clean_signoff.rst``
9     amarante_rct  bench run stream   RTL bench     n/a       n/a       n/a     n/a       n/a    n/a         ``r07_stream_before.rst``
10    amarante_rct  checkpoint RTL     5_place       +64.7     0         n/a     n/a       n/a    n/a         ``r08_checkpoint_rtl.rst``
11    amarante_rct  10% route reserve  9_eco         +74.6     0         +15.2   0         0      8,507       ``r09_routing_headroom.rst``
12    rct_cx        checkpoint, 10%    sign-off      +36.5     0         +4.5    0         0      348         ``r10_signoff_checkpoint.rst``
12    amarante_rct  checkpoint, 10%    sign-off      +135.6    0         +3.5    0         0      8,519       ``r10_signoff_checkpoint.rst``
13    rct_cx        clean, release     sign-off      +36.5     0         +4.5    0         0      348         ``r11_release.rst``
13    amarante_rct  clean, release     sign-off      +135.6    0         +3.5    0         0      8,519       ``r11_release.rst``
14    amarante_rct  1.1 bench, models  RTL bench     n/a       n/a       n/a     n/a       n/a    n/a         ``r12_trimmed_nak_tests.rst``
15    amarante_rct  1.1 ECO            ECO route     +130.9    0         +13.5   0         0      8,520       ``r13_functional_eco.rst``
16    amarante_rct  1.1 ECO            sign-off      +135.7    0         +3.5    0         0      8,520       ``r14_eco_signoff.rst``
17    rct_cx        clean, release     sign-off      +36.5     0         +4.5    0         0      348         ``r15_release_1_1.rst``
17    amarante_rct  clean, 1.0, 1.1    sign-off      +135.7    0         +3.5    0         0      8,520       ``r15_release_1_1.rst``
18    amarante_rct  one gate, trial    4_global      +21.0     0         n/a     n/a       n/a    n/a         ``r16_gate_trial.rst``
19    both          1.0, 1.1 rebuilt   sign-off      +135.7    0         +3.5    0         0      8,520       ``r17_old_releases.rst``
20    amarante_rct  gated, 1.1 tree    9_eco         +71.9     0         +13.0   0         0      7,749       ``r18_first_gated_pass.rst``
20    amarante_rct  gated, new tree    9_eco         +51.9     0         +12.9   0         0      n/a         ``r18_first_gated_pass.rst``
21    amarante_rct  counters, margin   9_eco         +160.3    0         +14.4   0         0      7,846       ``r19_release_2_0_signoff.rst``
22    rct_cx        2.0, record        sign-off      +35.0     0         +9.8    0         0      355         ``r19_release_2_0_signoff.rst``
23    rct_cx        2.0, record        sign-off      +35.0     0         +9.8    0         0      355         ``r19_release_2_0_signoff.rst``
23    amarante_rct  2.0, record        sign-off      +150.9    0         +14.4   0         0      7,891       ``r19_release_2_0_signoff.rst``
24    rct_cx        clean, release     sign-off      +35.0     0         +9.8    0         0      355         ``r20_release_2_0.rst``
24    amarante_rct  clean, release     sign-off      +150.9    0         +14.4   0         0      7,891       ``r20_release_2_0.rst``
25    amarante_rct  outline, split     7_1_groute    +59.4     0         -7.9    1         n/a    7,717       ``r21_release_3_0_layout.rst``
26    amarante_rct  routability        7_1_groute    +81.2     0         -9.8    6         n/a    7,763       ``r21_release_3_0_layout.rst``
27    amarante_rct  split, balance 1   6_cts         n/a       n/a       n/a     n/a       n/a    n/a         ``r21_release_3_0_layout.rst``
28    amarante_rct  no split, bal. 1   7_1_groute    +116.9    0         -7.1    1         n/a    7,777       ``r21_release_3_0_layout.rst``
29    amarante_rct  balance by pads    7_1_groute    +100.8    0         -10.8   1         n/a    7,845       ``r21_release_3_0_layout.rst``
30    amarante_rct  no double spacing  7_route       +138.5    0         +10.5   0         314    7,973       ``r21_release_3_0_layout.rst``
31    amarante_rct  queue offsets      9_eco         +143.3    0         +13.2   0         0      7,975       ``r21_release_3_0_layout.rst``
32    rct_cx        3.0, record        sign-off      +35.0     0         +9.8    0         0      355         ``r23_release_3_0_signoff.rst``
32    amarante_rct  3.0, record        sign-off      +151.4    0         +13.1   0         0      7,975       ``r23_release_3_0_signoff.rst``
33    both          1.0, 1.1, 2.0      sign-off      n/a       n/a       n/a     0         0      n/a         ``r22_old_releases.rst``
34    amarante_rct  small pads         7_2_grepair   +134.5    0         +10.8   2         n/a    7,777       ``r21_release_3_0_layout.rst``
35    amarante_rct  timer clearance    7_1_groute    +115.6    0         -10.3   1         n/a    7,654       ``r21_release_3_0_layout.rst``
36    amarante_rct  no pads            9_eco         +170.0    0         +13.2   0         0      7,895       ``r21_release_3_0_layout.rst``
37    amarante_rct  goal 26 ps         synthesis     n/a       n/a       n/a     n/a       n/a    n/a         ``r21_release_3_0_layout.rst``
38    rct_cx        3.0, record        sign-off      +35.0     0         +9.8    0         0      355         ``r23_release_3_0_signoff.rst``
38    amarante_rct  3.0, record        sign-off      +173.8    0         +13.1   0         0      7,895       ``r23_release_3_0_signoff.rst``
39    rct_cx        clean, release     sign-off      +35.0     0         +9.8    0         0      355         ``r23_release_3_0_signoff.rst``
39    amarante_rct  clean, release     sign-off      +173.8    0         +13.1   0         0      7,895       ``r23_release_3_0_signoff.rst``
40    amarante_rct  3.1 spares, first  spare change  n/a       n/a       -6.0    n/a       0      7,895       ``r24_release_3_1_change.rst``
41    amarante_rct  3.1 spares         spare change  +162.6    0         +13.2   n/a       0      7,895       ``r24_release_3_1_change.rst``
42    amarante_rct  3.1 bench          bench         n/a       n/a       n/a     n/a       n/a    n/a         ``r24_release_3_1_change.rst``
43    amarante_rct  3.1 model          model         n/a       n/a       n/a     n/a       n/a    n/a         ``r24_release_3_1_change.rst``
44    amarante_rct  3.1, trial         sign-off      +166.8    0         +13.1   0         0      7,895       ``r24_release_3_1_change.rst``
45    rct_cx        3.1, record        sign-off      +35.0     0         +9.8    0         0      355         ``r25_release_3_1_signoff.rst``
45    amarante_rct  3.0 base, record   sign-off      +173.8    0         +13.1   0         0      7,895       ``r25_release_3_1_signoff.rst``
45    amarante_rct  3.1 ECO, record    sign-off      +166.8    0         +13.1   0         0      7,895       ``r25_release_3_1_signoff.rst``
46    rct_cx        clean, release     sign-off      +35.0     0         +9.8    0         0      355         ``r25_release_3_1_signoff.rst``
46    amarante_rct  3.0 base, release  sign-off      +173.8    0         +13.1   0         0      7,895       ``r25_release_3_1_signoff.rst``
46    amarante_rct  3.1 ECO, release   sign-off      +166.8    0         +13.1   0         0      7,895       ``r25_release_3_1_signoff.rst``
47    rct_cx        4.0 trial          5_place       +32.0     0         n/a     n/a       n/a    279         ``r26_release_4_0_closure.rst``
47    amarante_rct  4.0 trial          7_2_grepair   +126.2    0         +10.0   1         n/a    7,917       ``r26_release_4_0_closure.rst``
48    rct_cx        4.0, margin 85     8_final       +19.3     0         +6.2    0         0      335         ``r26_release_4_0_closure.rst``
48    amarante_rct  4.0, margin 85     9_eco         +99.9     0         +12.2   0         0      8,033       ``r26_release_4_0_closure.rst``
49    rct_cx        4.0, boundary      8_final       +37.9     0         +4.2    0         0      355         ``r26_release_4_0_closure.rst``
49    amarante_rct  4.0, boundary      7_2_grepair   +101.0    0         +10.3   1         n/a    7,905       ``r26_release_4_0_closure.rst``
50    amarante_rct  4.0, margin 40     9_eco         +72.8     0         +13.2   0         0      7,998       ``r26_release_4_0_closure.rst``
52    amarante_rct  4.0, root buffer   9_eco         +75.3     0         +14.5   0         0      8,027       ``r26_release_4_0_closure.rst``
54    amarante_rct  4.0, padding       9_eco         +80.5     0         +14.2   0         0      8,045       ``r26_release_4_0_closure.rst``
55    amarante_rct  4.0, padding       9_eco         +80.1     0         +13.9   0         0      8,035       ``r26_release_4_0_closure.rst``
57    amarante_rct  4.0, rules         7_1_groute    +28.8     0         +3.7    3         n/a    7,619       ``r26_release_4_0_closure.rst``
58    amarante_rct  4.0, rules at CTS  9_eco         +59.1     0         +13.1   0         0      7,840       ``r26_release_4_0_closure.rst``
59    rct_cx        4.0, release       8_final       +37.9     0         +4.2    0         0      355         ``r26_release_4_0_closure.rst``
59    amarante_rct  4.0, release       9_eco         +72.8     0         +13.2   0         0      7,998       ``r26_release_4_0_closure.rst``
60    rct_cx        4.0, record        sign-off      +38.1     0         +4.5    0         0      355         ``r26_release_4_0_closure.rst``
60    amarante_rct  4.0, record        sign-off      +82.5     0         +13.1   0         0      7,998       ``r26_release_4_0_closure.rst``
61    amarante_rct  4.0, row ends      9_eco         +81.4     0         +13.2   0         0      8,008       ``r26_release_4_0_closure.rst``
62    rct_cx        4.0, record        sign-off      +38.1     0         +4.5    0         0      355         ``r26_release_4_0_closure.rst``
62    amarante_rct  4.0, record        sign-off      +86.6     0         +13.1   0         0      8,008       ``r26_release_4_0_closure.rst``
63    rct_cx        4.0, clean         sign-off      +38.1     0         +4.5    0         0      355         ``r26_release_4_0_closure.rst``
63    amarante_rct  4.0, clean         sign-off      +86.6     0         +13.1   0         0      8,008       ``r26_release_4_0_closure.rst``
64    both          old releases       sign-off      n/a       n/a       n/a     0         0      n/a         ``r27_old_releases.rst``
65    rct_cx        4.0, IR at bumps   sign-off      +38.1     0         +4.5    0         0      355         ``r28_ir_at_bump_pins.rst``
65    amarante_rct  4.0, IR at bumps   sign-off      +86.6     0         +13.1   0         0      8,008       ``r28_ir_at_bump_pins.rst``
66    rct_cx        4.0, clean         sign-off      +38.1     0         +4.5    0         0      355         ``r28_ir_at_bump_pins.rst``
66    amarante_rct  4.0, clean         sign-off      +86.6     0         +13.1   0         0      8,008       ``r28_ir_at_bump_pins.rst``
====  ============  =================  ============  ========  ========  ======  ========  =====  ==========  ==========================
