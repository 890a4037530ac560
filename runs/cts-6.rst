cts-6: clock tree rebuilt after the builder, judged at the tree stage
=====================================================================

We ran the clock tree stage again on ``3_place.odb`` of ``place-7`` (flow of
``a821ac6``) with a new ``flow/cts_post.tcl``. All figures below come from
``flow/report_clocks.tcl`` at SS with placement parasitics, because the
tree-stage database has no routing. They read 150 to 200 ps above routed
figures, so they compare with each other and not with ``route-5``.

Causes
------

* The pin side. ``core_clk`` enters at the south edge, (167.5, 0) um, and
  the port's driving cell in the SDC already puts it at 45.2 ps. Three
  buffers that ``repair_clock_nets`` added (two BUFx6f and one BUFx12f) then
  carry it 142 um north to the net that feeds both roots, at 153 to 156 ps.
  That stretch costs about 111 ps.
* Depth below the clock gates. A traced register leaves the root at 178 ps,
  reaches its gate at 263 ps and then passes seven BUFx16f levels of the
  gated subtree, about 30 ps each, to clock at 474 ps. The pin side alone
  cannot close that gap.
* Skew. The builder balances the gated subtrees coarsely. Leaves holding
  ``u_estimate_writer/estimate_write_data`` and
  ``u_lane_sequencer/lane_pilots`` arrived 520 to 529 ps against a median
  of 467 ps.
* SRAM branches. The ungated part of the tree has only 181 registers, so an
  SRAM's nearest tap can be 270 um away, and one buffer on such a wire lands
  anywhere once legalized. The flow of ``a821ac6`` ended its ninth round
  with 87 BUFx2 delay cells on SRAM branches (22 on ``u_estimate1``) and
  four SRAMs 50 to 69 ps behind their registers.

Changes
-------

* ``flow/cts_pre.tcl`` removes a chain of clock input buffers, not only the
  first.
* ``flow/cts_post.tcl`` rebuilds the pin-to-root stretch with one to three
  evenly spaced BUFx12f or BUFx16f SLVT buffers, keeping the earliest (two
  BUFx12f, roots 23.4 ps earlier). It then moves clock gates (first two
  rounds) and leaf buffers whose registers are off the median to a net of
  the same gated domain within 80 um, measures after every round, and undoes
  the rounds after the best one. Each SRAM gets a line of BUFx12f repeaters
  at most 70 um apart from the ungated tap that best fits the mean of its
  driving registers less 30 ps, measured after legalization and tapped again
  until it leads by 20 to 40 ps. The last round is measured too.
* ``flow/config.mk`` clusters up to 30 registers within 60 um, which cuts
  the tree from 1,383 to 882 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - flow of ``a821ac6``
     - new tree stage
   * - insertion min, mean, max
     - 475.1, 539.5, 625.4 ps
     - 416.2, 452.1, 485.4 ps
   * - skew at SS, FF
     - 150.3, 125.9 ps
     - 69.2, 56.2 ps
   * - SRAM clocks ahead of their registers, SS
     - -69.1 to +58.9 ps
     - 23.0 to 39.5 ps
   * - SRAM clocks ahead of their registers, FF
     - not measured
     - 6.9 to 25.5 ps
   * - delay cells on SRAM branches
     - 87
     - 0 (at most three repeaters an SRAM)
   * - hold buffers, SRAM input hold cells
     - 11,938, 1,968
     - 10,339, 1,785
   * - setup after repair, ``func``
     - -78.1 ps, -5.47 ns, 410 endpoints
     - -39.3 ps, -10.5 ns, 911 endpoints
   * - worst hold in the timing report
     - -98.1 ps
     - -77.2 ps
   * - ``clk_fft`` insertion, skew at SS and FF
     - 211.2, 11.3, 11.1 ps
     - unchanged

The new figures come from the steps after ``clock_tree_synthesis`` run on a
database saved right after it by a full stage run of an earlier version of
the script. The final script has not run as one ``make`` stage; its time is
estimated at 32 minutes. A run without the gate moves reached 105.7 ps of
skew, so leaf moves alone do not fix it.

Open points
-----------

* The total negative slack after repair doubled, with twice the failing
  endpoints. A run of the same kind of tree reached -2.1 ns, so repair
  varies widely from run to run; the cause is not known.
* The worst insertion, 485 ps at this stage, needs a shallower tree below
  the clock gates; that was not tried.
* Global route, detailed route and sign-off have not been run with this
  tree, so routed insertion, skew and the trunk share are unknown.
