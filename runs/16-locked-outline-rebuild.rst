16 Rebuild on the locked outline
================================

The block was built again from synthesis on the locked die of 159.84 x 239.76 um, with
every fix of runs 17 to 21 in the flow: the power grid for static drop, the shift-mode
reset hold, the slew and load margins, the clock tree's slew steps and the register
names of synthesis. It ran in a clean clone on eight threads (the router on twelve).
Each stage ran with the content its scripts have at e646a12; synthesis ran at 99fc98f,
whose settings differ only in the clock tree's slew target, which synthesis does not
read. The run was restarted twice at the clock tree, after the size step's unit error
and its target change, and make was given -o for the finished stages after a change of
checksum files. A tree step run by mistake at global route was stopped before it wrote
its database, but its log replaced the global route's log; the global route's reports
are intact.

======================= ========= ========== ========== ========= ========= ===========
Stage                   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Markers   Utilization
======================= ========= ========== ========== ========= ========= ===========
placement (ideal)       -38.3     -527.8     +8.4       n/a       n/a       n/a
clock tree              -0.5      -0.5       +4.0       n/a       n/a       54.79%
global route            -1.5      -4.3       +9.1       0         n/a       55.16%
detailed route          +1.7      0          -1.0       0         0         55.16%
routed ECO, final       +1.7      0          +3.4       0         0         55.16%
======================= ========= ========== ========== ========= ========= ===========

Setup is at SS and hold at FF from the tree on, in functional mode, from the flow's own
sessions with SS and FF loaded. Run 13 had -26.5 ps at SS after routing and needed 33
SLVT swaps; this block needed none, and the ECO's only step slowed 33 cells for hold::

    routed database: setup WNS 1.7 ps at SS, hold WNS -1.0 ps at FF
    slew: 0 pin entries over the limit, 0 drivers to SLVT
    hold round 1: 33 register inputs under the target, 33 cells one flavour slower, hold WNS 3.4 ps
    flavour ECO: 0 cells to SLVT for setup, 0 for slew, 33 cells slower

The clock reaches the registers at SS with a mean of 289.0 ps and at most 338.3 ps
(266.2 and 304.0 in run 13), with clusters of 20 sinks instead of 30. The detailed
router took 77.7 minutes on twelve threads and at most 37.7 GB, and ended with no
marker. Global routing used 21.9% of the capacity, against 20.5% with run 13's sparser
grid.

The cell area grew 11.1% from scan replacement to the routed block, against 8.1% in
run 13, which puts the utilization at 55.16%, over the band of 54% +- 1. The slew and
load margins and 5,890 hold buffers at the tree account for most of it.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 8 --record`` on the final database took 54
minutes::

    SIGNOFF OPEN auburn_pte (not signed off): 26 passed; open: rtl, clocks
    fail slew/func/TT: 60.289 ps (at most 60), u_engine.u_rsqrt.rsqrt_s4_valid/CLK; 3 of 16014 pins over
    fail registers: 25 of 16645 registers' next states differ from the RTL

=============================== ====================== ======================
Check or figure                 Run 14                 Run 16
=============================== ====================== ======================
setup, functional SS            +2.9 ps                +1.7 ps
hold, worst over both modes     -18.4 ps (shift, FF)   +3.4 ps (FF)
slew at SS                      204 pins over          none
clock-pin slew at TT            66.2 ps, 14 pins       60.3 ps, 3 pins
static drop VDD / VSS           8.33% / 3.70%          1.36% / 1.37%
RTL comparison                  6,164 registers        25 registers
power on the workload           88.87 mW               95.79 mW
DRC, LVS, routing               pass                   pass
checks passed                   22                     26
=============================== ====================== ======================

The project's own checks on the same database: the scan shift simulation passed through
all eight chains (16,010 scan flops, 16,810 bits, none wrong, 1,452 s), the four-state
simulation passed on the RTL and the final netlist, the stage balance and lane sink
reports passed, and the layout check failed on the utilization (55.16%) and on the
clock slew at TT (60.3 ps), with every other target met. Each check's failing
demonstration failed as it should. make handoff wrote the views from this database.
