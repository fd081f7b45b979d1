17 Static IR drop
=================

Sign-off of run 14 measured the drop with the block's M9 straps as the supply::

    Net              : VDD
    Worstcase IR drop: 5.83e-02 V
    Percentage drop  : 8.33 %
    Net              : VSS
    Worstcase IR drop: 2.59e-02 V
    Percentage drop  : 3.70 %

Both worst points were at u_factor_ram_lo, against the specification's 3%. Over the
cells the drop was 15 to 25 mV on both rails. The voltage files showed the cause of the
difference between the rails. The core's M7 pairs start 5.4 um from the west core edge
with VSS first, and at the east edge only the VSS strap of the last pair fitted inside
the core, right over the east SRAM column. The VDD current of u_factor_ram_lo (8.8 mA)
ran about 15 um west on four 0.288 um M6 straps to the next VDD strap. Neither rail had
an M9 strap over the east column, and the five M9 straps of each rail were 32.4 um
apart.

Fix
---

The grid was derived again from the current and the drop budget (Auburn-PTE floorplan,
power grid), for 2.5%, since the SRAM power is an estimate. M5 straps now come every
5.4 um (10.8 before), M8 and M9 every 10.8 um, so that each rail has 15 M9 pins, and the
SRAM grid has its own M7 straps of both rails every 4.32 um, placed from the macro.

Each grid was first tried on a copy of the run 13 database, with the supply wiring
rebuilt and ``analyze_power_grid`` run with sign-off's layer resistances, instance
powers and sources. The old grid gave sign-off's figures again.

============================================== ==================== ====================
Grid (run 13 block)                            VDD worst drop       VSS worst drop
============================================== ==================== ====================
run 13 grid                                    58.3 mV (8.33%)      25.9 mV (3.70%)
new grid with M5 at 10.8 um                    16.8 mV (2.40%)      16.9 mV (2.42%)
new grid                                       9.4 mV (1.35%)       8.9 mV (1.27%)
new grid, vertical straps shifted 2.16 um      13.1 mV (1.87%)      11.1 mV (1.58%)
new grid with M6 at 5.4 um                     6.6 mV (0.95%)       7.3 mV (1.04%)
============================================== ==================== ====================

M6 was left at 10.8 um, since doubling it would double the straps that the west pins
and the signals across the west column must pass, for 2.8 mV. Global routing of run 16
with the denser M5 had no overflow (21.9% of the capacity used, 20.5% in run 13).

Result
------

Sign-off of run 16, on the rebuilt block with this grid on the locked outline::

    Net VDD   Worstcase IR drop: 9.51e-03 V   Percentage drop  : 1.36 %
    Net VSS   Worstcase IR drop: 9.60e-03 V   Percentage drop  : 1.37 %

=============== ==================== ====================
Rail            Run 14               Run 16
=============== ==================== ====================
VDD             58.3 mV (8.33%)      9.5 mV (1.36%)
VSS             25.9 mV (3.70%)      9.6 mV (1.37%)
=============== ==================== ====================

The VDD maps before and after (flow/drop_map.py on sign-off's voltage files) are
ir-drop-before.png (run 14) and ir-drop-after.png (run 16). The worst VDD point of run
16 lies among the cells west of u_factor_ram_hi (137.9, 132.0 um), no longer at an
SRAM. The SRAM power is still sign-off's estimate of 6.16 mW per macro.
