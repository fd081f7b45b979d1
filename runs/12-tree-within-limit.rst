12 Clock tree within the insertion limit
========================================

The RTL of commit 58f06d7 (rsqrt with a one-hot normalize select and its carry-propagate
add in stage 4) was taken from synthesis through global routing on 8 threads (4 up to
detailed placement), with the core sized for the routed block (commit fc8b2cd).

Clock tree
----------

Run 08 built a tree of 472 ps mean insertion at SS against the limit of 350 ps. The
expanded clock path of a lane register showed where it went::

    68.4   68.4 ^ clk (in)
    53.8  122.2 ^ clk_root/Y (BUFx12_ASAP7_75t_L)
    47.5  169.7 ^ clkbuf_0_clk_root_net/Y (BUFx12_ASAP7_75t_L)
    27.7  197.4 ^ delaybuf_7_clk/Y (BUFx12_ASAP7_75t_L)
    24.9  222.3 ^ delaybuf_8_clk/Y (BUFx12_ASAP7_75t_L)
    24.8  247.2 ^ delaybuf_9_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    34.3  493.3 ^ clkbuf_leaf_107_...g_lane[3].u_lane.gated_clk/Y (BUFx8_ASAP7_75t_L)

Two trial trees were built on the detailed placement of run 09 and timed at SS with
placement parasitics. With a BUFx12 beside the clk pin, SLVT buffers and no balanced
levels, the mean fell to 396 ps (latest 411 ps). With BUFx24 buffers and clusters of 30
sinks within 80 um it fell to 371 ps (latest 395 ps), with 641 clock buffers in place of
2,154. In both, the tree builder still put three to five delay buffers of 21 to 35 ps
in front of every branch, the slowest ones too: the lanes, the free registers, the
sample history and the rsqrt. Its ``-delay_buffer_derate 0`` did not stop them.

flow/cts.tcl now removes the delay buffers after the tree is built and joins their
loads to their input nets. The root moved from the centre of the lane array to the
centre of all 15,648 clk registers (84.3, 115.4 um), which shortens the wire from the
pin and the branch to the sample history on the west side.

Results
-------

=================================== ============== ============== ==============
Figure                              Run 09         Run 12 tree    Run 12 global
                                    (global route)                route
=================================== ============== ============== ==============
setup WNS at SS                     -41.4 ps       -0.4 ps        -9.5 ps
setup TNS at SS                     -128 ps        -0.6 ps        -79.0 ps
setup WNS at FF                     +106.2 ps      +202.5 ps      +196.9 ps
hold WNS at FF                      +6.5 ps        +3.8 ps        +3.4 ps
hold WNS at SS                      not recorded   +12.1 ps       +15.9 ps
clk insertion at SS, mean / latest  464 ps / n.r.  283.6 / 322.6  291.7 / 333.8
clk insertion at FF, mean / latest  279 ps / n.r.  198.0 / 223.5  204.5 / 234.0
clk register spread at SS           64 ps          71.1 ps        78.7 ps
mgmt_clk insertion at SS, mean      n.r.           193.8 ps       198.0 ps
hold buffers                        7,740          5,871          6,667
SLVT cells                          11.6%          7.1%           7.0%
utilization                         58.2%          52.23%         52.45%
stages outside the band             2 of 6         0 of 6         2 of 6
global route overflow               0              n/a            0
=================================== ============== ============== ==============

Setup repair after the tree took WNS from -63.8 ps to -0.4 ps, and hold repair inserted
5,871 buffers for 3,328 endpoints. Global routing used 20.5% of the resources, with no
overflow on any layer and 808,845 um of wire, and repair on the global routes added 796
hold buffers. At global route mul_s1 (-7.9 ps) and mul_s2 (-7.6 ps) are below the band,
and rsqrt_s1 to rsqrt_s4 lie between +2.3 and +134.0 ps.

The utilization of 52.45% is below the 53% floor of the target. The tree and repair added
less area than the 11% growth that sized the core, because the tree has a third of the
buffers of run 08 and hold repair needed fewer buffers. The floorplan check, which holds
the expected figure, passed at 53.53%.

The skew between the gated branches and the free registers is no longer balanced by
the tree builder. It is 78.7 ps at SS over all registers, and repair absorbed it. Hold
repair reported +10.0 ps at FF, the margin it was given, and the stage's report after
detailed placement gave +3.8 ps.
