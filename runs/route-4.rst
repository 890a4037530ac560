Routing run route-4
===================

route-4 is the first detailed route of the full design that finished. It
routed the global route of grt-3 (flow of ``f9a3426``, rebuilt at
``75ba0dc``) with 10 threads and jemalloc.

First attempt
-------------

The first start was stopped by the kernel in the second iteration::

    Out of memory: Killed process 29176 (openroad.bin) total-vm:58089924kB, anon-rss:45316628kB

The router alone had reached 45.3 GB, and a 4 GB dry run of the ECO script
beside it took the rest. The machine has no swap, so a 16 GB swap file was
added for the second start and nothing else large ran beside the router's
first two iterations. Swap was not used.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 54,126
   * - 1
     - 8,662
   * - 2
     - 6,364
   * - 3
     - 291
   * - 4
     - 19
   * - 5
     - 0

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:18:47, elapsed time = 01:25:46, memory = 5633.59 (MB), peak = 45835.98 (MB)
    Total wire length = 1356934 um.
    Total number of vias = 1768331.
    [INFO ANT-0002] Found 0 net violations.

The first two iterations peaked near 46 GB each; the later ones stayed under
10 GB.

Timing after routing
--------------------

Extracted with the platform's rules, the routed database had (flow mode, both
corners)::

    [INFO FLW-0960] Before the ECO: setup -12.1 ps, hold -10.7 ps.

Setup failed on 42 endpoints at SS, in the egress output register (paths from
``m_axis_tready``), the detector's correlation registers and lane 1. Hold
failed at FF on 123 write-data inputs of two SRAMs (``u_pilot1``,
``u_estimate1``), whose routed clocks lead their registers by more than the
global route had shown. In ``shift`` setup had 186.6 ps and hold 10.5 ps to
spare.

ECO
---

The resizer's own repair could not run on the routed database. Without
incremental global routing it crashed in its first move; with it, it stopped
on a net it could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[1\].u_mmse_lane/_30486_/Y' ...

``flow/eco.tcl`` therefore only swaps cells between the LVT, RVT and SLVT
flavours, which share footprint and pins, so no wire changes. Every cell of a
failing setup path goes to SLVT; for a failing hold path, the cell nearest the
endpoint that keeps 20 ps of setup slack goes one flavour slower. A first
version read the paths' cells while swapping and crashed the timer, since a
swap rebuilds the graph under the paths; the cells are now read first.

The ECO run of ``7f3b186``::

    [INFO FLW-0963] Setup round 1: 98 cells to SLVT, worst setup 0.2 ps.
    [INFO FLW-0964] Hold round 1: 21 cells one flavour slower, worst hold -10.7 ps.
    [INFO FLW-0965] After the ECO: setup 0.2 ps, hold -10.7 ps, 98 setup and 21 hold swaps.

The worst hold path runs from a register through its hold buffer and one
inverter, both already RVT, to the SRAM, whose clock arrives 41 ps after the
register's at FF::

    285.6   clock network delay (propagated)
    315.8 ^ u_despreader/write_word[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    330.6 ^ u_despreader/hold34993/Y (BUFx2_ASAP7_75t_R)
    339.5 v u_despreader/_11434_/Y (INVx3_ASAP7_75t_R)
    358.9 v u_pilot1/u_ram/wd_in[5] (fakeram_256x128)
    326.7   clock network delay (propagated) at the SRAM
     50.0   library hold time
    -10.7   slack (VIOLATED)

Mending these needs a delay cell on each input, which means placement and
routing changes that the resizer could not make here. They stay open.

Sign-off of the layout
----------------------

The whole ``signoff`` run of this layout (``build/signoff/cimbalom_mud``)
passed setup at every mode and corner, and hold failed only on SRAM write
data::

    fail hold/func/FF: -0.01069 ns (at least 0), u_despreader/write_word[5]$_DFFE_PP_/QN to u_pilot1/u_ram/wd_in[5]; 230 of 41474 endpoints miss

Antenna, structure, equivalence of the synthesized and final netlists, the
final netlist's gate-level runs, the grid, crossings, placement, power,
parasitics, corners, constraints and macros now pass, and their pending rows
were removed. Open with figures of this layout::

    OPEN  ir     fail drop/VDD: 2.4265 % (at most 2), 15.3 mV at u_coef/u_ram
                 fail drop/VSS: 4.5354 % (at most 2), 28.6 mV at u_coef/u_ram
    OPEN  drc    fail rule/V1.M2.EN.2: 48905 of 'enclosure of V1 by M2 on one side : 5nm'
                 fail rule/M3.S.6: 3648 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    OPEN  clocks fail slew/func/TT: 115.83 ps (at most 60); 9 of 19624 pins over
    OPEN  lvs    fail gds/wires: 20 wires, vias or pins of the database are missing from the GDS

The DRC markers and the sign-off router check's corner-spacing violations
were not reported by the flow's router; their cause (the router's rules
against the deck's) is not yet studied.

The project's checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains
     - pass; its self-test passes after the bypass fix
   * - four-state reset
     - pass
   * - idle against full load
     - 10.62% (idle power on the final netlist with extracted parasitics)
   * - SLVT share
     - 23.49% of 165,779 cells
   * - padding, reserved tracks
     - pass
   * - clock trunk
     - 95.74%, but fails on five dangling SRAM delay buffers
   * - clk_core insertion, skew at SS
     - 401.3 ps, 159.1 ps (fail)
   * - clk_core skew at FF
     - 92.5 ps (fail)
   * - clk_fft insertion, skew at SS
     - 192.1 ps, 7.9 ps
