ir-2: cause of the static drop of route-6
=========================================

Sign-off's ``ir`` check on ``route-6`` read 21.7 mV (3.45%) on VDD at the
leaf clock buffer ``clkbuf_leaf_72_g_lane[1].lane_clk`` at (46.9, 62.9) um,
and 12.05 mV (1.91%) on VSS at ``clkbuf_3_2__f`` (149.9, 21.6) um, against
12.6 mV per rail. Trial ``ir-1`` had read 1.50% and 1.43% on a grid of the
same design. We traced the difference before changing the grid.

Method
------

An OpenROAD ``analyze_power_grid`` script read ``6_final.odb`` of
``route-6``, the instance powers of sign-off's power check (179.4 mW in all)
and the kit's resistances at SS. It reproduced sign-off's figures: 21.75 mV
on VDD (1.83 mV mean) and 12.05 mV on VSS (1.70 mV mean). The grid was then
written with ``write_pg_spice`` and solved node by node, and the current of
the worst cell followed back to its feed point at (29.2, 65.0) um. This
analysis is the project's own, not sign-off's; sign-off's ``ir`` check was
not run on the trial grids.

Cause
-----

pdngen cuts a core M5 strap that touches a macro halo for the full height of
the macro row. The core M5 pairs repeat every 10.8 um, VSS 0.432 um west of
VDD. At the worst point the VDD strap at x 47.684 reaches 0.164 um into the
halo of ``u_pilot1`` and ``u_pilot0`` and survives only between the two macro
rows, while its VSS partner clears the halo. The VDD rails from x 37.1 to
47.74 um below and above the mid-height band are therefore fed from the
stack at x 36.99 only, and the BUFx16f leaf buffer (35.5 uW, about 56 uA)
sits 9.9 um out on such a rail.

.. list-table::
   :header-rows: 1

   * - segment, worst VDD node back to its feed point
     - drop
     - share
   * - M1 and M2 rail, 9.9 um fed from one end
     - 17.1 mV
     - 79%
   * - M2 to M5 stack at x 36.99 um (129 uA)
     - 1.1 mV
     - 5%
   * - M5 strap
     - 0.84 mV
     - 4%
   * - VIA56
     - 0.34 mV
     - 2%
   * - M6
     - 1.65 mV
     - 8%
   * - VIA67 and M7
     - 0.7 mV
     - 3%

By superposition the clock buffer alone causes 12.9 mV of it, the other
cells of that rail zone 7.9 mV and the rest of the block 1.0 mV. VDD and VSS
differ only in which net's strap lands in a halo at each macro edge. The VSS
worst is the same effect at the east edge of ``u_estimate1``. Two-sided rail
spans read at most 7.5 mV (VDD) and 7.3 mV (VSS).

The feed points are not the cause: sign-off stretches the feed boxes that
hold no grid node to the nearest M7 node, so every feed row is fed, as in
``ir-1``. Nor are the resistances, which both analyses take from the
database. The difference to ``ir-1`` is the load. That trial analysed a
placed design without a clock tree, whose cells drew 48.7 mW with 59.5 mW in
the SRAMs. ``route-6`` draws 79.6 mW in its cells, 21.7 mW of it in the clock
tree with BUFx16f leaves, and 99.7 mW in the SRAMs.

One-sided rail lengths by macro edge, with straps every 10.8 um and every
5.4 um:

.. list-table::
   :header-rows: 1

   * - edge
     - VDD (um)
     - VSS (um)
   * - ``u_pilot`` west
     - 10.7 to 5.3
     - 0.4
   * - ``u_coef`` west
     - 10.9 to 5.5
     - 0.5
   * - ``u_coef`` east
     - 0.4
     - 10.9 to 5.5
   * - ``u_estimate5`` east
     - 9.4 to 4.0
     - 8.9 to 3.5
   * - ``u_estimate1`` east
     - 6.6 to 1.1
     - 6.2 to 0.7
   * - ``u_estimate3`` west
     - 6.2 to 0.7
     - 6.6 to 1.1
   * - ``u_pilot3`` west
     - 3.9
     - 4.3

Fix
---

The core M5 straps now repeat every 5.4 um (``flow/pdn.tcl``), as over the
SRAMs. On a copy of the ``route-6`` database with the added strap pairs, cut
at the halos as pdngen cuts them and with the existing via patterns, the same
analysis read:

.. list-table::
   :header-rows: 1

   * - rail
     - ``route-6``
     - straps every 5.4 um
   * - VDD worst
     - 21.75 mV (3.45%)
     - 9.92 mV (1.57%), at ``u_coef``
   * - VSS worst
     - 12.05 mV (1.91%)
     - 9.67 mV (1.53%), at ``u_coef``
   * - cell rows, VDD and VSS
     - 21.7, 12.05 mV
     - 9.0, 8.7 mV

The fix does not depend on where the macros stand. M6 and M7 do not change,
so the reserved tracks stay free. The M5 straps take about 11% of the core's
M5 tracks (5% before; ``grt-5`` used 13.5% of M5 for routing), and the added
M2 to M5 stacks block about six more M3 tracks under each added strap (M3 was
37% used).

A second fix, one strap per net just inside each rail end beside a macro,
read 9.95 and 9.76 mV with cell rows at 6.3 mV, but pdngen cannot place such
straps, so it would need its own via stacks and would depend on the macro
positions. It was not taken.

Not checked: the design rules, routing and timing of the new grid, which the
next layout run shows, and sign-off's own ``ir`` check on it.
