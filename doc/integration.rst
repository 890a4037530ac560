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
commit it was written from. Release 1.0.1 is run ``route-15``, the layout
of the repaired ingress resets (Resets). It is not signed off, because two
of the requirements' targets are missed on it: the clock insertion delay
(508.3 ps against 350 ps) and the clock trunk share on M5 to M7 (91.76%
against 95%). Both are listed under Open items with the other open figures.
Release 1.0 (``route-13``) has the two ingress reset faults and should be
replaced by release 1.0.1.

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
   * - ``route-15``
     - flow of ``43b4434`` and ``cf55028``, RTL of ``4ad31bd``, sign-off
       at ``cbc5b46``
     - release 1.0.1: every stage from synthesis to GDS built stage by
       stage, with the whole ``signoff`` run, the project's reports and the
       hand-off views
   * - ``route-13``
     - flow of ``7089111``, RTL of ``bc27aae``
     - release 1.0: every stage from synthesis to GDS built by ``make
       signoff`` on a clean checkout, with the whole ``signoff`` run, the
       project's reports and the hand-off views; quoted for comparisons
   * - ``route-11``
     - flow of ``9bc0d9a``, RTL of ``bc27aae``
     - the routed layout before the release, built in stages; quoted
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

``route-15`` is built by the flow at the head, apart from a name patch of
four port nets (Release 1.0.1). Its floorplan, pins and grid are those of
``route-10``, since the floorplan stage is the same and keeps the frozen
outline; its routed ECOs add, resize and move cells in free rows and route
the changed nets again, and move no pin or grid shape. So the pin map, the
grid and the reserved tracks measured on ``route-10`` hold for
``route-15``, whose hand-off check reads the same pins, supply shapes and
open tracks.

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
     - 0.048 x 0.288 um (breaks M4.W.3); 0.048 x 0.264 um in the flow
       of the head
   * - south
     - M4
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 181.308 um (``core_clk``) and 217.884 um (``core_rst_n``)
     - 36.576 um
     - 0.048 x 0.288 um (breaks M4.W.3); 0.048 x 0.216 um in the flow
       of the head

The west pins are held to the middle half of the west edge (y 66.42 to
199.26 um) and the east pins to the east edge. Within those, the pin placer
chooses each position and interleaves the bits, so every run can move them
and the abstract of the delivered run is the reference for every pin.
``route-10`` uses the same west span as ``route-6`` with the bits in another
order, and its east, north and south pins lie elsewhere. The north and south
pins are spread over the lane column. Each reaches into the die, because a
square pin on the edge leaves the router no legal via. In ``route-10`` to
``route-15`` each reaches 0.288 um, and its 288 nm sides are an even
multiple of M4's 24 nm minimum width, which the kit's rule M4.W.3 forbids.
The flow of the head draws them 0.216 um deep on the south edge (9 x 24 nm,
five whole M4 tracks) and 0.264 um on the north edge (11 x 24 nm, five
tracks), where any M4 wire that joins a pin on a track leaves odd
multiples above and below it (``flow/pins.tcl``). No layout with these
pins has reached the final stage yet.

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

The two clocks are asynchronous, and the chip needs no phase relation
between them. The block is rated at the periods in the table, 941 ps and
2,034.5 ps, a ratio of about 2.16. The minimum reset length and the time
``s_axis_tready`` takes to rise after a reset are given for those periods.
A faster ``fft_clk`` or a slower ``core_clk`` needs both figures
derived again. Only the ingress FIFO's Gray pointers, the core reset
state and the FIFO words cross between them. The pointers and the core reset
state pass through two-flop synchronizers, and the words are read only once
the synchronized write pointer shows them written. Every crossing is
bounded by a maximum delay of one core period (941 ps) with clock latency
ignored, in both directions, and has no hold check. The crossing check of
the whole ``signoff`` run passes on ``route-15`` (8 of 8).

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

With these constraints the whole ``signoff`` run of ``route-15`` meets setup
at SS in ``func`` by 1.8 ps and hold at FF by 2.1 ps.

The Liberty models carry the block's insertion delay in their arcs, so the
chip balances its clocks to the models and not to the pins. The figures below
are measured on the final database of ``route-15`` with the extracted wires
read back. The port register figures come from the clock check of the whole
``signoff`` run, the others from the project's clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``route-15`` at SS
     - ``route-15`` at FF
   * - ``clk_core`` insertion, min, mean, max
     - 350 ps at SS
     - 434.0, 459.6, 508.3 ps
     - 281.6, 296.0, 342.9 ps
   * - ``clk_core`` skew, SRAMs included
     - 80 ps
     - 74.3 ps
     - 61.2 ps
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - 7.4 to 28.6 ps, every SRAM
     - 1.3 to 22.3 ps
   * - ``clk_core`` port registers from the mean arrival
     - 47.05 ps
     - 25.3 ps
     - 16.3 ps
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - 269.6 ps, 18.0 ps
     - 155.2 ps, 8.0 ps
   * - clock trunk on M5 to M7
     - 95% of its length
     - 91.76% of 14,122.8 um over 652 nets
     -

