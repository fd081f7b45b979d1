20 Clock-pin slew at TT
=======================

Sign-off of run 14 held the clock-pin slew at TT to 60 ps and found 66.2 ps at
u_engine.u_rsqrt.rsqrt_s3_valid, 14 of 15,923 pins over, in both modes. The layout
check then measured clock slew only where the constraints set a clock-path limit, which
they do not, so it measured nothing.

The check now reads the slew at every pin of the trees in every session. On the run 13
database it gave (ps, worst, with the pins over 60 ps):

================ ===================== ===================== ================
Session          buffer and gate pins  register clock pins   SRAM clock pins
================ ===================== ===================== ================
func SS          101.9, 74 over        69.6, 22 over         56.3
func TT          100.4, 57 over        66.2, 14 over         52.3
func FF          104.2, 61 over        67.1, 14 over         51.2
================ ===================== ===================== ================

The slew barely follows the corner, so it is mostly the wire's: the leaf clusters of 30
sinks within 80 um were too large, and the branch nets into the BUFx24 leaf buffers too
long. The register and SRAM clock pins are judged against sign-off's 60 ps at TT; the
buffer and gate pins are reported.

Fix
---

The tree is built with clusters of 20 sinks within 50 um. After the tree, every clock
buffer whose loads see more than 50 ps at SS goes one size up, and before global routing
every BUFx24 that still does gets a twin beside it that drives the far half of its
loads. The first version of the size step read the slews in the wrong unit and changed
nothing; it was corrected and the tree built again.

On run 16, with placement parasitics::

    clock slew round 1: worst 66.9 ps at SS before, 21 buffers one size up
    clock slew round 2: worst 66.9 ps at SS before, 2 buffers one size up
    clock slew round 3: worst 66.9 ps at SS before, 2 buffers one size up
    clock split round 1: worst 63.7 ps at SS before, 6 buffers split
    clock split round 2: worst 61.2 ps at SS before, 1 buffers split

Result
------

Sign-off of run 16 and the layout check of the same database, at TT::

    fail slew/func/TT: 60.289 ps (at most 60), u_engine.u_rsqrt.rsqrt_s4_valid/CLK; 3 of 16014 pins over

==================================== ================= =================
Figure at TT                         Run 14            Run 16
==================================== ================= =================
worst register clock pin             66.2 ps           60.3 ps
register clock pins over 60 ps       14 of 15,923      3 of 16,014
worst buffer or gate pin (reported)  100.4 ps          121.4 ps
==================================== ================= =================

The three pins (rsqrt_s2_valid, s3_valid and s4_valid; s1_valid reads 60.0 ps) hang
on leaf 10 of the rsqrt unit's gated clock, a BUFx24 whose loads the split step halved
in both of its rounds (clkbuf_leaf_10_..._split1 and _split2), and which still measures
60.3 ps on the routed wires. The step stops after two rounds, and it reads placement
parasitics. The worst buffer pin is the input of a long-wire buffer of the tree
(wire3888_split1), which the split step also duplicated. The clock reaches the
registers at SS with a mean of 289.0 ps and at most 338.3 ps, within the 350 ps limit.
The next step is a target of 45 ps at SS with the split step repeated until no buffer
is over it.
