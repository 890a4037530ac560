Cimbalom-MUD integration notes
==============================

``cimbalom_mud`` is the DMRS co-scheduled-user detector and channel estimator
of one FR1 component carrier. It is one flat hard block on the ASAP7 kit with
eleven kit SRAMs inside. The FFT abuts its west edge and sends the DMRS
resource elements on a 128-bit AXI4-Stream on ``fft_clk``. The channel
estimates leave at the east edge for the equalizer, on a 256-bit AXI4-Stream
on ``core_clk``. Port functions and packet layouts are in *Cimbalom-MUD
interface*, and the budgets are derived in *Cimbalom-MUD specification*.

We hand over a LEF abstract with the reserved M6 and M7 tracks left open,
Liberty timing models at SS, TT and FF, netlists with and without physical
cells, SPEF for each corner, a self-contained SDC for each mode, the GDS and
the routed database. A manifest lists every file with its checksum and the
commit it was written from. The block is not signed off. Its open items are
listed at the end of these notes, each with its figure.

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
   * - ``route-13``
     - flow of ``7089111``, RTL of ``bc27aae``
     - release 1.0: every stage from synthesis to GDS built by ``make
       signoff`` on a clean checkout, with the whole ``signoff`` run, the
       project's reports and the hand-off views
   * - ``route-11``
     - flow of ``9bc0d9a``, RTL of ``bc27aae``
     - the signed-off layout before the release, built in stages; quoted
       only for comparisons
   * - ``route-10``
     - flow of ``4f66f6e``, RTL of ``bc27aae``
     - the routed layout that ``route-11`` starts from, quoted where no
       later stage can change a figure (pins, grid, outline, reserved
       tracks)
   * - ``route-6``
     - flow and RTL of ``a821ac6``
     - an earlier routed layout, quoted only where neither has a figure
   * - model tests
     - reference model at the head
     - the model's own tests, including its two expected failures

``route-13`` is built by the flow at the head. Its floorplan, pins and
grid are those of ``route-10``, since the floorplan stage is the same and
keeps the frozen outline; its routed ECO adds and resizes cells in free rows
and routes the changed nets again and moves no placed cell, pin or grid
shape. So the pin map, the grid and the reserved tracks measured on
``route-10`` hold for ``route-13``, whose hand-off check reads the same
pins, supply shapes and open tracks.

The ``route-6`` figures still quoted come from an older flow, so they can
change once measured on ``route-10``. That flow differs in these points:

* the builder's core clock tree, where ``route-10`` has a tree built to a
  budget by segment;
* units placed without regions, where ``route-10`` starts them in regions
  along the data flow;
* scan chains stitched by location alone, where ``route-10`` cuts them by
  gated domain and begins and ends them on egress flops;
* core M5 straps every 10.8 um over the cells (every 5.4 um in
  ``route-10``);
