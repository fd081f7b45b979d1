Runs
====

Every run of the flow that decided something has a record in this folder. Setup
figures are at SS and hold figures at FF once the clock tree is built. Before that both
are at SS with ideal clocks. Area is the utilization of the core by cells, taps and
macros.

===== ====================================== ============== ============ ============ ========== ======== ======== ==========
Run   Record                                 Stage reached  WNS (ps)     TNS (ps)     Hold (ps)  Overflow DRC      Area
===== ====================================== ============== ============ ============ ========== ======== ======== ==========
01    01-first-placement                     detail         -1,430       -3,303,298   -10        n/a      n/a      54.06%
02    02-adder-map-and-slvt                  detail         -75          -35,544      not timed  n/a      n/a      n/a
03    03-placement-with-swap                 detail         -122.4 [1]_  -101,815     -13.6      n/a      n/a      53.90%
04    04-lane-register-copies                detail         -214.5 [1]_  -70,443      -10.3      n/a      n/a      n/a
05    05-register-names-and-closure          detail         +24.0 [1]_   0            -13.6      n/a      n/a      53.82%
06    06-scan-port-buffers                   detail         +2.9 [1]_    0            +6.5       n/a      n/a      53.86%
07    07-swap-with-parasitics                detail         -298.4       -63,950      +8.5       n/a      n/a      55%
08    08-clock-tree                          cts            -45.6        -242         +8.3       n/a      n/a      58.1%
09    09-first-route                         grt            -41.4        -128         +6.5       0        not run  58.2%
10    10-placement-of-lane-recut             detail         -206.9       -2,951       +7.6       n/a      n/a      53.53%
11    11-placement-with-registered-starts    detail         -22.7        -231         +7.8       n/a      n/a      53.54%
12    12-tree-within-limit                   grt            -9.5         -79          +3.4       0        not run  52.45%
13    13-first-routed-block                  final          +2.9         0            +0.2       0        0 [2]_   52.45%
14    14-first-whole-signoff                 signoff        +2.9         0            -18.4 [3]_ 0        0        52.45%
15    15-slew-eco                            signoff, part  +2.9         0            -18.4 [3]_ 0        not run  52.45%
16    16-locked-outline-rebuild              signoff        +1.7         0            +3.4       0        0 [2]_   55.16%
17    17-static-ir-drop                      trial [4]_     n/a          n/a          n/a        n/a      n/a      n/a
18    18-shift-mode-reset-hold               trial [4]_     n/a          n/a          n/a        n/a      n/a      n/a
19    19-slew-at-ss                          see run 16     n/a          n/a          n/a        n/a      n/a      n/a
20    20-clock-pin-slew                      see run 16     n/a          n/a          n/a        n/a      n/a      n/a
21    21-register-names                      rtl check      n/a          n/a          n/a        n/a      n/a      n/a
22    22-routed-eco                          trial, stopped n/a          n/a          n/a        n/a      113 [5]_ n/a
23    23-closure-rebuild                     signoff        +1.6         0            -0.1 [6]_  0        0        54.30%
24    24-clock-gate-eco                      signoff [7]_   +1.6         0            +0.6       0        0        54.30%
25    25-clean-signoff                       signoff [8]_   +1.6         0            +0.6       0        0        54.30%
26    26-release-1.0                         release [9]_   +1.6         0            +0.6       0        0        54.30%
27    27-tap-clip-eco                        eco [10]_      not timed    n/a          not timed  n/a      9 / 17   n/a
28    28-tap-clip-second-pass                signoff [11]_  +2.2         0            +1.9       0        0        54.42%
29    29-release-1.1-clean-checkout          signoff [12]_  +2.2         0            +1.9       0        0        54.42%
30    30-release-1.2-clock-gating            route [13]_    -16.2        -337         +5.7       0        0        53.76%
31    31-release-1.2-lane-gate-balance       signoff [14]_  +5.8         0            +5.2       0        0        53.65%
32    32-release-1.2-port-hold               signoff [15]_  +5.9         0            +1.6       0        0        53.51%
33    33-release-1.2-sign-copies             release [16]_  +2.4         0            +3.8       0        0        53.64%
34    34-release-1.2-sram-clock-buffers      release [17]_  +0.4         0            +5.3       0        0        53.57%
35    35-release-1.2-setup-margin            release [18]_  +5.4         0            +5.3       0        0        53.57%
36    36-release-1.2-clean-checkout          release [19]_  +5.4         0            +5.3       0        0        53.57%
37    37-release-1.3-first-layout            signoff [20]_  -9.0         -10.4        -8.7       0        0        54.33%
38    38-release-1.3-port-skew-hold          signoff [21]_  +5.3         0            +3.5       0        0        54.55%
===== ====================================== ============== ============ ============ ========== ======== ======== ==========

.. [2] Markers of the detailed router. The sign-off run's DRC of the GDS is in
   runs/14.

.. [3] Sign-off's worst over both modes and all corners: rst_n in shift mode at FF.
   Functional hold at FF is +0.2 ps.

