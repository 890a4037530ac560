route-6: rebuild with the grid of ir-1
======================================

Runs ``place-7``, ``cts-5``, ``grt-5`` and ``route-6`` are one build from
synthesis of ``a821ac6`` (``make place``, ``cts`` and ``grt`` at eight
threads, ``route`` at ten, then ``eco`` and ``finish``). The only change
to the flow of ``route-5`` is the power grid of trial ``ir-1``: M5 straps
every 5.4 um over each SRAM, and M6 and M7 strap groups of four and eight
gaps in place of two and four. The floorplan's grid then has 164 M6 and
395 M7 wires a net, and the floorplan check passes with all 831 M6 and 997
M7 reserved tracks clear.

Stage times, with nothing else of size on the machine until the tree
stage::

    synthesis 6 min, floorplan 4, global placement 24, resize 4,
    detailed placement 7, clock trees and repair 20, global route and
    repair 34

Placement and clock tree
------------------------

Placement ended at -0.1 ps (2 endpoints) in ``func``, as ``place-6`` did
(+0.4 ps). The SRAM clock loop of ``flow/cts_post.tcl`` again did not
settle. Its last round moved four branches and was not measured again::

    [INFO FLW-0948] Round 9: u_estimate2/u_ram clock 81.7 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_estimate4/u_ram clock -59.9 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot0/u_ram clock 54.6 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot2/u_ram clock -46.0 ps ahead of its registers.
    [INFO FLW-0949] 1968 hold cells in front of SRAM inputs.

After the tree's repair (11,938 hold buffers) the worst setup path in
``func`` with placement parasitics was -78.1 ps, into the egress registers
(410 endpoints, -5.47 ns), against -97.5 ps in ``cts-4``.

Global route
------------

Global route ended with no overflow (M2 38.9%, M3 37.0%, M6 18.4% and M7
2.5% of their resources; 16.9% and 2.1% on M6 and M7 with the old grid).
Repair took setup to -1.5 ps (one endpoint) and then added 1,079 hold
buffers, after which the stage's report read -5.35 ps (-0.028 ns).