* the egress without its registered output stage, which ``route-10`` has
  (RTL of ``bc27aae``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 318.816 x 265.68 um, origin at the south-west corner
     - ``route-10``
   * - core
     - inset 2.16 um on every side
     - ``route-10``
   * - block routing
     - signal routes on M2 to M7, cell rails on M1 and M2
     - ``route-10``
   * - left to the chip
     - M8 and M9, free of block shapes and obstructions
     - ``route-10`` layout, ``route-6`` abstract
   * - supply pins
     - ``VDD`` and ``VSS`` on the block's M7 strap wires, 0.032 um wide,
       full core height (y 2.16 to 263.52 um)
     - ``route-10``
   * - signal pins
     - 428, every one on M4
     - ``route-10``

Pin map of ``route-10``, by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - placed in ``route-10``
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
     - y 159.372 to 228.396 um
     - 0.096 um at 160 steps, 0.192 to 1.344 um at 98
     - 0.084 x 0.024 um
   * - north
     - M4
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - x 164.124 to 235.068 um
     - 2.16 um (2.112 um at 7 steps), on M5 tracks
     - 0.048 x 0.288 um
   * - south
     - M4
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 181.308 um (``core_clk``) and 217.884 um (``core_rst_n``)
     - 36.576 um
     - 0.048 x 0.288 um

The west pins are held to the middle half of the west edge (y 66.42 to
199.26 um) and the east pins to the east edge. Within those, the pin placer
chooses each position and interleaves the bits, so every run can move them
and the abstract of the delivered run is the reference for every pin.
``route-10`` uses the same west span as ``route-6`` with the bits in another
order, and its east, north and south pins lie elsewhere. The north and south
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
the whole ``signoff`` run passes on ``route-13``.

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

With these constraints the whole ``signoff`` run of ``route-13`` meets setup
at SS in ``func`` by 6.1 ps and hold at FF by 4.9 ps.

The Liberty models carry the block's insertion delay in their arcs, so the
chip balances its clocks to the models and not to the pins. The figures below
are measured on the final database of ``route-13`` with the extracted wires
read back. The port register figures come from the clock check of the whole
``signoff`` run, the others from the project's clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``route-13`` at SS
     - ``route-13`` at FF
   * - ``clk_core`` insertion, min, mean, max
     - 350 ps at SS
     - 427.2, 451.1, 501.5 ps
     - 274.5, 291.5, 335.7 ps
   * - ``clk_core`` skew, SRAMs included
     - 80 ps
     - 74.3 ps
     - 61.2 ps
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - 11.3 to 30.8 ps, every SRAM
     - 2.3 to 23.8 ps
   * - ``clk_core`` port registers from the mean arrival
     - 47.05 ps
     - 19.9 ps
     - 16.1 ps
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - 257.9 ps, 14.8 ps
     - 149.3 ps, 11.0 ps
   * - clock trunk on M5 to M7
     - 95% of its length
     - 92.40% of 14,676.5 um over 618 nets
     -

Skew, the SRAM leads and the port registers meet their targets. The
``clk_core`` insertion stays 151.4 ps over its target, because every segment
of the tree, from the south-edge pin through the feed and the lines to the
gates down to the four levels, is over its share (*Cimbalom-MUD
specification*, Clocks).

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

The block has 16 full-scan chains of ``SDFH`` flops. The flops of each clock
are taken gated domain by gated domain and stitched by location, and every
``clk_core`` chain begins and ends on an egress flop beside the chain's pins
(*Cimbalom-MUD specification*, Test). No chain crosses a clock domain, so
there are no lockup latches. In shift, ``scan_en`` and ``test_mode`` are held
at 1, every clock gate passes the clock and the reset synchronizers are
bypassed. Both clocks shift at 10 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in ``route-10``
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5, 7, 8, 9, 11, 12
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,326 each
     - true
   * - 3, 6, 10, 13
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
     - 19,623
     -

Each ``SDFH`` flop has only an inverting output, so a chain inverts the
shifted bit once per flop, and a chain of odd length delivers its pattern
inverted. The counts are those the flow reported when it stitched the
placement that ``route-10`` was built from, and the polarities follow from
them. Shift through all 16 chains passed in simulation of the ``route-13``
final netlist (``make scan-sim``), with the same lengths and polarities.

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
     - feed points of ``route-6``, used unchanged for ``route-10``
   * - feed-point rows
     - 13 per net (VDD at y 5 to 245 um, VSS at y 15 to 255 um)
     - ``route-6``, used unchanged for ``route-10``
   * - feed points
     - 5,135 on VDD and 5,122 on VSS
     - ``route-6``, used unchanged for ``route-10``
   * - block M7 wires (supply pins)
     - 395 on VDD and 394 on VSS, in groups of eight gaps every 6.4 um, VDD
       on the first and VSS on the third free track of each gap
     - ``route-10``, at the same places as in ``route-6``
   * - block M6 wires
     - 164 a net, in groups of four gaps every 6.4 um
     - ``route-6``, M6 and M7 grid unchanged in ``route-10``
   * - block M5 straps
     - 0.216 um, every 5.4 um over the cells and over each SRAM
     - ``route-10``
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
     - 1.79% (11.3 mV) on VDD, 1.64% (10.3 mV) on VSS, both worst at the
       coefficient SRAM
     - whole ``signoff`` run of ``route-13``

The feed points were generated from the ``route-6`` database. ``route-10``,
``route-11`` and ``route-13`` have their M7 wires at the same places, so the
same points serve them; regenerated from ``route-13`` by ``make signoff``
(``make feed-points``) they are unchanged. A chip
grid at another offset moves the feed points along the M7 wires, and the
drop analysis then has to be run again. The feed-point coordinates are kept
with the sign-off configuration and are regenerated from each final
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
     - clear in ``route-10``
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

In the layout each reserved track is held by a routing obstruction exactly
one wire wide across the die. The abstract obstructs M1 to M7 over the whole
outline except along these tracks, where it leaves the wire width and one
spacing on each side open, so a router that reads only the abstract can use
them. The openings are taken from the layout's own reservations, and the
hand-off check fails an abstract in which any reserved track is obstructed
or narrowed, or which has an opening elsewhere. The ``route-6`` abstract
leaves all 1,828 tracks open, and so do the ``route-10``, ``route-11`` and
``route-13`` abstracts.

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
   * - sign-off power check, full load
     - 71.6 mW in the cells, 100.2 mW in the SRAMs from the configuration's
       macro power, 171.8 mW in all (``route-11``: 171.7 mW, 14.6 mW of it
       in the clock tree)
     - whole ``signoff`` run of ``route-13``
   * - standard cells at full load
     - 69.69 mW
     - ``route-13``
   * - standard cells at idle
     - 7.69 mW, of which 5.59 mW leakage
     - ``route-13``
   * - idle against full load (limit 15%)
     - 11.04%
     - ``route-13``
   * - SRAMs at full load and at idle, same activity
     - 32.93 mW and 32.86 mW
     - ``route-13``

The two SRAM figures come from different methods and have not been
reconciled. The idle figure holds the SRAM read data between reads, as the
macros do. The gate-level run is two-state without delays, so glitches are
not counted. The root clock gates stop every gated unit while it is idle,
and the ingress, parser and configuration registers and the clock trees stay
active.

Timing views and corners
------------------------

``make handoff`` writes the views of a final database into one folder, each
kind of view in an OpenROAD session of its own, and ``make handoff-check``
holds every view against that database.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - LEF abstract
     - outline, 430 pins (supply pins on M7), obstructions on M1 to M7 over
       the outline with every reserved M6 and M7 track left open, nothing
       above M7
   * - Liberty, ``func``
     - one model each at SS, TT and FF, each written in a session with only
       its own corner loaded, without derates and without the SDC's driving
       cells, with the outline's area as the cell area
   * - port timing, ``func``
     - for each corner, the clock to output at every output, setup and hold
       at every input and the earliest and latest clock arrival at the
       registers, measured on the routed netlist with the model's corner and
       parasitics
   * - netlists
     - one without physical-only cells and supply ports, and one with every
       cell and its ``VDD`` and ``VSS`` connections
   * - SPEF
     - one extraction of the routed database with the platform's rules,
       written once for each corner
   * - SDC
     - ``func`` and ``shift``, each self-contained, with plain SDC commands
       on the netlist's own objects and nothing sourced
   * - GDS and database
     - the final layout and the routed database it was streamed from
   * - manifest
     - run, source database, commit and state of the working tree, the
       time and peak memory of each session, and the size and SHA-256 of
       every file, written only when every view has been written

.. list-table::
   :header-rows: 1

   * - corner
     - where it is used
   * - SS (0.63 V, 100 C)
     - Liberty model, setup, the clock budgets, power and static drop
   * - TT
     - Liberty model, and in the whole ``signoff`` run hold, slew, clock
       slew at the registers and port registers
   * - FF
     - Liberty model, hold, clock figures at FF

A model written with several corners loaded would carry the slow clock to
output into the fast model and hide hold misses at the top level, which is
why each corner is written in a session of its own. The flow defines no
typical corner, so the TT model reads the platform's TT cells. The platform
has a single extraction rule set, so the three SPEF files are the same
extraction. No Liberty model is written for ``shift``.

The check reads the abstract's outline, pins and openings, the netlists'
ports and instances, the SPEF's nets, the SDC's clocks and the GDS boundary
against the database, and reads the abstract and the three models back into
OpenROAD. Every model arc is compared with the port timing of its corner:

.. list-table::
   :header-rows: 1

   * - arc
     - tolerance
   * - clock to output
     - 20 ps or 4% of the layout's value, whichever is larger
   * - setup and hold at the inputs
     - 1 ps
   * - earliest and latest clock arrival
     - 1 ps

The wider tolerance on the outputs is needed because the model gives the
clock to output from its load table at the port's SDC load, while the
layout drives its extracted port net, and the two differ by up to about 3%
of the delay.

The models carry one clock to output per port and edge, the latest. A hold
check at the top level with these models is therefore optimistic by as much
as the earliest path to an output runs ahead of the latest (see Known
limitations).

The ``route-13`` views pass the check, with 575 arcs in each model and a
median clock to output of 554.0 ps at SS, 417.9 ps at TT and 343.4 ps at FF;
the largest difference from the layout is +21.8 ps at SS, +14.1 ps at TT and
+9.9 ps at FF, all on ``m_axis_tdata`` clock to output.

The SRAMs have one typical view, read at every corner with a 10% derate in
the ``signoff`` run, so every SRAM timing figure is an estimate. The models
hold the SRAMs' single view at every corner.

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

The whole ``signoff`` run of ``route-13``, release 1.0, ended SIGNOFF PASS:
27 checks passed and none is open (lock had nothing to compare in the clean
clone that built it; ``signoff lock`` on the same ``signoff/`` files passes).
Setup is met by 6.1 ps at SS, hold by 4.9 ps at FF, the clock slew at the
registers is 55.3 ps against 60 ps, no pin is over the 0.32 ns slew limit,
and the static drop is 1.79% on VDD and 1.64% on VSS. Hold at FF has 4.9 ps
to spare; flat timing of a top with the block's netlist and parasitics can
read hold a few ps worse than the block alone, so the chip's own flat
analysis, not the Liberty model, should judge hold at the block's inputs
and inside it. The items below are the project's own targets that stay
missed, and the test figures under their bars.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - ``clk_core`` insertion at SS
     - 501.5 ps, missed after three attempts
     - 350 ps
     - ``route-13``
   * - clock trunk on M5 to M7
     - 92.40%; 94.74% on trial ``route-12``, missed after three attempts
     - 95%
     - ``route-13``, ``route-12``
   * - project report self-test
     - 9 of 10 faults caught
     - every fault
     - its trunk case shows only once the trunk check passes
   * - mutation survivors
     - 28 of 30 and 18 of 20 caught
     - 85% and 70%
     - ``signoff`` mutants on ``bc27aae``. The four survivors are proved
       unobservable outside CI, and the leak-step proof rests on Yices.

The hold, clock slew and pin slew misses of ``route-10`` were mended by the
routed ECO and the second threshold-voltage ECO of ``make finish``: the
wide clock leaves were split into groups of at most 40 um half perimeter,
slow nets were split and buffered, hold buffers were added, and 34 cells
went to a slower flavour where hold on the split leaves' registers read
-4.2 ps at FF once routed (runs/route-11.rst). On ``route-13`` the same
stages made 27 such swaps and stopped at +3.3 ps by the flow's extraction,
short of their 10 ps margin, with no slower flavour left on the worst paths
(runs/route-13.rst). Most of the trunk's wiring
below M5 came from trunk segments that the global router put on M6 inside
the M6 supply groups, where the supply vias at every M5 strap take the free
tracks; moving those guides out of the groups in the routed ECO raised the
share to 94.74% on trial ``route-12`` (runs/route-12.rst), which has had no
whole sign-off run, and what remains lies mostly at the trunk's pins.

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
     - 11.2 to 15.7 times the true noise over 5 seeds, against the bound of 2
     - model tests
   * - The FFT side must deliver block-major order with guard RBs, remove the
       DMRS sequence and compensate the FFT window's timing offset. The
       block checks none of these.
     - a residual mean delay of 0.5 us leaks about -26.5 dB of a serving
       port into its frequency-cover partner
     - *Cimbalom-MUD interface*, FFT-side requirements
   * - The Liberty models carry only the latest clock to output, so a hold
       check at the top level with them is optimistic by the amount the
       earliest path runs ahead.
     - earliest clock to output up to 30.3 ps below the latest at SS,
       21.4 ps at TT and 16.1 ps at FF
     - hand-off check of ``route-13``
   * - SRAM timing rests on typical-only views with a 10% derate.
     - clock to output 218 ps (240 ps derated), setup and hold 50 ps
     - *Cimbalom-MUD specification*, Timing budget
   * - Cell count is close to the size limit, so any closure change to the
       RTL must stay under it.
     - 144,019 logic cells of 150,000
     - whole ``signoff`` run of ``route-13``
   * - Sign-off drc draws only part of the layout.
     - passes on 173 of 864 windows
     - whole ``signoff`` run of ``route-13``
   * - The kit's RVT fast-corner Liberty has XOR, XNOR and half-adder arcs
       that the slow-corner file lacks, so a session with both corners can
       differ from one with a single corner on paths through those cells.
     - not yet measured
     - ``route-6``
   * - A reset shorter than the minimum is not supported.
     - 16 ``fft_clk`` cycles (32.6 ns)
     - *Cimbalom-MUD interface*, Where requests meet
