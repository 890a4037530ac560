Cimbalom-MUD integration notes
==============================

``cimbalom_mud`` is the DMRS co-scheduled-user detector and channel estimator
of one FR1 component carrier. It is one flat hard block on the ASAP7 kit with
eleven kit SRAMs inside. The FFT abuts its west edge and sends the DMRS
resource elements on a 128-bit AXI4-Stream on ``fft_clk``. The channel
estimates leave at the east edge for the equalizer, on a 256-bit AXI4-Stream
on ``core_clk``. Port functions and packet layouts are in *Cimbalom-MUD
interface*, and the budgets are derived in *Cimbalom-MUD specification*.

We hand over a LEF abstract, Liberty timing models at SS and FF, the netlist
with and without supply connections, SPEF, the SDC of each mode and the GDS.
The block is not signed off. Its open items are listed at the end of these
notes, each with its figure.

Runs quoted
-----------

Every measured figure below names its run. Each sits in one table cell, so
the next routed run can replace it in place. Where we have no figure, the
cell says that it is not yet measured.

.. list-table::
   :header-rows: 1

   * - run
     - flow and RTL
     - what it is
   * - ``route-6``
     - flow and RTL of ``a821ac6``
     - the latest routed layout, with its ECO, fill, GDS, the whole
       ``signoff`` run, the project's checks and the hand-off views
   * - ``ir-2``
     - ``route-6`` layout with core M5 straps every 5.4 um added
     - the project's own static drop analysis, not sign-off's
   * - ``place-10``
     - flow of ``bbdf99f``, RTL of ``bc27aae``
     - the head's placement, not routed
   * - ``grt-10n``
     - flow of ``621c1be`` on ``place-10``
     - the head's core clock tree after global route, not routed
   * - model tests
     - reference model at the head
     - the model's own tests, including its two expected failures

The flow at the head differs from that of ``route-6`` in these points, so a
``route-6`` figure that depends on them will change in the next routed run:

* scan chains are cut by gated clock domain and begin and end on egress
  flops;
* core M5 straps repeat every 5.4 um (10.8 um over the cells in
  ``route-6``);
* the outline is frozen at 318.816 x 265.68 um, which ``route-6`` reached
  from a 52% start;
* the core clock tree is built to a budget by segment, and the units start
  placement in regions along the data flow;
