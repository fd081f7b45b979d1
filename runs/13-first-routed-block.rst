13 First routed block
=====================

The global-routed database of run 12 was routed in detail (``make -f flow/Makefile
route``, 12 threads) and taken through the routed ECO and the final stage.

Detailed routing
----------------

The router took 57.6 minutes and at most 36.6 GB. Its first pass left 28,780 markers,
and the later passes cleared them::

    [INFO DRT-0199]   Number of violations = 28780.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 633466 um.

Timing on the routed and extracted database: setup WNS -26.5 ps at SS (TNS -238.7 ps),
hold WNS -4.7 ps at FF (TNS -19.3 ps). The setup misses were all in rsqrt stage 2, whose
seed table decode drives 15 loads from a NAND2x1 (235.9 ps of slew). The hold misses
were scan paths from a lane register's QN straight to the SI of the next flop.

Routed ECO
----------

The first ECO repaired with the resizer, 705 hold buffers and two clones, and then
rerouted 1,927 nets incrementally. Its detailed routing pass reported 1,225,343 markers
at 30% and had grown to 42.7 GB of the machine's 47 GB when it was stopped::

    Completing 30% with 1225343 violations.
    elapsed time = 00:08:53, memory = 42668.58 (MB).

The ECO now swaps threshold voltage flavours only, whose cells share one layout, so no
wire moves and the routed parasitics still hold. Cells on failing setup paths at SS go
from LVT to SLVT. The cell that drives a failing register input at FF goes one flavour
slower (SLVT to LVT, LVT to RVT), where its setup slack at SS is at least 60 ps. The RVT
library is read from the ECO on. The hold swaps read the slack of each register input,
because reading the points of a hold path end after a cell swap crashed OpenSTA
(``sta::Properties::getProperty(sta::PathEnd*)``, signal 6).

::

    setup round 1: 30 paths, 32 cells to SLVT, WNS -0.5 ps
    setup round 2: 1 paths, 1 cells to SLVT, WNS 2.9 ps
    hold round 1: 7 failing register inputs, 7 cells one flavour slower, hold WNS 0.2 ps
    flavour ECO: 33 cells to SLVT, 7 cells slower; setup -26.5 to 2.9 ps at SS, hold -4.7 to 0.2 ps at FF

The final stage placed fill of every flavour that the rows hold (597,173 filler cells),
since the placer fills each gap with the implant of its neighbours.

=================================== ============== ============== ==============
Figure                              Run 12 global  Run 13 routed  Run 13 ECO
                                    route
=================================== ============== ============== ==============
setup WNS at SS                     -9.5 ps        -26.5 ps       +2.9 ps
setup TNS at SS                     -79.0 ps       -238.7 ps      0
hold WNS at FF                      +3.4 ps        -4.7 ps        +0.2 ps
setup WNS at FF                     +196.9 ps      +214.9 ps      +214.9 ps
clk insertion at SS, mean / latest  291.7 / 333.8  266.2 / 304.0  266.2 / 304.0
clk insertion at FF, mean / latest  204.5 / 234.0  187.4 / 219.2  187.4 / 219.2
router markers                      n/a            0              0
stages outside the band             2 of 6         1 of 6         0 of 6
SLVT cells                          7.0%           7.0%           7.0%
utilization                         52.45%         52.45%         52.45%
=================================== ============== ============== ==============

These figures come from the flow's own reports (OpenROAD's extraction with the
platform's rules, both corners loaded in one session). The sign-off run reads the layout
afresh and gives its own.
