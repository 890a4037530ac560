Cimbalom-MUD integration notes
==============================

``cimbalom_mud`` is a flat hard block, placed twice in the modem, once for each
FR1 component carrier. The FFT abuts its west edge and the equalizer takes its
estimates at the east edge. These notes give what the chip needs to place,
connect, power and time it. Port functions are in *Cimbalom-MUD interface*,
and the budgets are derived in *Cimbalom-MUD specification*.

The block is not signed off yet. The figures below come from the layout of
the flow at the commit named in the README, and the open items are listed
there and in ``signoff/pending``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 321.41 x 267.84 um (1.2:1), origin at the south-west corner
   * - core
     - inset 2.16 um on every side
   * - signal layers
     - M1 to M7; M8 and M9 are the chip's
   * - west edge
     - ``s_axis_*``, ``fft_clk``, ``fft_rst_n`` on M4, over the middle half of
       the edge
   * - east edge
     - ``m_axis_*`` on M4
   * - south edge
     - ``core_clk``, ``core_rst_n`` on M4, 0.048 x 0.288 um, over the lane
       region
   * - north edge
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` on M4, 0.048 x
       0.288 um
   * - supply pins
     - the block's M7 strap groups (VDD and VSS, 0.032 um wires on free
       tracks, a group every 6.4 um)

Every fifth M6 and M7 track, counted from the platform's track origin, is
free of block shapes over the whole die. The chip routes its crossing nets on
these tracks. The LEF abstract marks M1 to M7 as occupied elsewhere, so a
crossing net must stay on the reserved tracks.

Power
-----

The chip grid crosses the block on M8 with one VDD and one VSS strap in every
20 um of height. The block was analysed with VDD straps 5 um and VSS straps
15 um into each 20 um period, counted from the block's south edge, and with a
feed point wherever such a strap crosses a block M7 wire of the same net
(``signoff/cimbalom_mud.sources.toml``, 2,800 VDD and 2,600 VSS points). A
chip grid at another offset moves the feed points along the M7 wires and
needs the analysis again.

The block's limit is 2% of 0.63 V (12.6 mV) per rail at SS, measured from
those feed points, with the SRAMs at 4 mW for each 256x128, 7 mW for each
256x256 and 1.5 mW for the 128x64. The chip's own drop from its bumps down to
the M8 straps is the chip's budget and comes on top. The block does not share
its 2% with the chip.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk_fft`` (2,034.5 ps)
     - input delay 810 ps, 4 fF load, ``BUFx2`` driver
   * - ``s_axis_tready``
     - ``clk_fft``
     - output delay 810 ps, 4 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk_core`` (941 ps)
     - output delay 425 ps, 8 fF
   * - ``m_axis_tready``
     - ``clk_core``
     - input delay 425 ps
   * - ``scan_in``, ``scan_out``
     - either clock at 10 ns in ``shift``
     - 4 ns
   * - ``core_rst_n``, ``fft_rst_n``
     - asynchronous
     - held low for at least 16 ``fft_clk`` cycles

Port budgets count from the mean clock arrival at the block's registers. The
Liberty views (``make views``) carry the block's insertion delay in their
arcs, so the chip balances its clocks to the views, not to the ports. The
views were written without the SDC's driving cell, which would otherwise be
counted into every arc.

``scan_en`` and ``test_mode`` are static: both 0 in functional use and both 1
in shift. The block has 16 scan chains, 0 to 13 on ``core_clk`` (1,325 or
1,326 flops) and 14 and 15 on ``fft_clk`` (531 or 532 flops). Each scan flop
has only an inverting output, so a chain inverts the shifted bit once for
every flop.

Hand-off views
--------------

``make views`` writes the LEF abstract, Liberty at SS and FF in ``func``
(each corner in a session of its own), the netlist with and without supply
connections, SPEF, the SDC of each mode as read, and a copy of the GDS into
``build/views``, and checks every one.
