36 Release 1.2 from a clean checkout
====================================

Runs 34 and 35 were built over run 33's build folder, so no single ``make signoff`` had
built release 1.2's released database. This run is that call: a clean clone of e45be46
with an empty build folder of its own, apart from the working one, at the pinned thread
counts (synthesis and placement eight threads on CPUs 0 to 7, detailed routing twelve on
CPUs 0 to 11), started at 22:27 and ended at 02:33 with exit status 0 (4 h 6 min, peak 37.6 GB in
detailed routing), in one call::

    git clone /work/main r36 && cd r36 && git checkout e45be46
    ln -s <empty folder> build
    make signoff

Synthesis, RTL and tests in the mainline's working tree, unit benches, a trial
placement and a power estimate ran beside it on CPUs 8 to 14. During detailed routing
some of them ran on CPUs 8 to 11 as well, which stretched routing to 2 h 8 min (run 34:
1 h 20 min at the same twelve threads) and changed nothing in its result.

Layout
------

The stages gave run 35's database. Against run 35's final DEF, netlist and SPEF the
files are the same byte for byte, apart from their date lines and the build folder's path
in the SPEF. The routed ECO's log is run 35's line for line::

    routed database: setup WNS -24.4 ps at SS, hold WNS 3.3 ps at FF
    flavour ECO: 139 cells to SLVT for setup, 0 for slew, 2 cells slower, 2 clock leaves
    to LVT; setup -24.4 to 5.4 ps at SS, hold 3.3 to 5.3 ps at FF

================================ ========== ==================================
Stage                            Ended      Time
================================ ========== ==================================
synthesis                        22:29      1 min 30 s
floorplan to detailed placement  22:35      6 min
tree and global routing          22:53      18 min
detailed routing                 01:01      2 h 8 min
routed ECO and final             01:07      6 min
views, picture, mode reports     01:16      9 min
sign-off run (``--record``)      01:59      43 min
own checks                       02:33      34 min
================================ ========== ==================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/auburn_pte.toml -j 7 --record --out
build/signoff/full``::

    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every check's verdict is run 35's, and the record wrote runs/signoff.csv with the same
19 figures as run 35 (the file is unchanged): power_mw 82.7407, setup_slack_ns
0.005363, hold_slack_ns 0.005267, die_area_um2 37,294.5, synth_cells 91,963,
wire_length_um 613,051. ``signoff run --release -j 6 --out build/signoff/release``
on CPUs 0 to 6, beside the own checks, gave::

    SIGNOFF PASS auburn_pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

Own checks
----------

``make signoff`` ran ``make -k own-checks`` after the sign-off run, exit status 0, with
run 35's figures:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,258 scan flops, 8 chains, 17,058 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 53.57%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 8.40% (8,074 cells), most 24 sinks (10,564 registers)
insertion of clk, latest       PASS: 325.5 ps at SS (mean 274.8 ps), 259.7 ps at TT, 225.9 ps at FF
stage band at SS               PASS: mul_s1 30.4, mul_s2 5.4, rsqrt_s1 29.2, rsqrt_s2 8.2,
                               rsqrt_s3 27.4, rsqrt_s4 73.3 ps, band 0 to 177.6 ps
clock slew of the layout       PASS at TT, both modes: no clock pin over 60 ps
checks
clock-pin slew, every corner   PASS: register pins 38.9, 34.4, 33.7 ps and SRAM pins 20.9, 16.9,
                               15.2 ps at worst at SS, TT and FF; buffer and gate inputs up to
                               115.1 ps at SS (lane 2's lane gate net), reported and not judged
============================== ===================================================================

Every must-fail companion failed on its bad input, as it should.

Idle power before release 1.3
-----------------------------

The flow's power estimate of the mainline (with the streaming stretch and the splits of
release 1.3's flow/power.mk) on this run's final database and SPEF, at TT from Liberty
without the fixed SRAM estimate::

    make -f flow/Makefile -f flow/power.mk power-estimate power-idle power-stream \
      STAGE_DB=<r36>/build/flow/final.odb SPEF=<r36>/build/flow/final.spef \
      POWER_BUILD=<folder> POWER_CPUS=8-10 POWER_THREADS=3

========================== ========= ========= =========
Figure (mW)                Workload  Quiet     Streaming
========================== ========= ========= =========
total (OpenSTA)            64.70     37.89     38.47
SRAM bus pins (views)      1.01      0.00      0.86
total with bus pins        65.71     37.89     39.32
clock network              19.27     10.72     10.72
flops                      16.34     8.02      8.09
SRAM views                 18.95     18.95     18.95
other cells                10.14     0.20      0.71
========================== ========= ========= =========

The SRAM views split into 3.029 mW at each clock pin (18.18 mW for six) and 0.129 mW of
leakage each, the same in every stretch, because the views charge the clock pin on
every cycle whether or not the SRAM is enabled. OpenSTA charges nothing at the views'
address and write data pins, whose energy the views give per bus transition, so the
estimate adds them from the tables: 0.48 mW at each capture RAM on the workload and
0.43 mW at each in the streaming stretch, where their write data follows every
discarded word.

The quiet stretch by unit (clock network and flops, mW; the clock cells shared among
the units below them by pin count):

========================== ====== ====== =======
Unit                       Clock  Flops  Total
========================== ====== ====== =======
broadcast copies           2.017  1.423  3.457
solver                     1.645  1.358  3.016
back accumulator           1.559  1.285  2.868
row operands               1.214  1.016  2.240
engine's own registers     0.766  0.596  1.372
adder tree                 0.501  0.405  0.936
correlation front          0.539  0.376  0.932
scaler                     0.493  0.400  0.906
expander                   0.374  0.295  0.676
capture unit               0.317  0.251  0.570
lane array (gated)         0.147  0.000  0.442
quantizer                  0.231  0.186  0.419
sequencer                  0.162  0.136  0.299
tap output                 0.144  0.116  0.261
status crossing            0.119  0.093  0.219
register port              0.048  0.021  0.076
rsqrt (gated)              0.019  0.000  0.043
six SRAMs                  0.194  0      19.144
========================== ====== ====== =======

These are the "before" figures of release 1.3. The workload summary equals run 35's
estimate (82.70 mW with the SRAM estimate) and the quiet stretch run 35's idle figure.

Nothing failed or went unchecked in this run. The ``--release`` run was started by hand
after ``make signoff``'s own sign-off run, as in run 35.