.. [4] Records 17 to 22 each follow one class of sign-off miss of run 14 through its
   diagnosis, trials and fix; the fixes were built together in run 16, whose figures
   they quote.

.. [5] Markers after the first pass of the incremental detailed route; the trial was
   stopped in its second pass.

.. [6] Sign-off's worst, scan_in[7] into the first register of chain 7 at FF in both
   modes; SIGNOFF OPEN.

.. [7] Run 23's routed database through the ECO, final and stream stages of d5cdf06;
   SIGNOFF PASS.

.. [8] One make signoff from an empty build folder in a clean clone of 39ca042; SIGNOFF
   PASS, and its database equals run 24's.

.. [9] signoff run --release on run 25's database; SIGNOFF PASS with 29 checks passed.

.. [10] Release 1.1 as a functional ECO on run 25's database. The DRC column gives the
   router's and the checker's markers after the best round of the held-net routing.

.. [11] Release 1.1's second ECO pass on run 25's database, routed with every other net
   held; SIGNOFF PASS with the ECO configuration and the own checks passed, and signoff
   run --release on it SIGNOFF PASS with 30 checks passed.

.. [12] Release 1.1 rebuilt by ``make eco`` in a clean clone of f662cfd from release
   1.0's database of run 25: the same databases as run 28, every sign-off check but lock
   passed (the lock now holds release 1.2's limits and bench), and the own checks passed.

.. [13] Release 1.2 with the lane storage behind clock gates, built by ``make signoff``
   from an empty build folder; detailed routing converged with no marker at the end of
   the session, and the stages after it were not run. Power estimated at global routing 83.47 mW with the SRAM estimate.

.. [14] Release 1.2 rebuilt from an empty build folder with the lane gates balanced on the
   free-running tree; SIGNOFF FAIL on the rtl check's random runs alone (27 passed), power
   83.53 mW, and every own check passed but the clock-pin slew check.

.. [15] Release 1.2's mainline database: the tree without unloaded buffers, routed,
   with the routed ECO's hold step at FF in a session of its own; SIGNOFF OPEN with 27
   passed and the rtl check's random runs open as a 'tool:' row, power 82.20 mW, and
   every own check passed.

.. [16] Release 1.2 rebuilt from an empty build folder with the lanes' sign copies kept
   by synthesis, the clock root left in place at global routing and one clock leaf
   moved to LVT by the routed ECO; SIGNOFF PASS with 28 passed, ``signoff run
   --release`` SIGNOFF PASS with 29 passed, power 82.70 mW, and every own check passed
   but the two clock slew checks, which failed on u_factor_ram_hi's clock pin (66.0 ps
   at TT) and on one register at SS.

.. [17] Release 1.2 from run 33's detail-placed database with a clock buffer of its own
   for each SRAM clock pin, rerouted from the tree step; SIGNOFF PASS with 28 passed,
   ``signoff run --release`` SIGNOFF PASS with 29 passed, power 82.75 mW, and every own
   check passed.

.. [18] Run 34's routed database through the routed ECO with a setup target of +5 ps
   at SS and the stages after it; SIGNOFF PASS with 28 passed, ``signoff run
   --release`` SIGNOFF PASS with 29 passed, power 82.74 mW, and every own check passed.
   Release 1.2 is released on this run.

.. [19] Release 1.2 rebuilt by one ``make signoff`` in a clean clone of e45be46 with an
   empty build folder: run 35's database byte for byte (date lines aside), SIGNOFF PASS
   with 28 passed, ``signoff run --release`` SIGNOFF PASS with 29 passed, and every own
   check passed.

.. [20] The mainline at 3abb859 (release 1.3's gated RTL with the register port mend),
   one ``make signoff`` in a clean clone with an empty build folder, its sign-off step's
   parts run side by side by hand; SIGNOFF FAIL on slack (setup at 3 endpoints of
   rsqrt_s2 at SS, hold at 9 SRAM write data pins at FF), clocks (clk port skew) and rtl
   (the lanes' storage write enables unpaired); 25 checks passed, power 70.75 mW.

.. [21] The mainline's RTL with the flow of f24b7fd (clock stages before early port
   registers, SRAM input hold margin, setup margin before routing, port round in the
   routed ECO), built stage by stage from an empty build folder in the working
   checkout, its sign-off step's parts side by side; SIGNOFF PASS with 28 checks passed
   (``--record``), clk port skew 35.9 ps at SS, power 71.01 mW; ``--release`` SIGNOFF
   FAIL on rtl alone (the lane storage write enables unpaired in that run).

.. [1] Taken after the SLVT swap without the parasitics of the swapped nets, and
   optimistic (run 07). Run 06 measured again gave -298.4 ps.

The area of runs 01 to 06 is the utilization right after scan replacement. From run 07
on it is taken at the stage reached, with repair buffers and register copies. From run
14 on the figures are the sign-off command's, and runs/signoff.csv holds the figures
that the last whole sign-off run of each configuration recorded (run 37 for auburn_pte,
which failed, and run 28 for auburn_pte_tap_clip). The recorded figures of release 1.2
(run 35) and release 1.0 (run 25) are in their own records and in the README.
