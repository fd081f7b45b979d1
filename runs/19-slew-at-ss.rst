19 Slew at SS
=============

Sign-off of run 14 found 204 pins over Liberty's 320 ps at SS (worst 353.5 ps), in both
modes. The flow's own count on run 13 had grown at every step after placement::

    place 60, tree 65, global route 78, detailed route 204 pins over the limit

repair_design fixed each step's misses to the limit exactly, with the parasitics of that
step, and the extracted wires of the routed block are longer and more capacitive than
the estimates. Nothing repaired slew after routing, where the flavour swaps of run 15
brought the count to 4 (drivers that were SLVT already). One of the nets was a NAND2x1
with 15 loads in the seed table decode of the reciprocal square root (235.9 ps).

Fix
---

repair_design now keeps 20% of the slew and load limits in hand (-slew_margin 20
-cap_margin 20) after placement, after the tree and at global route, so that the routed
wires have room. No fanout bound was added to synthesis: Yosys's abc has none, and the
margin covers the case above. The routed ECO keeps its slew step for what is left.

============================ ============ ============
Pins over the limit at SS    Run 13       Run 16
============================ ============ ============
placement                    60           4
clock tree                   65           4
global route                 78           4
detailed route               204          0
sign-off                     204 (run 14) 0 (electrical passed, 13 of 13 items)
============================ ============ ============

The four pins left before routing are the loads of test_mode, which both modes hold
constant; repair does not buffer a net under case analysis. The routed ECO of run 16
found no pin over the limit, and sign-off's electrical check passed in both modes.