* the egress drives ``m_axis_`` from a registered output stage (RTL of
  ``bc27aae``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 318.816 x 265.68 um, origin at the south-west corner
     - ``route-6``, frozen at the head
   * - core
     - inset 2.16 um on every side
     - ``route-6``
   * - block routing
     - signal routes on M2 to M7, cell rails on M1 and M2
     - ``route-6``
   * - left to the chip
     - M8 and M9, free of block shapes and obstructions
     - ``route-6`` abstract
   * - supply pins
     - ``VDD`` and ``VSS`` on the block's M7 strap wires, 0.032 um wide,
       full core height (y 2.16 to 263.52 um)
     - ``route-6``
   * - signal pins
     - 428, every one on M4
     - ``route-6``

Pin map of ``route-6``, by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - placed in ``route-6``
     - pitch
     - pin shape
   * - west
     - M4
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``fft_clk``, ``fft_rst_n``
     - 133
     - y 186.540 to 199.212 um
     - 0.096 um at every step
     - 0.084 x 0.024 um
   * - east
     - M4
     - ``m_axis_tdata[255:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - 259
     - y 142.284 to 175.788 um
     - 0.096 um at 211 steps, 0.192 to 0.480 um at 47
     - 0.084 x 0.024 um
   * - north
     - M4
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - x 148.236 to 227.772 um
     - 2.4 um (2.448 um at 7 steps), on M5 tracks
     - 0.048 x 0.288 um
   * - south
     - M4
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 167.532 um (``core_clk``) and 208.476 um (``core_rst_n``)
     - 40.944 um
     - 0.048 x 0.288 um

The west pins are held to the middle half of the west edge (y 66.42 to
199.26 um) and the east pins to the east edge. Within those, the pin placer
chooses each position and interleaves the bits, so the LEF abstract is the
reference for every pin and the next run can move them. The north and south
pins are spread over the lane column. Each reaches 0.288 um into the die,
because a square pin on the edge leaves the router no legal via.

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver. The loads are 4 fF
on ``s_axis_``, because the FFT abuts the block, and 8 fF on every other
port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port, edge
     - source
     - period in ``func``
     - period in ``shift``
     - clocks
   * - ``clk_core``
     - ``core_clk``, south
     - core clock, 1.0625 GHz
     - 941 ps
     - 10 ns
     - every register but the FIFO write side, and the SRAMs
   * - ``clk_fft``
     - ``fft_clk``, west
     - FFT side clock, 491.52 MHz
     - 2,034.5 ps
     - 10 ns
     - the FIFO write side

The two clocks are asynchronous, and the chip needs no phase or frequency
relation between them. Only the ingress FIFO's Gray pointers, each reset
state and the FIFO words cross between them. The pointers and the reset
states pass through two-flop synchronizers, and the words are read only once
the synchronized write pointer shows them written. Every crossing is
bounded by a maximum delay of one core period (941 ps) with clock latency
ignored, in both directions, and has no hold check. The crossing check of
the whole ``signoff`` run passes on ``route-6``.

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV on cells and
wires and 10% on the SRAMs, whose only view is typical.

Port budgets count from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, maximum and minimum
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk_fft``
     - 810 ps and 0 ps input
   * - ``s_axis_tready``
     - ``clk_fft``
     - 810 ps and 0 ps output
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk_core``
     - 425 ps and 0 ps output
   * - ``m_axis_tready``
     - ``clk_core``
     - 425 ps and 0 ps input
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - 4 ns of the 10 ns period in ``shift``, 40% of the clock's period in
       ``func``
   * - ``core_rst_n``, ``fft_rst_n``
     - asynchronous
     - 941 ps to every register they reach, no hold check
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0 in ``func`` and at 1 in ``shift``

The Liberty models carry the block's insertion delay in their arcs, so the
chip balances its clocks to the models and not to the pins. Measured clock
figures at SS unless noted:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``route-6``, routed, extracted wires read back
     - head's tree, ``grt-10n``, after global route
   * - ``clk_core`` insertion, min, mean, max
     - 350 ps
     - 439.5, 505.6, 643.1 ps
     - 436.9, 468.4, 517.5 ps
   * - ``clk_core`` skew at SS
     - 80 ps
     - 203.7 ps
     - 80.5 ps
   * - ``clk_core`` skew at FF
     - 80 ps
     - not yet measured with the wires read back
     - 64.2 ps
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - +54.7 ps (``u_coef``) to -34.5 ps (``u_estimate2``), four of eleven
       behind
     - 11.9 to 27.1 ps
   * - ``clk_core`` port registers from the mean arrival
     - 47.05 ps
     - 80.8 ps (5 of 1,060)
     - not yet measured
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - not yet measured with the wires read back
     - not yet measured
   * - clock trunk on M5 to M7
     - 95% of its length
     - 93.00% of 16,111.7 um
     - 99.30% on the global-route guides, which leave out pin access

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - port, edge
     - asserted
     - released
     - minimum low time
   * - ``core_rst_n``, low active
     - south
     - asynchronously
     - through a two-stage ``reset_sync`` on ``clk_core``
     - 16 ``fft_clk`` cycles (32.6 ns, 35 ``core_clk`` cycles)
   * - ``fft_rst_n``, low active
     - west
     - asynchronously
     - through a two-stage ``reset_sync`` on ``clk_fft``
     - 16 ``fft_clk`` cycles (32.6 ns)

A shorter pulse is not supported. The minimum covers the other domain's
synchronizer, the four-cycle delay before the FIFO write pointer clears and
the deepest core pipeline. The two resets may come in any order. A core
reset drops every block in flight and cuts the output packet being sent
without ``tlast``, and ``s_axis_tready`` stays low until both sides are out
of reset and agree (*Cimbalom-MUD interface*, Where requests meet). With
``test_mode`` at 1 both synchronizers are bypassed. Every other flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one.

Scan chains
-----------

The block has 16 full-scan chains of ``SDFH`` flops, stitched by location.
No chain crosses a clock domain, so there are no lockup latches. In shift,
``scan_en`` and ``test_mode`` are held at 1, every clock gate passes the clock
and the reset synchronizers are bypassed. Both clocks shift at 10 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in ``route-6``
     - ``scan_out`` against ``scan_in`` in ``route-6``
   * - 0, 2, 4, 6, 8, 10, 12
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,326 each
     - true
   * - 1, 3, 5, 7, 9, 11, 13
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,325 each
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_fft``
     - 532
     - true
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fft``
     - 531
     - inverted
   * - all
     -
     -
     - 19,620
     -

Each ``SDFH`` flop has only an inverting output, so a chain inverts the
shifted bit once per flop, and a chain of odd length delivers its pattern
inverted. Shift through all 16 chains passes in simulation of the
``route-6`` netlist.

The head's chains are cut gated domain by gated domain, and every
``clk_core`` chain begins and ends on an egress flop beside the chain's pins
(*Cimbalom-MUD specification*, Test). The specification gives the same
counts for them, but their lengths and end polarities have not yet been
measured on a routed layout.

Top-level grid
--------------

The block's supply pins are its M7 wires. The chip grid crosses the block on
M8 and feeds it wherever an M8 strap crosses an M7 wire of the same net.
Below M8 the grid is the block's own, with M7 and M6 groups of 0.032 um wires
on free tracks, 0.216 um M5 straps and M1 and M2 rails.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - chip M8 straps
     - one VDD and one VSS strap in every 20 um of height, the VDD strap
       5 um and the VSS strap 15 um into each period, counted from the
       block's south edge
     - feed points of ``route-6``
   * - feed-point rows
     - 13 per net (VDD at y 5 to 245 um, VSS at y 15 to 255 um)
     - ``route-6``
   * - feed points
     - 5,135 on VDD and 5,122 on VSS
     - ``route-6``
   * - block M7 wires (supply pins)
     - 395 on VDD and 394 on VSS, in groups of eight gaps every 6.4 um, VDD
       on the first and VSS on the third free track of each gap
     - ``route-6``
   * - block M6 wires
     - 164 a net, in groups of four gaps every 6.4 um
     - ``route-6``
   * - block M5 straps
     - 0.216 um, every 10.8 um over the cells and every 5.4 um over each SRAM
     - ``route-6`` (every 5.4 um over the cells too at the head)
   * - block's drop limit
     - 2% of 0.63 V (12.6 mV) per rail at SS, measured from the feed points,
       with 4 mW in each 256x128 SRAM, 7 mW in each 256x256 and 1.5 mW in the
       128x64 (59.5 mW in all)
     - limit
   * - chip's share above the feed points
     - the chip's own budget from its bumps down to the M8 straps, which
       comes on top of the block's 12.6 mV. The block takes none of it and
       sets no figure for it.
     - not yet measured
   * - static drop, sign-off
     - 3.45% (21.7 mV) on VDD, 1.91% (12.05 mV) on VSS
     - whole ``signoff`` run of ``route-6``
   * - static drop, core M5 straps every 5.4 um
     - 1.57% (9.92 mV) on VDD, 1.53% (9.67 mV) on VSS
     - ``ir-2``, not yet routed or signed off

A chip grid at another offset moves the feed points along the M7 wires, and
the drop analysis then has to be run again. The feed-point coordinates are
kept with the sign-off configuration and are regenerated from each final
database.

Reserved tracks
---------------

Every fifth M6 and M7 track, counted from the platform's track origin, is
kept free of block shapes over the whole die. The chip routes its nets that
cross the block on these tracks. The block's M6 and M7 strap wires sit on the
tracks between them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - reserved track centres
     - tracks
     - clear in ``route-6``
   * - M6
     - horizontal
     - y = 0.016 + 0.320 k um
     - 831
     - 831 of 831
   * - M7
     - vertical
     - x = 0.016 + 0.320 k um
     - 997
     - 997 of 997

Clearance is measured from every block shape to a minimum-width wire
(0.032 um) on each reserved track, at 0.032 um spacing. A strap wider than
the minimum does not fit between two reserved tracks, which is why the M6 and
M7 straps are groups of single wires.

The ``route-6`` abstract obstructs M1 to M7 over the whole outline, reserved
tracks included, so a router that reads only the abstract will not use them.
Until an abstract that opens them is written, the chip has to place its
crossing nets on these tracks itself.

Power
-----

Power of one copy at SS, from the workload's own activity on the final
netlist with extracted parasitics. Full load is the workload's window from
the first block of the first occasion to the last estimate of the carrier.
Idle is the time between DMRS occasions with both clocks running.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - standard cells at full load
     - 78.01 mW
     - ``route-6``
   * - standard cells at idle
     - 8.03 mW, of which 5.83 mW leakage
     - ``route-6``
   * - idle against full load (limit 15%)
     - 10.30%
     - ``route-6``
   * - SRAMs at full load and at idle, same activity
     - 32.93 mW and 32.86 mW
     - ``route-6``
   * - sign-off power check, full load
     - 79.6 mW in the cells (21.7 mW of it in the clock tree), 99.7 mW in
       the SRAMs, 179.4 mW in all
     - whole ``signoff`` run of ``route-6``
   * - power with the head's clock tree
     - not yet measured
     -

The two SRAM figures come from different methods and have not been
reconciled. The idle figure holds the SRAM read data between reads, as the
macros do. The gate-level run is two-state without delays, so glitches are
not counted. The root clock gates stop every gated unit while it is idle,
and the ingress, parser and configuration registers and the clock trees stay
active.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - LEF abstract
     - outline, 430 pins (supply pins on M7), obstructions on M1 to M7 over
       the whole outline, nothing above M7
   * - Liberty, ``func``
     - one model at SS and one at FF, each written with its own corner
       loaded alone and without the SDC's driving cell
   * - netlists
     - with and without supply connections
   * - SPEF
     - extracted from the routed database with the platform's rules
   * - SDC
     - ``func`` and ``shift``, as read
   * - GDS
     - the final layout

.. list-table::
   :header-rows: 1

   * - corner
     - where it is used
   * - SS (0.63 V, 100 C)
     - Liberty model, setup, the clock budgets, power and static drop
   * - FF
     - Liberty model, hold, clock skew at FF
   * - TT
     - hold, slew and port registers in the whole ``signoff`` run only, no
       model

The SRAMs have one typical view, read at every corner with a 10% derate, so
every SRAM timing figure is an estimate. No Liberty model is written for
``shift``. The ``route-6`` models have 575 arcs each, with a median clock to
output of 575.6 ps at SS and 371.3 ps at FF. A model written with both
corners loaded would carry the slow clock to output into the fast model and
hide hold misses at the top level, which is why each corner is written in a
session of its own.

Two copies in the modem
-----------------------

The modem carries two copies of the block, one for each FR1 component
carrier. Both are the same layout and use the same views. In each copy the
FFT abuts the west edge and the estimates leave at the east edge, and each
copy has its own clock, reset and scan ports. Every figure in these notes is
for one copy, so the chip's budgets count each of them twice.

Each copy must be placed so that the chip's M8 straps cross it 5 um (VDD) and
15 um (VSS) into each 20 um period from its south edge, and so that its M6
and M7 tracks fall on the chip's tracks. The feed points and the drop
analysis are for the block as drawn. A copy at another offset or flipped
moves them and needs the analysis again.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
     - the head
   * - ``clk_core`` insertion at SS
     - 643.1 ps
     - 350 ps
     - ``route-6``
     - 517.5 ps after global route (``grt-10n``). Three different trees have
       missed it, and every segment from the south-edge pin down is over its
       share.
   * - ``clk_core`` skew at SS
     - 203.7 ps
     - 80 ps
     - ``route-6``
     - 80.5 ps at SS and 64.2 ps at FF after global route (``grt-10n``)
   * - SRAM clocks ahead of their registers at SS
     - +54.7 to -34.5 ps
     - 0 to 40 ps
     - ``route-6``
     - 11.9 to 27.1 ps after global route (``grt-10n``)
   * - hold at SS, TT, FF
     - -4.3, -4.9, -9.2 ps, on ``u_estimate1`` write data and on scan inputs
       of lane 1 registers, in ``func`` and ``shift``
     - 0 ps
     - whole ``signoff`` run of ``route-6``
     - chains cut by gated domain, not yet routed. A routed ECO with buffer
       insertion has not completed its detailed route.
   * - setup at SS in ``func``
     - -5.3 ps, from ``m_axis_tready`` into 9 egress registers
     - 0 ps
     - whole ``signoff`` run of ``route-6``
     - registered egress output stage, not yet routed. Setup reads -30.0 ps
       after global route in the flow's mode (``grt-10n``).
   * - slew over 0.32 ns
     - 70 pins at SS, 64 at TT, 89 at FF, worst 0.378 ns at FF on a lane 1
       leaf clock buffer
     - 0 pins
     - whole ``signoff`` run of ``route-6``
     - not yet measured
   * - ``clk_core`` port registers from the mean arrival at SS
     - 80.8 ps (74.9 ps at TT, 72.3 ps at FF), on the tails of
       ``scan_out[1]`` to ``[5]``
     - 47.05 ps
     - whole ``signoff`` run of ``route-6``
     - chains end on egress flops, not yet routed
   * - clock trunk on M5 to M7
     - 93.00%
     - 95%
     - ``route-6``
     - 99.30% on global-route guides (``grt-10n``), not yet routed
   * - static drop on VDD
     - 3.45% (21.7 mV)
     - 2% (12.6 mV)
     - whole ``signoff`` run of ``route-6``
     - 1.57% with core M5 straps every 5.4 um (``ir-2``), not yet routed or
       signed off
   * - RTL of the routed layout
     - ``a821ac6``
     - the head's RTL, ``bc27aae``
     - ``route-6``
     - bench, coverage, four-state check and mutants pass on ``bc27aae``, but
       the sign-off register comparison and gate-level runs have not been run
       on it
   * - mutation survivors
     - 28 of 30 and 18 of 20 caught
     - 85% and 70%
     - ``signoff`` mutants on ``bc27aae``
     - the four survivors are proved unobservable outside CI, and the
       leak-step proof rests on Yices
   * - project report self-test
     - 9 of 10 faults caught
     - every fault
     - ``route-6``
     - its trunk case shows only once the trunk check passes
   * - hand-off views of the head
     - not yet written
     -
     -
     - the head is built only through global route

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - limitation
     - figure
     - source
   * - The noise floor comes from a three-pilot fit residual that also holds
       the channel's curvature, so it over-reads in dispersive channels.
       ``noise_min`` can only raise it.
     - floor at 1.0 to 1.3 times the true noise at 0.1 us rms and 30 dB, 11
       to 16 times at 0.4 us, about 150 times at 0.8 us
     - *Cimbalom-MUD specification*, Noise floor
   * - Expected failure of the model: a user 10 dB above the noise beside two
       serving ports at 30 dB, 0.4 us rms, is missed.
     - missed in 5 of 5 seeds, with the floor at 11.2 to 15.6 times the true
       noise
     - model tests
   * - Expected failure of the model: the floor stays within twice the true
       noise beside two serving ports at 30 dB, 0.4 us rms.
     - 11.2 to 15.7 times the true noise over 5 seeds
     - model tests
   * - The FFT side must deliver block-major order with guard RBs, remove the
       DMRS sequence and compensate the FFT window's timing offset. The
       block checks none of these.
     - a residual mean delay of 0.5 us leaks about -26.5 dB of a serving
       port into its frequency-cover partner
     - *Cimbalom-MUD interface*, FFT-side requirements
   * - SRAM timing rests on typical-only views with a 10% derate.
     - clock to output 218 ps (240 ps derated), setup and hold 50 ps
     - *Cimbalom-MUD specification*, Timing budget
   * - Cell count is close to the size limit, so any closure change to the
       RTL must stay under it.
     - 143,825 logic cells of 150,000
     - whole ``signoff`` run of ``route-6``
   * - Sign-off drc draws only part of the layout.
     - passes on 173 of 864 windows
     - whole ``signoff`` run of ``route-6``
   * - The kit's RVT fast-corner Liberty has XOR, XNOR and half-adder arcs
       that the slow-corner file lacks, so a session with both corners can
       differ from one with a single corner on paths through those cells.
     - not yet measured
     - ``route-6``
   * - A reset shorter than the minimum is not supported.
     - 16 ``fft_clk`` cycles (32.6 ns)
     - *Cimbalom-MUD interface*, Where requests meet
