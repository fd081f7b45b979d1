26 Release 1.0
==============

Release 1.0 is the database of run 25, the ``make signoff`` from an empty build folder
in a clean clone of 39ca042. In the same clone, ``make handoff`` wrote the hand-off views
and both reports, and ``signoff run signoff/auburn_pte.toml --release -j 7 --out
build/signoff/release`` judged the release bars. Nothing that either reads changed
between run 25 and this run.

Hand-off
--------

``make handoff`` wrote every view into build/handoff (GDS, LEF abstract, netlist with and
without supply pins, Liberty at SS, TT and FF each in a session of its own, SPEF under
each corner's name, the SDC of both modes, timing of both modes at SS and FF) and ran
both reports::

    wrote build/handoff/auburn_pte.gds: 668704 instances of 143 library cells, one for each of the 668704 components, SRAMs left empty: fakeram7_256x32, fakeram_256x128, fakeram_256x64
    wrote build/handoff/auburn_pte.lef: SIZE 159.84 BY 239.76, 204 signal pins, supply pins on M8 M9, obstructions on M1 M2 M3 M4 M5 M6 M7
    PASS stage_balance band 0 to 177.6 ps (20% of 888 ps), mul_s1 29.7, mul_s2 9.6, rsqrt_s1 15.6, rsqrt_s2 16.1, rsqrt_s3 31.5, rsqrt_s4 103.7
    PASS lane_sinks 10404 lane array registers, most 24 sinks, 300 at the limit of 24, 0 above it

The same views built from run 24's database equal these file for file (Liberty, LEF,
netlists, SDC and every timing report).

These shift-mode timing reports held scan_en at 1, at which the timer passes no clock
through a clock gate, so they timed no path at reg_wdata[31:6], seven scan inputs and
six scan outputs, and took the port budgets' mean arrival over the ungated registers
alone (scan_in[1] hold at FF -0.1 ps, against sign-off's +0.6 ps). At 62566b1 the
hand-off timing reads and times the shift mode with scan_en free, and ``make handoff``
wrote the timing reports again from run 25's database. Every port but test_mode and
tap_data[31:29] is now timed in the shift mode (at FF, ``timing/shift_FF_ports.txt``)::

    port             direction   setup (ps)    hold (ps)
    rst_n            input           1736.2          5.3
    scan_in[1]       input           5887.2          0.6
    scan_in[7]       input           5899.1          1.6

The hold figures equal sign-off's. The setup of rst_n is its path through the reset
gating of tap_valid, which is also the worst shift-mode setup at SS
(``timing/shift_SS_setup.txt``)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: tap_valid (output port clocked by clk)
    Path Group: clk
                                1562.7   slack (MET)

Sign-off times this path too and gives the same figures as its output setup items.
Sign-off's +5,165 ps at SS is its register setup item, a different path::

    output_setup/shift/SS  1.5627 ns (at least 0), rst_n to tap_valid
    output_setup/shift/FF  1.7362 ns (at least 0), rst_n to tap_valid
    setup/shift/SS         5.165 ns (at least 0), rst_n to u_capture.stored_blocks[0]/D

The D inputs are timed in both. Only the paths from scan_en, which sign-off holds at 1,
are timed by the hand-off reports alone. Their worst at SS is in the path delay group,
+5,130.0 ps from scan_en to u_regs.shadow_pivot_floor[25]/SE. The functional reports
came out the same as before.

Stage balance report (build/handoff/reports/stage_balance.txt)::

    stage      unit                     endpoints   worst (ps) verdict
    mul_s1     8 lanes                       1353         29.7 in band
    mul_s2     8 lanes                        750          9.6 in band
    rsqrt_s1   u_engine.u_rsqrt                30         15.6 in band
    rsqrt_s2   u_engine.u_rsqrt                69         16.1 in band
    rsqrt_s3   u_engine.u_rsqrt                96         31.5 in band
    rsqrt_s4   u_engine.u_rsqrt                24        103.7 in band

    150 endpoints of u_engine.u_scaler are named by stage but belong to neither pipeline, so they are left out

Lane array sink report (build/handoff/reports/lane_sinks.txt, first lines of 10,713)::

    registers above the limit of 24: 0
    registers at the limit: 300
      u_engine.u_lane_array.g_lane\[0\].u_lane.mul_s1_feedback_clone1
      u_engine.u_lane_array.g_lane\[1\].u_lane.mul_s1_feedback_clone1
      u_engine.u_lane_array.g_lane\[2\].u_lane.operand_valid_clone1

Release run
-----------

The release run took 50 minutes with 7 jobs on ten cores, beside the project's own
checks of run 25::

    SIGNOFF PASS auburn_pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1510 s

Its report marks the run as a release run, with nothing left out. Against run 25's
sign-off run it adds the record check, which compared the 19 figures of runs/signoff.csv
with the ones just measured and found each within its tolerance. Every item of every
other check reads as in run 25's report, apart from the output folder that some name.

Not covered by the release
--------------------------

The checks that do not apply are not applicable for the reasons the command gives: the
configuration freezes nothing, the kit has no antenna rules, no rebuilt view or fault is
listed, and no macro is a hardened block. SRAM power and IR drop rest on typical-only
SRAM views and sign-off's power estimate. Forty of the 16,654 registers of the RTL
comparison rest on random simulation (20,000 cycles), not on a proof. Hold at FF is
+0.6 ps, on the scan input ports.
