route-12: the clock trunk out of the M6 supply bands (trial)
============================================================

``route-12`` is the third attempt at the trunk rule (at least 95% of the
clock trunk on M5 to M7), after the builder's tree of ``route-6`` (93.00%)
and the tree built to a budget of ``route-10`` and ``route-11`` (92.49%,
92.28%). It is ``route-11``'s chain from the first threshold-voltage ECO
on, made with the flow of ``1049738`` and ``ECO_TRUNK_GUIDES = 1`` in
results folder ``r12``: the routed ECO's repair step moves the trunk's
guides out of the M6 supply bands (``flow/trunk_guides.tcl``) and routes
those nets again. The stages before it are those of ``route-10`` and
``route-11`` (folder copied). The routed ECO ran at six threads, as
``ECO_ROUTE_CORES`` gives, and was started with four tries allowed
(``ECO_ROUTE_TRIES`` was 4 then; ``1049738`` allows six); its fourth try
completed. The step ran as ``1049738`` has it, where ``ECO_TRUNK_GUIDES``
switches it on. No whole ``signoff`` run was made on it.

Why the trunk wiring falls below M5
-----------------------------------

On ``route-11``'s final database the trunk (618 nets; 14,795.4 um by
``make report-trunk-layers``, which counts each detailed shape's long side)
has 1,229.7 um below M5 (8.31%). Scripts run on its databases found:

* By shape length: 514 um of it is in shapes of 1 um or more, 426 um of
  those on M4; 232 um in shapes under 0.2 um (via landings and patches).
* By place: 822 um lies within 1 um of one of the nets' 2,115 pins
  (0.39 um a pin), 407 um away from pins.
* By the M6 supply groups: of the 512 um in M4 shapes of 0.5 um or more,
  399 um lie within 0.4 um of an M6 supply wire, although that strip is a
  quarter of the height; 313 of the 407 um away from pins lie in a band.
* The guides: on ``route-10``'s detailed route, 1,007.6 of its 1,163.0 um
  below M5 are on nets whose guides below M5 are only their pins' own
  stacks; 9 nets had M2 to M4 guides away from pins (98.6 um), among them
  the sequencer's ``l2_14`` and ``l2_18``. ``sequencer_clk``'s guide runs
  on M6 at y = 143.64 to 144.21 um, inside the supply group at 143.10 to
  144.22 um, and its wire runs there on M4 in pieces of 1 to 6 um between
  the M5 straps.

An M6 supply group (``flow/pdn_straps.tcl``) takes four gaps between
reserved tracks. Each gap holds VDD on its first free track and VSS on its
third; the tracks between are free, but the M5 to M6 vias of the supply
wires at every M5 strap (5.4 um pitch, VDD and VSS) take them, so the
router leaves M6 at each strap and drops to M4. The global router does not
see this: a plain global route of ``4_cts.odb`` gave the stage's guides
again (so the incremental repairs are not the cause), and with the band rows
closed on M6 for the whole global route by a temporary obstruction, the
clock nets' M2 to M4 guides away from pins grew from 98.6 um on 9 nets to
1,401.6 um on 116: the global router sends clock segments below their layer
range when M6 is short there, so closing the bands to it makes the share
worse. The step therefore works on the guides after global routing.

The guide step
--------------

In the routed ECO's repair step, after its incremental global route, each
trunk net's horizontal guide in a band (an M6 guide in a gcell row that lies
at least half in a band widened by 0.1 um, or an M2 or M4 guide away from
the net's pins) moves to M6 in the nearest row outside every band; each of
its ends keeps a stack from its own layer to M7 in the old row and M5 and M7
guides between the old row and the new one. Vertical M3 guides away from
pins move to M5. Each changed net loses its wire::

    [INFO FLW-1022] Trunk guides: 296 guides (1202.7 um) moved out of 41 M6 supply bands, 143 trunk nets to route again.

The repair before it gave the figures of ``route-11`` exactly (13 leaves
split into 38 copies, 491 cells added, 4,110 nets changed).

Routed ECO: detailed route
--------------------------

The route stopped three times on a pin without an access point (DRT-1231),
and ``make eco-route`` released the stopped cell's nets each time::

    try 1: u_egress/entry_data\[698\]$_DFFE_PP_/SE       iteration 0, after about 18 min
    try 2: u_port_detector/pair_energy\[103\]$_DFFE_PP_/SE  iteration 1, after about 64 min
    try 3: u_lane_sequencer/window\[0\]\[127\]$_DFFE_PP_/D  iteration 1, after about 56 min
    try 4: 15461, ..., 28, 8, 0 violations; completed, 63.6 min, peak 45.6 GB

