===============================
T2: where the tree's depth goes
===============================

Run R4's tree stage gave a mean insertion delay of 584.9 ps at SS against the specification's 450 ps.
We broke it down on R4's tree-stage database (late arrivals at SS, placement parasitics with clock wires on M5, the flow's clock report), and tried three tree settings on copies of R4's placed database, each a full tree stage at one thread.
None of the tries is in the flow.

Breakdown
=========

======================================  ===========  ======  =====
part (mean over 16,892 core registers)  measured     plan    over
======================================  ===========  ======  =====
trunk, port to root buffer input        137.1 ps     ~100    +37
root output to tap output               213.1 ps     ~100    +113
tap output to register                  234.7 ps     ~250    -15
======================================  ===========  ======  =====

* The trunk's three BUFx16f repeaters take 28 to 31 ps each, and each 75 um segment about 11.5 ps.
* From the root to a tap there are four BUFx16f stages (171 ps without padding). The builder adds 11 delay buffers on the nets that it was told to skip (3 in front of tap 0_1, 4 in front of tap 2_0), which cost about 42 ps on average and still leave the taps 308 to 449 ps apart.
* Below the taps, a gated register (13,684 of them) sees four BUFx24 levels to its gate (145 ps), the ICGx4 (36 ps) and two more BUFx24 that the builder puts under every gate (56 ps). A free register (3,208) gets 3.1 delay buffers on average (85 ps) to match that depth.

The balancer pads every subtree to its slowest one, so the mean follows the deepest branch, which is a gated branch under a late tap.

Tries
=====

* A: the builder also skips every gated net, so each clock gate drives its 16 registers or fewer itself.
* B: A with ``-macro_clustering_size 32 -macro_clustering_max_diameter 100`` (40 and 100 stopped the builder with an assertion in its sink clustering).
* C: A with two trunk repeaters in place of three and one tap per 400 sinks with no minimum of two a lane.

=====================================  =============  =============  =============  =============
figure                                 R4             A              B              C
=====================================  =============  =============  =============  =============
mean insertion (ps)                    584.9          540.0          542.6          516.1
register arrivals (ps)                 492.3-635.9    461.0-633.2    410.0-667.9    404.1-629.6
tap arrivals (ps)                      308.1-448.5    308.7-426.6    309.6-402.7    295.2-396.1
delay buffers                          123            46             48             32
hold cells                             3,729          3,299          3,695          2,936
port-register skew, own measure (ps)   72.1           79.0           79.1           155.6
clock pins over 60 ps at TT            34             115            not read       99
=====================================  =============  =============  =============  =============

A takes 45 ps and 430 hold cells off, but a gate over a widely spread group then drives a slow edge: 97 of its 115 clock pins over 60 ps are gate-driven, the worst at 209 ps (placement estimates).
C puts lane 0 on one tap across the whole lane, and its port-register skew doubles.
So no try went into the flow. A needs the clone groups split by spread as well as by count (``clock_gates.tcl``) or a stronger gate on spread groups first, and 450 ps needs trees of about two levels below the taps, hence many more and smaller taps. Neither was tried.

Hold cells by cause
===================

``make hold-causes`` charges each hold cell to the endpoint in its fanout with the least hold slack over both corners, and to the start of that endpoint's path (SRAM input first, then scan, then port input, then register to register).
The worst path to that endpoint need not pass through the cell itself, so the split is an estimate.

==========================  =====  =====  =====  =====
cause                       R4     A      B      C
==========================  =====  =====  =====  =====
port inputs                 786    777    956    819
SRAM inputs                 147    218    178    309
register to register        422    621    501    444
scan                        2,374  1,683  2,060  1,364
total                       3,729  3,299  3,695  2,936
==========================  =====  =====  =====  =====

Most hold cells sit on scan shift paths, where a flop's output runs a few microns to the next flop's scan input across a clock skew of up to about 140 ps between registers of one tap.
Clock-pin slews at TT in this record come from a probe on placement estimates, not from sign-off. Fast-corner skew and the SRAM clock lead were not read.
