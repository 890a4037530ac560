Placement runs place-0 to place-2
=================================

Both runs take the full design (two lanes, eleven SRAMs) from synthesis
through detailed placement with ``make place`` on eight threads, and judge
timing at SS in ``func`` with scan flops, clock gates, OCV and uncertainty in,
with ideal clocks.

place-0
-------

The first placement of the real RTL missed the 5% target by a wide margin::

    wns max -296.5
    tns max -10184
    violating endpoints 233

Nearly all of it was one path of about 36 stages: the delay-spread unit's
slot counter selected a metric through the detector's read port, which
resolves the carry of its split accumulators, and the magnitude of that
metric was formed in the same cycle. The next worst, about -48 ps, were in the
detector's curvature and ranking adders.

The fix registers the raw metrics first and forms the magnitude in the next
cycle, which adds one cycle per estimated port to a step that runs behind the
filter. The detector's own adders were split further by its author before
place-1.

place-1
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - WNS (ps)
     - -296.5
     - -0.1
   * - TNS (ps)
     - -10,184
     - -0.1
   * - violating endpoints
     - 233
     - 1
   * - worst hold, ideal clocks (ps)
     - +31
     - +31
   * - synthesized cells
     - 130,811
     - 135,539
   * - utilization at floorplan
     - 52.17%
     - 51.94%

The worst remaining endpoint is ``u_port_detector/leak_low[21]`` at -0.1 ps,
followed by the detector's leak sum and correlation ring and the second tree
level of the lane multipliers, all within 15 ps. Stage times were about 5
minutes for synthesis, 3 for the floorplan, 9 for global placement and 8 for
resizing and detailed placement.

The floorplan check passed every item: utilization 51.94%, outline
311.04 x 259.20 um at 1.2:1, eleven macros in their columns in R0 or MY, 2.16 um
keep-outs with four slivers blocked, 428 pins on their sides, nothing above
M7, 810 M6 and 972 M7 reserved tracks obstructed, 19,620 scan flops and 110
clock gates with their test pins on ``scan_en``.

Not checked here: clock tree, hold with propagated clocks, routing, the fast
corner and the ``shift`` mode, which the whole sign-off run covers later.

place-2
-------

The same flow on the RTL of ``520a612`` (the delay-spread unit in its plainer
forms, the egress's reset tlast flags) met in ``func``::

    [INFO FLW-0981] Timing in func: 0.2 ps worst setup slack
    u_delay_spread/correlation_re[37]  878.9  878.7  0.2 (MET)

The ``shift`` mode, reported for the first time here, misses on one path::

    s_axis_tready (output)   131.0  155.9  -24.9 (VIOLATED)
    Startpoint: fft_rst_n (input port clocked by clk_fft)

In ``shift`` the reset synchronizers are bypassed, so ``fft_rst_n`` reaches
``s_axis_tready`` through the bypass mux and the gate that drops ready at
once on an FFT reset, inside the 131 ps that the 941 ps bound leaves beside
the 810 ps output delay. This is open; the fix belongs with the scan work.
Synthesis gave 135,643 cells and utilization at floorplan was 51.93%.
