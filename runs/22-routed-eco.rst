22 Routed ECO by resizing and buffers
=====================================

The first routed ECO (run 13) repaired with the resizer, 705 hold buffers and two
clones, then took up the wires of the 1,927 nets on new, resized or moved cells and
routed again incrementally. Its detailed routing pass reported 1,225,343 markers at 30%
and had grown to 42.7 GB of the machine's 47 GB when it was stopped::

    Completing 30% with 1225343 violations.
    elapsed time = 00:08:53, memory = 42668.58 (MB).

The script that ran it is in the history of flow/eco.tcl (5219b06 and before). Read
against the kit's notes on routed ECOs, three parts of its sequence stand out.

- ``global_route -start_incremental`` ran in a new session after read_db, with no
  global routing in memory, so the guides it left for the unchanged nets were those of a
  new global route and not the ones the wires followed. The router then treated every
  net whose wires left its new guides as needing repair.
- detailed_placement ran with every cell free, so the legalizer moved neighbours of the
  new buffers. The script did take up the wires of moved cells, but every move also
  leaves the old wires of the untouched nets next to them as obstacles.
- Fill was not in the database at that point, so it was not the cause.

No second attempt was run. The sequence to try is the one the kit's notes give: mark
every existing cell LOCKED before detailed_placement and PLACED after it, so that only
new and resized cells move; take up the wires of every net whose pins changed or moved;
keep the global route of the routed database (write the guides in the routing stage
with -save_guide_updates, which flow/route.tcl does, and read them back instead of
routing globally again); then route. Until it has been tried, the routed ECO swaps
threshold voltage flavours only, which moves no wire, and in run 16 it also holds hold
at FF to 5 ps.

Trial on run 16
---------------

A first trial of that sequence ran on a copy of run 16's routed ECO database (outside the
flow, by hand): every placed cell LOCKED, the BUFx24 of leaf 10 of the rsqrt gated clock
(5 loads, the 60.3 ps pins of runs/20) split in two with a twin at the centroid of its far
loads, detailed_placement, the cells PLACED again, the wires of the three changed nets
taken up between ``global_route -start_incremental`` and ``-end_incremental``, then
detailed_route on twelve threads::

    split clkbuf_leaf_10_u_engine.u_rsqrt.gated_clk: 3 loads kept, 2 to clkbuf_leaf_10_u_engine.u_rsqrt.gated_clk_eco
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 106 violations.
        elapsed time = 00:04:23, memory = 38742.77 (MB).

The first pass left 113 markers against run 13's 1,225,343 at 30%, so locking the cells
and rerouting only the changed nets keeps the router's work small. Each pass still
walks the whole die, about 13 minutes and 38 GB on twelve threads, and the second pass still had 103 markers at
80%. The trial was stopped there at the end of the working session, before it
converged, so the routed result and its clock slew were not measured.