Skew, the SRAM leads and the port registers meet their targets. The
``clk_core`` insertion stays 158.3 ps over its target, because every segment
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
     - 16 ``fft_clk`` cycles and 35 ``core_clk`` cycles, whichever is longer
   * - ``fft_rst_n``, low active
     - west
     - asynchronously
     - through a two-stage ``reset_sync`` on ``clk_fft``
     - 16 ``fft_clk`` cycles and 35 ``core_clk`` cycles, whichever is longer

A shorter pulse is not supported. The minimum covers the other domain's
synchronizer and the deepest core pipeline. The two resets may come in any
order. A core reset drops every block in flight and cuts the output packet
being sent without ``tlast``. Either reset pin masks ``s_axis_tready`` at
once, and after a core reset it stays low until both sides are out of reset
and agree. An FFT reset alone keeps every word the port took before it
(*Cimbalom-MUD interface*, Where requests meet). With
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
     - flops in ``route-15``
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5, 7, 8, 10, 12
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,326 each
     - true
   * - 2, 4, 6, 9, 11, 13
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,325 each
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_fft``
     - 529
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fft``
     - 528
     - true
   * - all
     -
     -
     - 19,615
     -

Each ``SDFH`` flop has only an inverting output, so a chain inverts the
shifted bit once per flop, and a chain of odd length delivers its pattern
inverted. The counts are those that the scan shift check found in the
``route-15`` final netlist, through which shift passed in all 16 chains
(``make scan-sim``).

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
     - whole ``signoff`` run of ``route-15``

The feed points were generated from the ``route-6`` database. ``route-10``,
``route-11``, ``route-13`` and ``route-15`` have their M7 wires at the same
places, so the same points serve them; regenerated from ``route-15``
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
leaves all 1,828 tracks open, and so do the ``route-10``, ``route-11``,
``route-13`` and ``route-15`` abstracts.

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
     - 72.2 mW in the cells, 100.2 mW in the SRAMs from the configuration's
       macro power, 172.5 mW in all, 14.6 mW of it in the clock tree
       (``route-13``: 171.8 mW)
     - whole ``signoff`` run of ``route-15``
   * - standard cells at full load
     - 69.77 mW
     - ``route-15``
   * - standard cells at idle
     - 7.83 mW, of which 5.63 mW leakage
     - ``route-15``
   * - idle against full load (limit 15%)
     - 11.23%
     - ``route-15``
   * - SRAMs at full load and at idle, same activity
     - 32.93 mW and 32.86 mW
     - ``route-15``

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
       cells, with the outline's area as the cell area. Every clock-to-output
       table keeps the slope that ``write_timing_model`` gives and is moved
       to the layout's latest arrival at the port's SDC load plus the pin's
       own capacitance, because the tool's tables read 3 to 5% later than
       the layout's own timing
   * - earliest Liberty, ``func``
     - ``cimbalom_mud_func_<corner>_early.lib`` at each corner: the same
       model with every clock-to-output table moved to the earliest arrival
       at the same load. It is read as the corner's minimum library
       (``read_liberty -min`` in OpenSTA, ``set_min_library`` elsewhere).
       Read plainly after the latest model, it replaces that model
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
   * - clock to output, latest and earliest model, at the SDC load plus
       the pin's own capacitance
     - 1 ps
   * - setup and hold at the inputs
     - 1 ps
   * - earliest and latest clock arrival
     - 1 ps

A timing view with the latest model as the maximum library and the
earliest as the minimum gives both ends of every clock to output, and the
check times every output that way in OpenSTA; a warning, or an arrival that
differs from the tables by more than 0.1 ps, fails it. Both tables take
the load slope of ``write_timing_model``, so away from the SDC load they are
only as exact as that slope (within about 1.2 ps between 1.4 and 11.5 fF at
FF on a placed database; earlier than the layout at larger loads). A
layout timing with no arc in either model fails the check.

The ``route-15`` views pass the check (23 of 23), with 576 arcs in each
model and a median latest clock to output of 582.9 ps at SS, 439.9 ps at
TT and 359.6 ps at FF. The earliest clock to output runs up to 52.5 ps
ahead of the latest at SS, 37.7 ps at TT and 30.0 ps at FF.

Release 1.0's views have no earliest model, and their latest model is the
tool's, 3 to 5% later than the layout. A hold check at the top level with
them is optimistic by as much as the earliest path to an output runs ahead
of the latest, up to 30.3 ps at SS, 21.4 ps at TT and 16.1 ps at FF on
``route-13``.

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