Tries 1 and 3 stopped on the pins of ``route-11``'s two stops. The stopped
pins sit among nets that the ECO rebuilt: in the database before try 4, the
cell of ``entry_data[698]`` has its clock on a split leaf
(``clk_core_u_egress_l4_64_net``) and its SE pin on ``u_egress/net32992``,
a net of the scan-enable tree that the slew repair split, both without a
wire, and so do its neighbours ``entry_data[186]`` and ``m_axis_tdata[189]``.
The stops cost ``route-11`` 81 minutes and ``route-12`` about 2.4 hours;
the routed ECO of ``route-12`` took 3 h 45 min in all (11:59 to 15:44).

Trunk share
-----------

The product-rule report on the routed ECO's database
(``make report-product-rules``; fill and the swap ECO after it move no
wire)::

    trunk length per layer: M2 115.5 um (0.8%), M3 265.5 um (1.8%), M4 390.0 um (2.7%),
      M5 7138.1 um (48.7%), M6 6705.5 um (45.8%), M7 31.2 um (0.2%)
    FAIL trunk: 94.74% of 14645.7 um on M5 to M7 over 618 nets, target 95%

``route-11`` read 92.28% of 14,595.3 um. The wiring below M5 fell from
1,229.7 to 872.6 um by ``make report-trunk-layers`` (5.88% of 14,844.6 um
by its measure), and the part more than 1 um from the nets' pins from 407 to
120 um; 752 um lie within 1 um of a pin. The rule misses by 38.6 um of
wiring below M5 (770.9 um against 732.3 um allowed by its measure). The
largest remaining nets are the eight builder nets of the ingress FIFO's
synthesized clock gates (17 pins each, 122 um below M5 together); their
wiring below M5 was not studied further.

Second swap ECO
---------------

``make eco-final`` on the routed ECO's extracted database::

    [INFO FLW-0960] Before the ECO: setup 5.0 ps, hold -3.8 ps.
    [INFO FLW-0963] Setup round 1: 7 cells to SLVT, worst setup 8.6 ps.
    [INFO FLW-0964] Hold round 1: 219 cells one flavour slower, worst hold 1.6 ps.
    [INFO FLW-0964] Hold round 4: 0 cells one flavour slower, worst hold 5.4 ps.
    [INFO FLW-0965] After the ECO: setup 8.6 ps, hold 5.4 ps, 0 pins over their slew limit; 7 setup, 0 slew and 234 hold swaps.

``route-11`` needed 34 hold swaps here (-4.2 to +5.6 ps). The hold rounds
ended at 5.4 ps, under their 10 ps margin, when a round found no more cell
to swap. Why 234 swaps were needed against 34 was not studied.

Clock tree and hold cells, routed
---------------------------------

The project's clock report on ``route-12``'s ``6_final.odb``
(``make report-clocks``), against ``route-11``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``route-12``
     - ``route-11``
   * - ``clk_core`` insertion at SS, min / mean / max
     - 350 ps
     - 422.8 / 448.9 / 499.9 ps
     - 427.0 / 451.3 / 501.4 ps
   * - ``clk_core`` skew at SS and FF
     - 80 ps
     - 77.1 ps, 61.9 ps
     - 74.5 ps, 61.2 ps
   * - SRAM clocks ahead of their registers at SS
     - 0 to 40 ps
     - 5.2 to 28.5 ps
     - 11.5 to 33.1 ps
   * - ``clk_fft`` insertion and skew at SS
     - 350 ps, 80 ps
     - 258.1 ps, 16.1 ps
     - 257.5 ps, 14.7 ps

Padding (40,149 cells) and the reserved tracks (831 on M6, 997 on M7) pass
as before. Hold cells are those of ``route-11``: 8,106 (SRAM inputs 4,826,
scan inputs 2,473, functional 807). Finish took 9 minutes and GDS under
one.

Not run on ``route-12``
-----------------------

No whole ``signoff`` run, no scan shift, no idle power and no hand-off
views: it is a trial of the trunk step, and the released layout will be a
new one (integration notes, Status and history). Its database is in ``build/flow/results`` folder
``r12`` of the machine that ran it, not in the repository.

Picture
-------

runs/route-12.png is ``route-12``'s final database by unit
(``make plot-placement``), the trunk's routed wires on top: red on M5 to
M7, black on M2 to M4.
