ir-1: static drop of the power grid on the placed database
==========================================================

The whole ``signoff`` run of ``route-4`` measured a static drop of 2.43% on
VDD and 4.54% on VSS (28.6 mV at the coefficient SRAM ``u_coef``) against
the specification's 2% per rail. We compared grid variants with OpenROAD's
own grid analysis (``analyze_power_grid``) on a copy of ``3_5_place_dp.odb``
of run ``place-6`` (flow of ``637b9b9``), at SS, with the feed points that
``flow/feed_points.tcl`` finds on that database. Each SRAM's power was set to
the specification's figure in place of the power that OpenSTA computes from
its Liberty view (about 3.0 mW each), so the SRAMs drew 59.5 mW in all, which
the analysis total confirmed. The grid was rebuilt on the copy for each
variant; nothing of it is in the flow yet.

Setup
-----

* Feed points are given as 0.032 x 0.72 um M7 pins. With 32 x 32 nm pins the
  analysis dropped six of the thirteen VSS feed rows without a message,
  because a pin that holds no grid node is ignored. Runs with small pins were
  discarded.
* Cell power comes from OpenSTA's default activity with placement
  parasitics and no clock tree (59.2 mW of cells against 76.6 mW at full load
  in ``signoff``). Cells add under 0.3 mV at ``u_coef``.

Baseline
--------

.. list-table::
   :header-rows: 1

   * - rail
     - grid analysis, ``place-6``
     - ``signoff``, ``route-4``
   * - VDD
     - 20.6 mV (3.26%) at ``u_coef``
     - 15.3 mV (2.43%)
   * - VSS
     - 24.3 mV (3.86%) at ``u_coef``
     - 28.6 mV (4.54%) at ``u_coef``

The die of ``place-6`` is 2.2 um lower than that of ``route-4``, so the last
feed rows below the north edge moved (VDD from 0.7 to 18.5 um below the core
edge, VSS from 10.7 to 8.5 um), which explains most of the difference between
the two columns. The worst cells read 13.5 to 14 mV, next to ``u_pilot0`` and
``u_pilot1``.

Cause
-----

The core has one M5 strap pair every 10.8 um, so the 16.72 um wide SRAMs
(``u_coef``, ``u_pilot0``, ``u_pilot1``) are crossed by one strap per net.
Each macro's whole current then rises through that strap into a few
minimum-width M6 rows and single-cut M6 to M7 vias, and runs along
minimum-width M7 to feed rows 20 um apart. The share of each layer in the
loss around ``u_coef`` on VSS, from the analysis's branch currents:

.. list-table::
   :header-rows: 1

   * - layer or via
     - share
   * - M7
     - 33%
   * - M6
     - 32%
   * - M5
     - 16%
   * - M5 to M6 vias
     - 12%
   * - M6 to M7 vias
     - 3%
   * - M4 to M5 vias
     - 2%
   * - M1, M2 and the M2 to M5 stacks
     - 2%

VSS is worse than VDD at ``u_coef`` because its M5 strap lies under no VSS
M7 wire (the nearest is 0.18 um beyond the strap's edge), while the VDD strap
lies under a VDD wire. The 10.8 um strap pitch is out of step with the 6.4 um
M7 groups, so the aligned net changes from strap to strap. In the ``route-4``
layout the VSS feed rows also started 12.8 um from the south edge, where all
eleven SRAMs sit, against 2.8 um for VDD; that case was reasoned, not run.

Variants
--------

Tracks are counted in the core, reserved tracks aside.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
     - M5 tracks
     - M6 tracks
     - M7 tracks
   * - grid of ``637b9b9``: M5 every 10.8 um, M6 groups of two gaps, M7 of four
     - 20.6 mV
     - 24.3 mV
     - 5.3%
     - 5.0%
     - 10.1%
   * - M6 groups of four gaps
     - not run
     - 16.8 mV
     - 5.3%
     - 10.0%
     - 10.1%
   * - M5 every 5.4 um over each SRAM, M6 groups of four gaps, M7 of eight
     - 9.4 mV (1.50%)
     - 9.0 mV (1.43%)
     - 9.8%
     - 10.0%
     - 20.1%

With the last variant the other SRAMs read 2.9 to 4.7 mV and the worst cell
7.1 mV on VSS and 8.3 mV on VDD. After a grid rebuild the copy lost its
placement parasitics and cell power fell to 48.7 mW, so cell figures of the
variants may read up to a fifth low; the SRAM figures do not depend on it.

Global route of ``grt-4`` uses 2.1% of M7 and 16.9% of M6, so the doubled M6
and M7 groups leave ample room. The variant's DRC, via rules on the short
SRAM straps and routing have not been checked, and the SRAM straps alone or
the M7 change alone were not run. The change is for the next rebuild from the
floorplan:

* ``flow/pdn.tcl``: an M5 stripe in the SRAM grid,
  ``add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.216 -pitch 5.4 -offset 2.7``;
* ``flow/pdn_straps.tcl``: ``group_gaps {M6 4 M7 8}``, with a guard for a
  last group that runs past the last track.
