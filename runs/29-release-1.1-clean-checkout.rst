29 Release 1.1 from a clean checkout
====================================

Release 1.1's record (run 28) was assembled stage by stage: the routing rounds were
resumed from a stopped attempt, and the sign-off ran on that database. Because the ECO
flow leaves the mainline with release 1.2, ``make eco`` at the release commit is the
only way left to build release 1.1, so it was run once end to end in a clean clone of
f662cfd, with a build folder of its own, at the pinned thread counts and with all three
routing rounds in one go.

Set-up
------

The clone's build folder was empty except for release 1.0's final database, which was
copied in from run 25's build folder (``make signoff`` at 39ca042, whose flow scripts
and RTL equal those of f662cfd for every stage to ``final``). Release 1.0 was therefore
not rebuilt in this run. Reading eco/Makefile showed why that is also the right input:
it exports ``ROUTE_THREADS = 8`` for the held-net routing, and a ``make eco`` that
builds release 1.0 itself passes that setting on to release 1.0's routing, which was
run and recorded at twelve threads. Such a build would route release 1.0 differently
from its signed-off database. At f662cfd release 1.1 is therefore built by
``make -f flow/Makefile final`` first and ``make eco`` after it, and that is how the
README gives it.

The stages of ``make eco`` were run as written (``make -f eco/Makefile -j2 final
mode-reports``), and its sign-off step's two parts, ``signoff run
signoff/auburn_pte_tap_clip.toml --record`` with seven jobs and ``make -k
eco-own-checks``, were started side by side instead of one after the other.

Results
-------

Every stage from the synthesis of the patched RTL to the final database and the mode
reports ran without a stop in 1 h 46 min. The held-net routing took 76 minutes
for its three rounds at 23.3 GB at most, with the same counts as run 28::

    nets listed 430, placement conflicts in the input 1, held nets released 6,
    routed nets with wiring 436, held nets with changed wiring 0
    round 1: 431 routed, checker 6; round 2: 435, checker 1; round 3: 436, checker 0, 2 rects grown

The databases are those of run 28. final.odb, final.v, final.def, 9_route.odb and
5_flavour.odb are equal byte for byte to run 28's. final.spef differs only in its date
line, and final.gds in the time stamps of its library and structure headers (163
records, all BGNLIB or BGNSTR).

The sign-off run ended in SIGNOFF FAIL with 28 checks passed and lock failed, the
expected verdict. The lock now holds release 1.2's limits, with the power goal of at
most 86.7 mW, and release 1.2's bench::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 188 locked files are missing or changed: signoff/auburn_pte.limits.toml, tb/auburn_pte_tb.sv

Against run 28's sign-off run, each of the other 33 checks has the same verdict (28
passed, antenna, rebuilt, levels, faults and record not applicable), and 108 of the
109 figures of the report are equal, rtl_simulation_s (10.3 s against 9.8 s) aside. The
19 figures that ``--record`` wrote to runs/signoff.csv left the file unchanged, so they
equal the auburn_pte_tap_clip rows of run 28 exactly, well inside the 2% of the record
check.

============================ ================ ================
Figure                       Run 28           Run 29
============================ ================ ================
setup slack, SS              +2.165 ps        +2.165 ps
hold slack, FF               +1.929 ps        +1.929 ps
power, workload              96.367 mW        96.367 mW
cell area                    15,590.4 um2     15,590.4 um2
wire length                  645,386 um       645,386 um
synthesis cells              104,937          104,937
============================ ================ ================

``make -k eco-own-checks`` passed (exit 0) in 1 h 34 min beside the sign-off run, with
the same figures as run 28: scan shift through all eight chains (16,098 scan flops,
16,898 bits compared, none wrong), four-state on the patched RTL and the final netlist,
utilization 54.42%, SLVT 6.54%, insertion of clk at SS 287.5 ps mean and 319.5 ps
latest, every stage in its band, at most 24 lane register sinks, and no register or
SRAM clock pin over 60 ps at SS, TT or FF. Each -fails target rejected its bad input.

The whole run took 3 h 20 min from the start of the synthesis (18:54 to 22:14 UTC):
1 h 46 min to the final database and the mode reports, then 55 min of sign-off with
seven jobs and 1 h 34 min of own checks side by side. The logs were kept in the clone's
build folder and are not committed.

Release 1.1's README row stays as it was: the clean build reproduces run 28 and its
sign-off, and only the lock check, which now holds release 1.2's limits and bench,
fails.