The whole ``signoff`` run of ``route-15``, release 1.0.1, ended SIGNOFF
PASS: 28 checks passed and none is open. Setup is met by 1.8 ps at SS, hold
by 2.1 ps at FF, the clock slew at the registers is 43.1 ps against 60 ps,
no pin is over the 0.32 ns slew limit, and the static drop is 1.79% on VDD
and 1.64% on VSS. Hold at FF has 2.1 ps to spare; flat timing of a top with
the block's netlist and parasitics can read hold a few ps worse than the
block alone, so the chip's own flat analysis, not the Liberty model, should
judge hold at the block's inputs and inside it. The project's own checks in
the same run were open on their pending rows, and the views and their
self-test, which failed there, passed once the model writing was mended
(Release 1.0.1), so release 1.0.1 is not signed off. The first two
items below are the requirements' targets that stay missed, and the others
are test figures under their bars.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - ``clk_core`` insertion at SS
     - 508.3 ps, missed after three attempts
     - 350 ps
     - ``route-15``
   * - clock trunk on M5 to M7
     - 91.76%; 94.74% on trial ``route-12``, missed after three attempts
     - 95%
     - ``route-15``, ``route-12``
   * - project report self-test
     - 9 of 10 faults caught
     - every fault
     - its trunk case shows only once the trunk check passes
   * - mutation survivors
     - 28 of 30 and 18 of 20 caught
     - 85% and 70%
     - ``signoff`` mutants on ``4ad31bd`` (``route-15``). The four
       survivors are proved unobservable outside CI, and the leak-step proof
       rests on Yices.

The hold, clock slew and pin slew misses of ``route-10`` were mended by the
routed ECO and the second threshold-voltage ECO of ``make finish``: the
wide clock leaves were split into groups of at most 40 um half perimeter,
slow nets were split and buffered, hold buffers were added, and 34 cells
went to a slower flavour where hold on the split leaves' registers read
-4.2 ps at FF once routed (runs/route-11.rst). On ``route-13`` the same
stages made 27 such swaps and stopped at +3.3 ps by the flow's extraction,
short of their 10 ps margin, with no slower flavour left on the worst paths
(runs/route-13.rst). On ``route-15`` they left hold at -0.8 ps at FF, ten
``scan_out`` ports unbuffered and the skew at 82.7 ps at SS and 94.4 ps at
FF, because split leaves hung on one wide net. The last routed ECO (``make
eco-last``) moves such leaves to a nearer driver under the same gate,
buffers every output port that meets logic and repairs hold to 5 ps by the
flow's extraction (runs/route-15.rst). Where setup fails after the moves,
it puts a repeater at the driver of each failing path's longest wire from
a logic cell over 30 um, and ``repair_timing`` then sizes without
buffering, since its rebuffering stopped on ``route-16`` (RSZ-0074). The
closing swap ECO (``make eco-close``) swaps flavours on its routed result
for the misses that its route leaves (runs/route-16.rst). Most of the trunk's wiring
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
   * - The Liberty models are exact at the SDC load only. Their load
       slope is ``write_timing_model``'s, whose tables read 3 to 5% later
       than the layout's own timing at that load.
     - at SS ``scan_out[1]`` 603.1 ps in the tool's model against 575.4 ps
       in the layout; slope not measured on the routed layout
     - hand-off views of ``route-15``
   * - SRAM timing rests on typical-only views with a 10% derate.
     - clock to output 218 ps (240 ps derated), setup and hold 50 ps
     - *Cimbalom-MUD specification*, Timing budget
   * - Cell count is close to the size limit, so any closure change to the
       RTL must stay under it.
     - 144,490 logic cells of 150,000
     - whole ``signoff`` run of ``route-15``
   * - Sign-off drc draws only part of the layout, and its deck's M2 and
       M3 spacing rules judge no gap between an edge up to 36 nm long and a
       longer one (pending row ``cimbalom_mud:drc:deck``, a ``tool:`` row).
       The project's metal check (``make metal-rules``) reads the whole die
       for the M2 and M3 spacing by edge length and the M4 to M7 cross
       width (M4.W.3 to M7.W.3); every other rule of the deck is read in
       the drawn windows only.
     - passes on 173 of 864 windows of ``route-15``, whose 36 north and
       south pins, 0.288 um deep on M4, break M4.W.3 outside them
     - whole ``signoff`` run of ``route-15``; ``flow/pins.tcl``
   * - The kit's RVT fast-corner Liberty has XOR, XNOR and half-adder arcs
       that the slow-corner file lacks, so a session with both corners can
       differ from one with a single corner on paths through those cells.
     - not yet measured
     - ``route-6``
   * - A reset shorter than the minimum is not supported.
     - 16 ``fft_clk`` cycles and 35 ``core_clk`` cycles, whichever is longer
     - *Cimbalom-MUD interface*, Where requests meet

Flow commands
-------------

