08 Clock tree and repair at both corners
========================================

The clock tree stage (``make -f flow/Makefile cts``, ``flow/cts.tcl``) ran on the
6_detail.odb of run 07 in 11 minutes on 8 threads. Both corners are loaded from here
on, SS with its LVT and SLVT views and FF alike, with the SRAMs' typical views in both.
The SRAM clock pins were taken off the clock net before the tree was built. A BUFx12
root buffer was put at the centre of the 10,150 lane array registers (98.0, 121.4 um),
and the tree was built with M5 wire RC, BUFx4 to BUFx12 buffers, sink clustering and
balanced levels. Each SRAM was then put on the leaf net of the nearest register of its
clock, because none of them drives a register directly. The constraints were read
again with the tree built, so the port budgets count from the mean arrival.

The tree builder treats the ten clock gates (eight lanes, the sample history and the
rsqrt) as macro sinks and gives them their own branch. It then added three or four
delay buffers of 25 ps each at the top of both branches to balance them::

    68.4   68.4 ^ clk (in)
    55.3  123.7 ^ clk_root/Y (BUFx12_ASAP7_75t_L)
    40.3  164.1 ^ clkbuf_0_clk_root_net/Y (BUFx12_ASAP7_75t_L)
    28.1  192.1 ^ delaybuf_7_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    45.3  316.4 ^ ...g_lane[3].u_lane.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
    ...
    32.4  470.5 ^ clkbuf_leaf_34_...g_lane[3].u_lane.gated_clk/Y (BUFx8_ASAP7_75t_L)

The skew is small, but the insertion delay at SS is 472 ps against the limit of 350 ps.
The 130 um of wire from the west pin to the root costs 68 ps, since only the port's
BUFx4 drives it, and the delay buffers cost 75 to 100 ps. A trial with
``-no_insertion_delay``, SLVT clock buffers and a second buffer beside the pin widened
the range of arrivals to 190 to 578 ps over both corners, against 256 to 538 ps here,
and was not taken further. The tree is therefore open. The next attempt is a buffer
beside the pin with SLVT clock buffers, and balanced levels without the delay
buffers.

Repair then ran at both corners. Setup repair at SS took WNS from -314.2 ps to
-48.7 ps, and 7,456 hold buffers took hold at FF from -60.0 ps to +10.0 ps, mostly on
the scan inputs of the lane registers. Of the 3,512 hold misses, most lie between the
lanes' gated branches and their neighbours on the free branch.

=================================== ============== ==============
Figure                              Run 07         Run 08
                                    (ideal clock)
=================================== ============== ==============
setup WNS at SS                     -298.4 ps      -45.6 ps
setup TNS at SS                     -63,950 ps     -242 ps
setup WNS at FF                     not timed      +87.3 ps
hold WNS at FF                      not timed      +8.3 ps
hold WNS at SS                      +8.5 ps        +21.2 ps
clk insertion at SS (mean)          ideal          472.2 ps
clk insertion at FF (mean)          ideal          290.9 ps
clk register spread at SS / FF      ideal          59.1 / 34.5 ps
mgmt_clk insertion at SS            ideal          200.7 ps
SLVT cells                          13.0%          11.7%
utilization                         55%            58.1%
stages outside the band             1 of 6         2 of 6
=================================== ============== ==============

The worst endpoint after repair is ``u_engine.u_rsqrt.rsqrt_s3_round``, whose stage
holds more logic than one period. The SLVT share fell because repair and the hold
buffers add LVT cells only.

Not checked in this run: the shift mode, clock slew at the SRAM clock pins, and the
port skew.
