15 Slew by flavour swaps in the routed ECO
==========================================

The routed ECO (flow/eco.tcl) gained a step between the setup and the hold swaps: the
LVT driver of every input over the slew limit at SS becomes SLVT. It ran again on the
routed database of run 13 in a build folder of its own, and the final stage, GDS and
views followed. Only the threshold voltage flavour of 22 more cells changed, so no wire
moved::

    slew: 204 pin entries over the limit, 22 drivers to SLVT
    flavour ECO: 33 cells to SLVT for setup, 22 for slew, 7 cells slower; setup -26.5 to
    2.9 ps at SS, hold -4.7 to 0.2 ps at FF

``signoff run signoff/auburn_pte.toml -D flow=build/flow2 --only structure,electrical,slack,clocks``
then judged that database:

=================================== ============== ==============
Figure                              Run 14         Run 15
=================================== ============== ==============
pins over the slew limit at SS      204            4
worst slew at SS                    353.5 ps       322.7 ps
setup slack, func SS                +2.9 ps        +2.9 ps
hold slack, func FF                 +0.2 ps        +0.2 ps
hold slack, shift FF                -18.4 ps       -18.4 ps
structure                           fail           pass
clock-pin slew at TT                66.2 ps        66.2 ps
=================================== ============== ==============

The four pins left are driven by cells that are SLVT already, so only a larger driver
or a buffer, with new wires, can mend them. Structure passed with tap_data[31:29]
listed as reserved constant outputs. The other checks were not run on this database,
and the own checks were not run again.