Flow stages run at ``NUM_CORES`` threads, eight unless given, and repeat
exactly only at a fixed count. The flow's own targets are:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``
     - synthesized netlist in ``build/flow/results``
   * - ``make floorplan``
     - floorplan with macros, pins, power grid and scan flops
   * - ``make place``
     - detailed placement, floorplan check and timing report
   * - ``make cts``, ``make grt``, ``make route``, ``make finish``
     - clock trees, global route, detailed route, the four ECOs, fill and
       GDS
   * - ``make orfs-do-cts`` (or any ORFS ``do-`` target)
     - one stage again from its saved database
   * - ``make eco``, ``make eco-route``, ``make eco-final``, ``make eco-last``, ``make eco-close``
     - threshold-voltage ECO on the routed database, the routed ECO with
       buffers and incremental routing, the threshold-voltage ECO again on
       its result, and the last routed ECO, which moves clock leaves that
       hang far from their driver to a nearer driver on the same level under
       the same gate, buffers output ports that meet logic and repairs hold
       to a 5 ps margin, with repeaters on long wires of failing setup
       paths, then routes the changed nets, and threshold-voltage swaps
       once more on that result (``make finish`` runs all five; ``FLOW_VARIANT`` selects another results folder;
       ``ECO_TRUNK_GUIDES=1`` moves the trunk's guides out of the M6 supply
       bands in the routed ECO)
   * - ``make mutant-proofs``, ``mutant-proofs-selftest``
     - proofs of the mutation survivors and their self-test
   * - ``make report-domains``, ``report-hold-cells``,
       ``report-trunk-layers``, ``plot-placement``
     - registers of each root-gated domain, hold cells by cause, trunk wiring
       below M5 by net and segment, and the picture by unit with the trunk
       (``REPORT_STAGE``, ``PLOT_PNG``)
   * - ``make report-product-rules``, ``report-clocks``, ``report-vt``
     - project reports on a database (``REPORT_STAGE``, ``REPORT_CORNER``)
   * - ``make compliance-report RUN_NAME=...``, ``compliance-report-selftest``
     - the product-rule compliance report, doc/compliance.rst, and its
       self-test
   * - ``make handoff VIEW_RUN=...``, ``handoff-check``, ``views-selftest``
     - hand-off views of the final layout in ``build/views`` with their
       manifest, their check against the database and its self-test
   * - ``make scan-sim``, ``power-ratio``
     - scan shift and idle power of the final layout
   * - ``make metal-rules``, ``metal-rules-selftest``
     - the whole die's M2 and M3 spacing by edge length and M4 to M7 cross
       width on the final GDS (``METAL_GDS`` for another), and the check's
       self-test on drawn layouts
   * - ``make stage-gds GDS_STAGE=...``
     - a GDS of an earlier stage's database (``5_route``, say), streamed by
       the flow's own GDS step in the results folder ``stage-gds``
   * - ``make feed-points``
     - regenerates ``signoff/cimbalom_mud.sources.toml`` from a database
   * - ``python3 tests/gen_cases.py``
     - regenerates ``tests/cases`` from the reference model

Status and history
------------------

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 is the layout ``route-15`` of the RTL of ``4ad31bd``, whose
ingress FIFO keeps every word taken across an FFT reset and whose reset
pins both mask ``s_axis_tready`` at once. It was built stage by stage in
the working checkout with release 1.0's flow and tree (``43b4434``), one
change to the global route's legalization (``d90ce22``), and a new last
routed ECO (``make eco-last``, ``8c2b82c``). Four port nets that the last
routed ECO left under the ports' names were renamed on its routed database
by ``flow/patches/route15_port_nets.tcl``, run at ``cf55028`` before the
fill; the flow of ``cf55028`` and later names them right, so a layout built
at the head does not need the patch (none has been built). The sign-off
steps of ``make signoff`` (``tests/run_signoff.sh``) then ran at
``cbc5b46``::

    signoff (whole run, --record, ten jobs): SIGNOFF PASS cimbalom_mud: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN (pending): product_rules clocks_ss clocks_ff reports_selftest
    FAIL: views views_selftest (passed once mended, below)

Its first views check failed on the tool's latest model and on the
earliest model's reading of a bus's capacitance; ``0f78541`` mends both
(runs/route-15.rst). The views of ``route-15`` then passed the check
(23 of 23) and the self-test (67 cases); the views list of Release 1.0
below holds for them, with 576 arcs in each model and an earliest model
per corner. They were written at ``831dcc5`` with a clean tree, and the
checksums are in runs/route-15.rst.

The compliance report of the three product rules on this layout is
doc/compliance.rst (padding and reserved tracks pass, the trunk share fails
and is pending).

Its GDS breaks the kit's rule M4.W.3 at its 36 north and south pins: each
is an M4 rectangle 0.048 x 0.288 um (flow of ``43b4434``), and 288 nm is an
even multiple of M4's 24 nm minimum width. The whole sign-off run passed
drc on 173 of the die's 864 windows, none of which held those pins. The
flow of the head draws them 0.264 um deep on the north edge and 0.216 um on
the south edge, and the project's metal check reads the whole die; the
layout of the head has reached GDS but not sign-off (Layout of the head,
below).

