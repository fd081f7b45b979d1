02 Parallel-prefix adders and the SLVT swap
===========================================

Run 01 showed every adder mapped as a ripple-carry chain of MAJx2 cells. Yosys was
given a parallel-prefix carry unit for its ``$lcu`` cells through
``synth -extra-map +/choices/kogge-stone.v`` (``SYNTH_EXTRA`` in the flow settings), and
the Han-Carlson map was tried beside it. The three netlists of one RTL snapshot were
timed without wires, at SS with the functional constraints:

================ =========== ============= ============ =============
Adder map        Cells       Area (um2)    WNS (ps)     TNS (ps)
================ =========== ============= ============ =============
ripple (stock)   101,926     12,576        -965         -2,104,404
Han-Carlson      104,057     12,660        -291         -590,078
Kogge-Stone      105,403     12,779        -235         -392,166
================ =========== ============= ============ =============

The ripple row comes from a slightly older snapshot of the RTL than the other two.
Kogge-Stone was kept, for 1.6% more area than ripple.

The complete flow on Kogge-Stone then placed with a setup WNS of -523 ps and a TNS of
-1,456,793 ps. Placement adds about 290 ps to the worst path, mostly in the buffer
trees of the high-fanout control nets of the lanes. ``repair_timing -setup`` was tried
on that database and gave up nothing on WNS in six minutes, against 19,725 violating
endpoints, so it is not part of the placement stage.

The detailed placement stage now swaps cells from LVT to SLVT when the placed WNS is
negative. Cells are taken in order of their worst output slack and swapped until
SLVT cells make up ``SLVT_PLACE_BUDGET_PCT`` (20%) of the standard cells, which keeps 8
points of the 28% cap for the clock tree and routing stages. On the same database:

==================== ============ ============
Figure               LVT only     20% SLVT
==================== ============ ============
setup WNS            -523 ps      -75 ps
setup TNS            -1,456,793   -35,544 ps
cells swapped        0            20,396
cells with negative  36,802       not counted
output slack
==================== ============ ============

The swap took 90 s. Hold was not checked after it, and it is left to the clock tree
stage, where the SLVT cells will need more hold buffers than LVT ones.
