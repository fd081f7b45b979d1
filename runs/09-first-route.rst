09 First global and detailed route
==================================

Global routing (``make -f flow/Makefile grt``, ``flow/grt.tcl``) ran on the
7_cts.odb of run 08 in 9.5 minutes on 8 threads. It kept back half of the M2
capacity, 30% of M3 and 20% of M4 to M7, and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              513703        248148           48.31%             0 /  0 /  0
    M3             1024396        448336           43.77%             0 /  0 /  0
    M4              846173        207312           24.50%             0 /  0 /  0
    M5              873738        147024           16.83%             0 /  0 /  0
    M6              708818          6902            0.97%             0 /  0 /  0
    M7              717855          5245            0.73%             0 /  0 /  0
    Total          4684683       1062967           22.69%             0 /  0 /  0

The first attempt also swapped cells to SLVT between the setup and hold repairs,
inside the incremental routing. Each round of the swap estimated the parasitics from
the global routes, and the hold repair after it stopped::

    slvt swap round 4: 30 of 30 failing cells swapped, 13167 SLVT before
    [ERROR EST-0104] inconsistent parasitics state

The rounds swapped only 30 to 60 cells each, so the swap was taken out of the global
route stage rather than moved.

================================ ============== ==============
Figure                           Run 08 (CTS)   Run 09 (GRT)
================================ ============== ==============
setup WNS at SS                  -45.6 ps       -41.4 ps
setup TNS at SS                  -242 ps        -128 ps
setup WNS at FF                  +87.3 ps       +106.2 ps
hold WNS at FF                   +8.3 ps        +6.5 ps
clk insertion at SS (mean)       472.2 ps       464.4 ps
overflow                         n/a            0
hold buffers added               7,456          284
SLVT cells                       11.7%          11.6%
utilization                      58.1%          58.2%
================================ ============== ==============

Before repair on the global routes, setup at SS was -68.5 ps at 272 endpoints.
The worst endpoints after it, by unit::

    u_engine.u_rsqrt                   170        -41.4 u_engine.u_rsqrt.rsqrt_s3_round
    u_core_reset_sync                    2        -34.8 u_core_reset_sync.reset_stage1
    u_engine.u_scaler                  247         -9.3 u_engine.u_scaler.mul_s1_sum[17]
    u_engine.u_solver                  956         -7.9 u_engine.u_solver.body_column[2]

The miss at reset_stage1 comes from the bound of one period on rst_n. Its input delay
counts from the mean clock arrival, so it takes up the excess insertion delay of run 08,
and it will pass once the tree meets its limit.

Detailed routing (``flow/route.tcl``) started on this database with 8 threads. Pin
access took 10 minutes. The first iteration of the router reached 60% after 16
minutes with 9,860 violations and 26 GB of memory, so the whole route of this
112,000-cell block takes well over an hour. Its figures, the ECO stage, the final views
and the sign-off run are not in this record.

Until a routed database exists, ``runs/layout.png`` shows the layout after the clock
tree (7_cts.odb), streamed with ``flow/stream.py``.