Layout of the head (``route-16``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``route-16`` is the head's flow, whose only layout change from
``route-15`` is the depth of the north and south pins, on the RTL of
``4ad31bd``, built by ``make finish`` from an empty ``build/`` folder at
eight threads, across two sessions (runs/route-16.rst). Its detailed
route ended with 0 violations after six iterations (1,317,068 um of
wire), and the sign-off drc with the windows of seed 13, which put M4.W.3
on 32 markers of the old pins in a copy of the placed database, passes on
it (3 of 3 items). It went on through the swap ECO, the routed ECO (two
stops on pins without access before a clean third try), the second swap
ECO and the last routed ECO to GDS; the project's metal check on that GDS
passes every rule over the whole die.

Its timing did not close as ``route-15``'s did. The second swap ECO left
-25.0 ps of setup by the flow's extraction on paths from
``m_axis_tready`` into the egress output registers, and the last routed
ECO's ``repair_timing`` stopped on a net whose global route it could not
rebuild (RSZ-0074). The last routed ECO now puts repeaters on long wires
from logic cells on failing paths and sizes without buffering
(``42ffef4``); on ``route-16`` that took the estimate to -9.7 ps, and the
sign-off command read -9.7 ps of setup at SS on 7 endpoints in the port
detector and -0.5 ps of hold at FF on one scan path after its route. The
closing swap ECO (``make eco-close``, ``ad44bb9``) mended neither: on
the final GDS the sign-off command reads -9.7 ps of setup at SS (a
25-cell comparison path of the port detector, every cell SLVT) and
-0.6 ps of hold at FF on one scan path, and its clocks check reads the
egress port registers up to 56.9 ps from the mean clock arrival at SS
(limit 47.05 ps); electrical passes.
Its whole ``signoff`` run, own checks and views have not run, so it is
not a release, and release 1.0.1 stays the hand-off.

Release 1.0
~~~~~~~~~~~

Release 1.0 is the layout ``route-13``, built from commit ``7089111`` (tag
``release-1.0``): ``make signoff`` in a clean clone with an empty
``build/`` folder ran every stage from synthesis to GDS and then
``tests/run_signoff.sh``, whose result was::

    signoff (whole run, --record, ten jobs): SIGNOFF PASS cimbalom_mud: 27 passed;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGN-OFF CHECKS: 11 passed, 4 open, 0 failed
    Open (pending): product_rules clocks_ss clocks_ff reports_selftest
    SIGN-OFF CHECKS OPEN

The flow places the units in regions along the data flow, builds the core
clock tree to a budget by segment, routes with no violations, and runs
three ECOs on the routed layout: threshold-voltage swaps, the routed ECO
(wide clock leaves and slow nets split, hold buffers, the changed nets
routed again) and swaps again on its extracted result (runs/route-13.rst).

The clone's synthesis through global route ran at ``4d172e7`` and the rest
at ``7089111``; no file those first stages read differs between the two.
The commits after ``7089111`` add the run's records and documents
(runs/route-13.rst, runs/signoff.csv, doc/compliance.rst, the README and
``doc/``) and bring the figures in the reasons of ``signoff/pending`` to
``route-13``, with the same keys; they change no file of the flow, the RTL,
the constraints or the checks. The open items of the release are the two
pending targets (clock insertion and trunk share) and the listed
limitations (Open points below, and Open items above).

Hand-off views, each from the released layout and each checked against it
by ``make handoff-check`` (the ``views`` step, which passed) with the
self-test ``make views-selftest`` (57 cases, all passed):

* ``cimbalom_mud.gds``, the final layout (239 structures; the kit's SRAMs
  have no drawn layout, so sign-off takes them as their LEF pins);
* ``cimbalom_mud.lef``, the abstract: 430 pins, VDD and VSS on M7,
  obstructions M1 to M7 with the 1,828 reserved M6 and M7 tracks open;
* ``cimbalom_mud_func_ss.lib``, ``_tt.lib`` and ``_ff.lib``, the ``func``
  timing models with the port timing measured on the routed layout (575
  arcs each), with the port timings beside them (``_ports.csv``);
* ``cimbalom_mud.v`` and ``cimbalom_mud_pg.v``, the final netlist without
  and with the physical cells;
* ``cimbalom_mud_ss.spef``, ``_tt.spef`` and ``_ff.spef``, one extraction
  with the platform's single rule set;
* ``cimbalom_mud_func.sdc`` and ``cimbalom_mud_shift.sdc``, self-contained;
* ``cimbalom_mud.odb``, the routed database;
* ``manifest.txt`` with the checksums, the run and the commit (clean).

The checksums are in runs/route-13.rst. The compliance report of the three
product rules on this layout is doc/compliance.rst (padding and reserved
tracks pass, the trunk share fails and is pending).

Targets in detail
~~~~~~~~~~~~~~~~~

The README gives the targets against ``route-15``. This table holds the
rest of each figure and the figures of earlier runs. Figures after global
route use the router's parasitic estimate, and routed figures use
extraction with the platform's rules. ``route-15``'s project figures are
those of the own checks beside its whole ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - target
     - more on ``route-15``
     - earlier runs
   * - setup at SS, sign-off (``slack``, both modes)
     - met
     - ``route-13``: +6.1 ps; ``route-11``: +7.1 ps
   * - hold at SS, TT and FF, sign-off (``slack``, both modes)
     - met
     - ``route-13``: +4.9 ps at FF; ``route-10``: -3.6 ps at FF on five
       endpoints
   * - setup, routed and extracted, flow's analysis (0 ps)
     - -12.1 ps before the first ECO, -3.4 ps after 166 swaps to SLVT,
       +2.4 ps after the routed ECO's repair, +1.8 ps after the second swap
       ECO and after the last routed ECO
     - ``route-13``: -51.1 ps before the first ECO, +6.1 ps at the end
   * - slew at pins (``electrical``)
     - no pin over at SS, TT or FF (worst 0.305 ns at SS); every output
       port that meets logic buffered; met
     - ``route-10``: 146 pins at FF
   * - detailed route
     - 0 violations after the last routed ECO, 1,316,505 um of wire, no
       antenna violation; sign-off ``routing`` and ``drc`` pass, drc on
       173 of the die's 864 windows; the 36 north and south pins break
       M4.W.3 outside them (Release 1.0.1)
     -
   * - outline
     - sign-off ``goals`` pass
     -
   * - clock insertion delay at SS
     - ``clk_core`` registers from 434.0 ps, mean 459.6 ps
     - ``route-13``: 501.5 ps; ``route-6``: 643.1 ps
   * - clock skew, macros included
     - met
     - ``route-6``: 203.7 ps
   * - SRAM clocks ahead of their registers
     - met at SS, 1.3 to 22.3 ps at FF
     -
   * - port registers' clock from the mean (``clocks``)
     - met
     - ``route-6``: 80.8 ps
   * - clock slew at the registers (``clocks``)
     - no pin over; met
     - ``route-10``: 165.7 ps on 58 of 19,627 pins
   * - clock trunk on M5 to M7
     - over 652 nets
     - ``route-13``: 92.40%; ``route-11``: 92.28%. Trial ``route-12``, the trunk's guides moved
       out of the M6 supply bands: 94.74% of 14,645.7 um (routed ECO, no
       whole ``signoff`` run, flow of ``1049738`` with
       ``ECO_TRUNK_GUIDES=1``)
   * - hold cells
     - SRAM inputs 4,625, scan inputs 2,602, functional 1,018
     - ``route-6``: 14,985
   * - one site of padding at scan flops, gates, 4+-input cells
     - every one with a site free on each side
     -
   * - every fifth M6 and M7 track free
     - clear of every shape, routed
     -
   * - static IR drop per rail
     - met
     - ``route-6``: 3.45% and 1.91%
   * - idle against full-load power
     - 7.83 of 69.77 mW of standard cells at SS; SRAMs 32.9 mW, not counted
       (``make power-ratio``)
     -
   * - power at full load
     - sign-off ``power``
     -
   * - synthesized cells (logic, buffers and ties aside)
     - 144,490 logic cells of 159,465 (sign-off ``size`` passes); the
       specification (Size) gives 143,825 by unit, before the egress change
       and the ingress reset repair
     -
   * - mutants caught
     - 93.3% (28 of 30), 90% (18 of 20); the four survivors proved
       unobservable (``make mutant-proofs``, six proofs in all, at
       ``9762177``; the modules they copy have not changed since)
     -
   * - register comparison and gate-level runs of the final netlist
     - sign-off ``rtl`` and ``gatesim``
     -

Work closed
~~~~~~~~~~~

* specification, interface notes, integration notes, the product-rule
  compliance report and the review table (``doc/``);
* bit-exact reference model and its tests (``model/``, ``tests/model``);
* RTL of every unit at full size, with ``LANES = 2``, frozen at ``aa9ca7e``
  with three later changes named in the specification (RTL freeze): a
  constant bit of ``delay_spread`` for the register comparison, the
  egress's registered output stage of ``bc27aae`` for the setup miss of
  ``route-6``, and the ingress reset repair of ``4ad31bd`` for two reset
  faults;
* self-checking testbench with twelve runs, all passing on the RTL;
* four-state reset check in Icarus (``tests/four_state``), with its
  self-test without reset;
* constraints for ``func`` and ``shift``;
* flow from RTL to GDS: floorplan with the frozen outline, power grid with
  core M5 straps every 5.4 um, product rules, scan swap, units placed in
  regions along the data flow, 16 scan chains cut by gated domain and
  ending on egress flops, a core clock tree built to a budget by segment and
  balanced again after a global route of the tree, setup and hold repair at
  both corners, detailed routing with no violations, the threshold-voltage
  ECO, the routed ECO (clock leaves split to a bounded span, nets split and
  buffered for slew, hold buffers, incremental route with a scripted retry
  on pins without access), a second threshold-voltage ECO on its extracted
  result, fill and GDS (``route-13``, runs/route-13.rst). The route stages
  run with jemalloc, without which the router outgrew the machine's 47 GB;
* project checks, each with a self-test on a bad input: floorplan and chains
  (``flow/check_floorplan.tcl``), scan shift through all chains
  (``tests/scan``), product rules, clocks and VT share
  (``flow/report_*.tcl``, ``tests/physical``), the compliance report
  (``flow/compliance_report.py``), idle power (``tests/power``) and the
  hand-off views (``flow/views.sh``);
* hand-off views from ``make handoff``: GDS, LEF with the reserved M6 and M7
  tracks left open, Liberty at SS, TT and FF for ``func`` (each written in
  a session of its own), SPEF per corner, netlists with and without
  physical cells, self-contained SDC for ``func`` and ``shift``, the routed
  database and a manifest with checksums and the commit, checked against the
  database (``make handoff-check``, ``make views-selftest``);
* proofs that every mutation survivor of the last runs changes no output the
  block uses (``make mutant-proofs``, six proofs, tests/mutants/README.rst),
  run outside CI;
* ``make signoff`` builds every stage in order on a clean checkout
  (``4d172e7``; before it the route went from the platform straight to the
  ORFS route target and skipped the clock balance and the placement
  checks), and it ends PASS, OPEN or FAIL: an own check counts as open only
  when every item it fails has a row ``own:CHECK:ITEM`` in
  ``signoff/pending``, and a row under which nothing fails is an error
  (``tests/open_items.py``, its seven tests in CI). Since ``7089111`` the
  whole ``signoff`` run (``--record``) runs in the background beside the
  own checks;
* release 1.0 on ``route-13`` (Release 1.0), and release 1.0.1 on
  ``route-15`` with the ingress reset repair and both clock-to-output
  models (Release 1.0.1).

The whole ``signoff`` run of ``route-13`` (``--record``, ten jobs,
73 minutes, as long as its ir check) passed design, size, bench,
structure, coverage, placement, equiv, crossings, grid, mutants, gatesim,
lvs, rtl, power, parasitics, electrical, slack, drc, corners, exceptions,
constrained, clocks, sdc, macros, routing, ir and goals, and ended
``SIGNOFF PASS cimbalom_mud: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. Antenna, frozen, rebuilt, levels
and faults have nothing to judge on this kit and configuration, and record
wrote runs/signoff.csv. Lock had nothing to compare in the clean clone,
which has no locked copy beside it; ``signoff lock`` in this checkout, whose
``signoff/`` files are those of the clone, ends ``LOCK PASS``, and the
whole runs of ``route-11`` passed lock as well.

Open points
~~~~~~~~~~~

* release 1.0.1 was built stage by stage and not by one ``make signoff``
  from a clean checkout, and its last routed ECO's database needed a name
  patch that the head's flow makes unnecessary; a layout of the head from
  a clean checkout has not been built;
* the fourth attempt at the insertion delay and the trunk share is the
  equal-length core clock distribution of ``flow/distribution``, built with
  ``CLOCK_DISTRIBUTION=1`` (specification, Clocks; runs ``grt-14`` and
  ``route-14``, runs/route-14.rst). It is not released, and its figures
  replace none of release 1.0.1's;
* the detailed router peaks at 44 to 46.6 GB, because it keeps every
  finished worker of a batch of up to 1,024 until the batch ends (about
  32 MB a worker); neither the thread count nor the allocator changes that,
  and a coarser gcell grid for the router, which lowers it, makes the first
  iterations about 1.7 times as long and has not been tried on a full route
  (runs/route-14.rst, Router memory);
* clock insertion delay at SS: 508.3 ps against 350 ps on ``route-15``
  (501.5 ps on ``route-13``), missed after three attempts (the builder's
  tree in ``route-6``, units in regions in ``grt-10``, the tree built to a
  budget in ``grt-10n``, ``route-10``, ``route-11``, ``route-13`` and
  ``route-15``). Every segment, from the
  south-edge pin through the feed, the lines to the gates and four levels,
  is over its share (specification, Clocks);
* clock trunk on M5 to M7: 91.76% on ``route-15``, 92.40% on
  ``route-13`` and 94.74% at best
  against 95%, missed after three attempts: the builder's tree
  (``route-6``, 93.00%), the tree built to a budget (``route-10``, 92.49%;
  ``route-11``, 92.28%) and trial ``route-12`` (94.74% of 14,645.7 um,
  runs/route-12.rst). ``route-12`` found and treated the main cause: the
  global router put horizontal trunk segments on M6 inside the M6 supply
  groups, whose M5 to M6 vias take the free M6 tracks at every M5 strap, so
  the detailed router dropped them to M4 (``route-11``: 399 of the 512 um
  of M4 shapes of 0.5 um or more lay there). Its routed ECO moves those
  guides to the nearest rows outside the groups (``ECO_TRUNK_GUIDES = 1``),
  which took the wiring below M5 from 1,229.7 to 872.6 um; 752 um of what
  is left lies within 1 um of the trunk's 2,115 pins, and the rule misses
  by 38.6 um. Fewer, stronger trunk cells (fewer pins for the length) are
  the next step, a change of the tree stage. ``ECO_TRUNK_GUIDES`` is off by
  default, and so in releases 1.0 and 1.0.1, until a whole ``signoff`` run has passed
  on a layout made with it;
* the tree's leaf clusters have no bound on their span at the tree stage;
  the routed ECO splits the wide ones afterwards, which cleared the clock
  slew but adds 42 leaf buffers late in the flow (``route-13``);
* the routed ECO's detailed route can stop on a pin without access
  (DRT-1231): twice on ``route-11`` and three times on ``route-12``, each
  stop costing 18 to 64 minutes before the scripted retry (up to six tries,
  ``ECO_ROUTE_TRIES``); on ``route-13`` and in both routed ECOs of
  ``route-15`` it ran through in one try. The
  stopped pins are on or beside nets that the ECO rebuilt (a split clock
  leaf, the split scan-enable tree); the router's pin access reports no pin
  without an access point before the route, and no way to foresee or avoid
  the stops has been found. The route peaked at 45.3 GB at six threads,
  close to the machine's 47 GB;
* the second swap ECO's hold margin of 10 ps is not reached: it stopped at
  +3.3 ps by the flow's extraction on ``route-13`` and at -0.8 ps on
  ``route-15`` when no cell on the worst hold paths had a slower flavour
  left. On ``route-15`` the last routed ECO's hold buffers took it to
  +5.2 ps by the flow's extraction, and sign-off reads +2.1 ps at FF;
* the flow's global-route estimate read setup 13.5 ps better than the
  extracted route of ``route-10`` (-30.0 against -43.5 ps): the tree's
  balance cells on the detector's launching branches cost its deep paths
  about 39 ps, which the ECO recovered by swaps; the balance step does not
  look at data paths. ``make report-timing`` read a routed database with
  the global-route estimate and so far worse than extraction (``route-13``:
  -33.6 ps against +6.1 ps). It now extracts a database that has detailed
  wires: on the detailed route of ``route-15`` it read -12.1 ps, as the
  swap ECO's own extraction did;
* the four mutation survivors stay survivors for ``signoff``, which draws
  its own set; each is proved unobservable by ``make mutant-proofs``, run
  outside CI. The leak-step proof rests on Yices, which can pass a false
  property on sums, and on the despreader's word order read from its RTL;
* the noise floor over-reads in dispersive channels, a known limitation of
  the specified algorithm kept as two expected failures in the model tests:
  with a 10 dB co-scheduled user the floor reads 11.2 to 15.6 times the true
  noise and the user is missed in 5 of 5 seeds, and the floor test reads
  11.2 to 15.7 times against its bound of 2.

``signoff/pending`` lists every open item with its figure and cause.

Cell count and lanes
~~~~~~~~~~~~~~~~~~~~

Cells at the first synthesis of the full design were 130,811 with two lanes,
against the 50,000 estimated before design. The locked configuration's entry
of 100,000 cells is a ceiling, twice the requirements' estimate, and the
sign-off size check allows 1.5 times it, 150,000 logic cells. The design
holds 144,490 (sign-off ``size`` of ``route-15``), so any change to the RTL
must keep under that bar; the specification (Size) gives the count by unit.
One lane would save about 21,000 cells but take about 53,000 cycles for the
carrier, over the 30,000 budget, so ``LANES`` stays at 2.

``signoff``'s mutation netlist of the first delay-spread unit did not match
its RTL (the bench failed with no mutant on), while Yosys's own netlist of the
same code passed the bench. The unit was rewritten in plainer, equivalent
forms, after which the check ran. The block has a single level, so flat timing
across a hierarchy does not apply.

Machine and CI runs
~~~~~~~~~~~~~~~~~~~

Detailed routing took up to 45.6 GB of memory at eight threads on
``route-13`` and 44.1 GB on ``route-10``. The routed ECO's route peaked at
45.3 GB at six threads on ``route-13`` and at 45.6 GB on ``route-11``. On
this machine of 47 GB a 16 GB swap file was added as a margin.

Runs of ``make ci`` on clean checkouts of ``d6ffeda``, ``2cd68ad`` and
``9bc0d9a`` passed all six steps of then in 44 minutes each, and ones of
``633b53a`` and of ``77e13b7`` (the release's records) with an empty
``HOME`` passed all seven in 45 and 47 minutes, most of it in the flow
through global placement.
