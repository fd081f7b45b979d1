24 Clock gate ECO
=================

Run 23 ended in SIGNOFF OPEN on one hold miss of 0.109 ps at FF, from scan_in[7] into
u_regs.shadow_pivot_floor[26], the first register of chain 7. The flavour ECO had
slowed the port buffer to RVT, the only cell on the path, and had nothing left to
swap::

    hold round 1: 26 register inputs under the target, 26 cells one flavour slower, hold WNS -3.8 ps
    hold round 2: 7 register inputs under the target, 0 cells one flavour slower, hold WNS -3.8 ps

The register is clocked through the shadow clock gate (u_regs.u_shadow_gate.u_icg, an
LVT ICGx2), 39 ps after the mean mgmt_clk arrival that the port budget counts from.

Fix
---

After its hold rounds, the ECO now finds, for each register input still under its
hold target of 5 ps at FF, the clock gate that clocks the register, and swaps the gate
to SLVT. An SLVT gate has the same layout, so no wire moves. Every register behind the
gate is then clocked earlier, so the swap is undone if the worst setup at SS or the
worst hold at FF of the session gets worse. On run 23's routed database::

    clock gates to SLVT: 1 of 1, hold WNS -2.1 ps, setup WNS 1.6 ps
    flavour ECO: 0 cells to SLVT for setup, 0 for slew, 26 cells slower; setup 1.6 to 1.6 ps at SS, hold -7.6 to -2.1 ps at FF

The flow's session times scan_en free and reads the port budget a few picoseconds
differently from sign-off's shift mode, so its -2.1 ps is not sign-off's figure.

The run
-------

Run 24 is run 23's routed database (9_route.odb and its SPEF, the flow of 836c163)
taken through the ECO, final and stream stages of d5cdf06 in a clean clone, with run
23's earlier build files beside it. ``make signoff-checks`` then ran the sign-off
command with ``--record`` and the project's own checks on it. It was not one
``make signoff`` from an empty build folder.

``signoff run signoff/auburn_pte.toml -j 7 --record`` took 61 minutes::

    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold/func/FF pass 0.000631 ns (at least 0), scan_in[1] to u_engine.u_back_accumulator.chain_value[2][2]/SI
    hold/func/TT pass 0.005491 ns (at least 0), scan_in[7] to u_regs.shadow_pivot_floor[26]/SI

=============================== ====================== ======================
Figure                          Run 23                 Run 24
=============================== ====================== ======================
hold at FF, both modes          -0.109 ps              +0.631 ps
hold at TT, both modes          +2.857 ps              +5.491 ps
hold at SS, both modes          +6.045 ps              +10.457 ps
setup at SS                     +1.606 ps              +1.606 ps
verdict                         SIGNOFF OPEN           SIGNOFF PASS
=============================== ====================== ======================

Every other figure of runs/signoff.csv is the same in both runs. The hold margin at FF
is 0.6 ps, from scan_in[1] into the first register of chain 1, which leaves little room for the
top's clock tree.

The project's own checks on run 24's database all passed, and each failing
demonstration failed as it should: the scan shift simulation (8 chains, 16,026 scan
flops, 16,826 bits, none wrong), the four-state simulation of the RTL and the final
netlist, the layout check (utilization 54.30%, clk latest 318.7 ps at SS, register
clock pins 47.4 ps at TT at worst, SLVT 6.55%), the stage balance report (mul_s1 29.7,
mul_s2 9.6, rsqrt_s1 15.6, rsqrt_s2 16.1, rsqrt_s3 31.5, rsqrt_s4 103.7 ps, band 0 to
177.6 ps) and the lane sink report (10,404 registers, at most 24 sinks, 300 at 24).
