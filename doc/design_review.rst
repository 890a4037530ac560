Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. Each finding below has its
failing case, its severity, the fix now in the specification (or the reason
for none), and the test or run that covers it. A finding whose test has not
landed is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-01
     - With the DMRS sequence still on the REs, a pair of QPSK values despreads
       to (h1000 + j h1001)/sqrt2, so port 1001 leaks fully into 1000.
     - high
     - The FFT side removes the sequence (interface notes, FFT-side
       requirements).
     - Bench run ``detection`` (both ports of a cover pair); model test of the leak with and without the sequence.
   * - DR-02
     - One interior coefficient word built for group 0 and applied to group 2
       estimates a subcarrier four positions away; the plain mirror is wrong
       at the upper edge of groups 0 and 2.
     - high
     - Each output uses the four nearest pilots of its own group, so weights
       depend only on the offset from the pilot grid (specification,
       Filtering).
     - Bench run ``filtering`` (every group at both edges and interior, 1, 2, 16 and 17 RBs); model test against the float MMSE estimate, better than -50 dB.
   * - DR-03
     - One CDM group without data, serving 1000 and 1001, user on 1006 and
       1007 at 10 N: a floor taken from candidates reads 11 N and nothing is
       detected.
     - high
     - The floor comes from the serving ports' three-pilot fit residual,
       bounded below by the configured minimum; no candidate gives an empty
       mask.
     - Bench run ``detection`` (user on 1006 and 1007 at 10 N, ten candidates, one, none). The same case at 0.4 us delay spread fails in the model and stays listed (specification, Noise floor).
   * - DR-04
     - The ratio \|R1\|/R0 of a flat channel is 0.969 over 16 RBs and 0.5 over
       one, and a port 3 N above noise reads as a long delay.
     - medium
     - R0 over the same position pairs as R1, and the floor subtracted from
       it (specification, Delay-spread selection).
     - Bench run ``detection`` (flat channel at 1, 4 and 16 RBs, low SNR); model test.
   * - DR-05
     - A serving port at 35 dB with 0.5 us mean delay leaks -26.5 dB into its
       frequency-cover partner, which then reads as a user.
     - medium
     - The FFT side compensates the timing offset, and the detector adds a
       leak factor times the partner's energy to the threshold.
     - Bench run ``detection`` and a model test. The model test also passes with a leak factor of 0, because the curvature term already raises the floor, so the leak term is not exercised (weakness).
   * - DR-06
     - A gated unit's enable stays 0 during reset, so its synchronously reset
       flops (m_axis_tvalid among them) keep random values.
     - high
     - Each root gate's enable is the unit's busy signal or its reset.
     - Bench run ``reset_both`` (start with scan_en high, then both resets at minimum length) and the four-state reset check, which found ``m_axis_tlast`` unknown after reset until the egress reset it.
   * - DR-07
     - An FFT reset at word 200 of a 433-word BLOCK leaves the parser waiting
       for 233 more words and swallows the next packet; after a core reset a
       packet's tail is read as a header.
     - high
     - Start-of-packet bit in the FIFO word, parser resynchronization on it,
       type codes that avoid 0x00 and 0xFF.
     - Bench runs ``reset_core`` and ``reset_fft`` (each reset at words 9, 150 and 300 of a BLOCK, then a CONFIG and a BLOCK).
   * - DR-08
     - With one read a cycle and a two-entry skid buffer, a word arrives from
       the SRAM when both entries are full, and the macro does not hold it.
     - high
     - Credit-based reads into a four-entry buffer that covers the read round
       trip.
     - Bench run ``stalls`` (m_axis_tready stalls of 1 to 3 cycles at 25% and 75%).
   * - DR-09
     - The platform's clock-gate map ties the test pin low, so a bank behind
       a synthesized gate shifts on some edges only.
     - high
     - Every gate's test pin on the test-enable net ``scan_en``; the flow
       leaves scan_en and test_mode free.
     - Flow check of the placed design (no clock gate with a constant or open test pin); scan shift simulation through all 16 chains (``tests/scan``), which fails unless some chain passes a synthesized gate.
   * - DR-10
     - All twelve ports active at equal energy detect nothing (same fault as
       DR-03).
     - high
     - As DR-03.
     - As DR-03.
   * - DR-11
     - A COEF packet with an early tlast has already overwritten part of a
       set.
     - medium
     - The touched sets are marked invalid and blocks that select them are
       flagged.
     - Bench run ``packets`` (truncated COEF then a block, data not compared); model test.
   * - DR-12
     - A BLOCK whose lower guard flag is 0 where the allocation has a
       neighbour passes the length check, and the lanes read stale guard
       pilots.
     - medium
     - The parser derives the guards from the allocation and drops a
       mismatch.
     - Bench run ``packets``; model test.
   * - DR-13
     - A 0.16 um M6/M7 strap needs 0.304 um with spacing, and only 0.288 um is
       free between two reserved tracks.
     - high
     - M6 and M7 straps are groups of 0.032 um wires on free tracks; wide M5
       straps carry the current.
     - Open: power grid script written; drop analysis and the reserved-track report need the routed database.
   * - DR-14
     - SRAM clocks 40 to 60 ps early miss the 50 ps SRAM hold at FF on every
       SRAM input.
     - high
     - Offset at most 40 ps at SS, one hold cell budgeted per SRAM input, no
       repair chains.
     - ``flow/cts_post.tcl`` sets each SRAM branch 0 to 40 ps ahead of its registers at SS (run cts-2: all eleven converge); FF hold at the SRAM inputs is in the sign-off run.
   * - DR-15
     - Estimate columns of 33.0 um hold a 33.25 um macro, so neighbours
       overlap by 0.25 um.
     - medium
     - Column positions come from the LEF sizes; abutted pairs; blockages on
       slivers.
     - Flow check of the placed design (macro overlap, orientation, columns).
   * - DR-16
     - Port to egress flops through four LVT trunk stages, two gates and two
       buffer levels comes to 355 to 395 ps, over 350 ps.
     - medium
     - SLVT trunk buffers and root gates, synthesized gates at the leaves
       (changed in the third review below).
     - Open: ``flow/report_clocks.tcl`` measured 712 ps in run cts-1 and about 500 ps in cts-2, both over 350 ps.
   * - DR-17
     - The 2% drop limit was held to need splitting with the chip grid.
     - medium
     - No change: the limit is the block's own drop from the chip grid's
       feed points, and the integration notes state the chip's share.
     - Integration notes, Power.

Second review
-------------

A second reading of the plan found four more cases, each now fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-18
     - With the floor defined as R0 - \|R1\| of the serving ports, the
       delay-spread ratio \|R1\| / (R0 - floor) of a serving port is exactly 1
       for every channel, so every channel selects the same set.
     - high
     - The floor is the three-pilot fit residual, which does not use R1
       (specification, Noise floor and Delay-spread selection).
     - Bench run ``detection`` (sets 0 to 3 follow the channel); model test of the set selection.
   * - DR-19
     - Edge outputs defined as within 1.5 pilot spacings of the allocation
       edge: group 0's subcarriers 7 and 8 index past the eleven edge words,
       and group 2's subcarriers 9 and 10 read a pilot outside the
       allocation.
     - high
     - The edge ends at the second pilot from the edge in the port's own
       group: subcarriers 0 to 2g + 6 at the lower edge, 2g + 1 to 11 at the
       upper (specification, Filtering).
     - Bench run ``filtering``; model test that the edge rule reads no pilot outside the allocation.
   * - DR-20
     - After an FFT reset the write pointer can reach the core one cycle
       before the reset state, and the core pops a stale entry, replaying an
       old CONFIG.
     - high
     - An FFT reset clears neither pointer, so no pointer jumps while the
       core reads. The write pointer is a Gray register that a write
       changes in one bit, and the entry at the pointer is written under an
       enable made of registers, so a reset asserted at an edge leaves the
       old or the next pointer over a whole word. Only a core reset clears
       the pointers, while the core side is in reset (specification,
       Resets).
     - Bench runs ``reset_sweep`` (each reset asserted 0 to 8 core cycles into a word's transfer), ``reset_fft_backlog`` and ``reset_fft_coef`` (an FFT reset with the FIFO full of CONFIG, COEF and BLOCK words). An RTL simulation cannot show a flop resolving at the assertion edge.
   * - DR-21
     - A full-scale port with 20,000 on both subcarriers and both symbols
       sums to 40,000 in the time combine and wraps to -25,536.
     - high
     - Both despread stages halve, rounding toward minus infinity, so no
       legal input wraps.
     - Bench run ``detection`` (full-scale equal-symbol block); model test.

Third review
------------

The first clock tree (run cts-1) changed two parts of the clock plan: leaf
gates are synthesized only in the units without a root gate, and the SRAM
clock pins get branches of their own after the tree (specification, Clocks).
A reviewer who had no part in the plan or the change checked it against the
requirements and the plan. Each finding and what became of it:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-22
     - An SRAM branch tapped from the nearest ungated leaf buffer: the
       ungated registers sit at the west edge, so the estimate macros at the
       east are 150 to 215 um away and would be 59 to 124 ps late, with a
       clock slew over the SRAM's 227 ps limit and about 13,000 hold cells.
     - high
     - The branch is chosen by timing: it moves up the tree when late and
       takes delay cells when more than 40 ps early (``flow/cts_post.tcl``).
     - Run cts-2 (every SRAM 0 to 40 ps ahead); clock slew and SRAM hold in the sign-off run.
   * - DR-23
     - With LVT or RVT buffers below the egress root gate the insertion delay
       is 355 to 427 ps; it fits 350 ps only with SLVT buffers and no wire.
     - medium
     - The tree uses SLVT buffers only.
     - Open: 350 ps not reached (``flow/report_clocks.tcl``).
   * - DR-24
     - The synthesized netlist has 157,611 cells, over the 150,000 bar unless
       buffers and ties are left out of the count.
     - medium
     - The bar counts logic cells, buffers and ties aside (sign-off size
       check); about 143,000 here.
     - Sign-off ``size``.
   * - DR-25
     - Each enable multiplexer is a four-input cell and takes padding, about
       500 um2 that the 52% sizing leaves out.
     - low
     - None: the core is sized from the synthesized area at floorplan, and
       the padding is counted in the placed utilization.
     - Flow check of the placed design (utilization).
   * - DR-26
     - Registers behind enable multiplexers clock every cycle inside an
       active unit, which adds to the full-load current of the lane region.
     - low
     - None in the plan; the drop is analysed from the workload's activity.
     - Sign-off ``ir``.
   * - DR-27
     - The test-pin rule was restated only for the root gates.
     - low
     - It holds for every gate, including the 14 kept leaf gates.
     - Flow check of the placed design; scan shift simulation.

Closure plan review
-------------------

After the first full pass (``route-6``) the plan gained its sections on size
and closure. A reviewer who had no part in them checked them against the
requirements and the plan. Each finding and what became of it:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-28
     - One hold cell at each SRAM input misses at FF. With about 38 ps of
       clock-to-output from an SDFH flop and 15 ps from a BUFx2 against 50 ps
       of SRAM hold and 8 ps of uncertainty, the slack is the SRAM's FF clock
       lead less about 5 ps, and the lead falls by 14 to 16 ps from SS to FF.
       The lead is also taken against the mean of all driving registers, while
       hold is per launching register.
     - high
     - The hold delay at SRAM inputs is budgeted from the FF figures per
       launching register; the 0 to 40 ps window at SS bounds skew only
       (specification, Clocks).
     - ``grt-10n`` (runs/cts-8.rst): up to three hold cells an input, 4,800
       cells in front of SRAM inputs, and hold met in the flow's two-corner
       session after global route. Routed (``route-10``, whole sign-off
       run): hold at FF is met at every SRAM input; the only FF misses are
       first flops of five chains, in the egress, from ``scan_in[1]``,
       ``[2]``, ``[3]``, ``[7]`` and ``[8]`` (-3.6 ps at worst). Final
       (``route-11``, whole sign-off run): hold met at every corner, +5.6 ps
       at FF, after the routed ECO's hold buffers and a second swap ECO.
       Release (``route-13``, whole sign-off run of ``make signoff``): hold
       met at every corner, +4.9 ps at FF.
   * - DR-29
     - Clock figures at the tree stage read 170 to 216 ps above the routed
       ones, and unevenly by sink, so SRAM taps set there land 45 ps or more
       off and the skew budget cannot be judged.
     - high
     - Insertion, skew and SRAM leads are judged after global route and
       accepted only on the routed layout at SS and FF; the SRAM taps are set
       again after global route.
     - The clock report with global-route parasitics in ``grt-10``
       (runs/place-8.rst), where two SRAM clocks set at the tree stage lead
       by 48.3 and 54.1 ps. Routed (``route-10``, runs/route-10.rst): skew
       74.8 ps at SS and 65.3 ps at FF, SRAM clocks 11.5 to 32.5 ps ahead at
       SS and 2.5 to 25.6 ps at FF, against 80.5 ps and 11.9 to 27.1 ps
       after the global route of the same tree (``grt-10n``). Final
       (``route-11``, after the routed ECO split 13 wide leaves): 74.5 ps
       and 61.2 ps, SRAM clocks 11.5 to 33.1 ps and 2.5 to 25.8 ps ahead.
       Release (``route-13``, runs/route-13.rst): 74.3 ps and 61.2 ps, SRAM
       clocks 11.3 to 30.8 ps and 2.3 to 23.8 ps ahead.
   * - DR-30
     - Placement regions are fences. Cells added after the floorplan (about
       16,400 tree, hold and SRAM input cells in ``route-6``) and the root
       gates in the top belong to no group, so the detailed placer would push
       a domain's tree buffers to its edges and leave the pilot macros' input
       cells no rows near their pins.
     - high
     - The regions only set where each unit's cells start global placement,
       and the placer keeps that start; no region exists when cells are
       legalized or added. The estimate banks' pin edges keep rows outside
       the regions, and the writer and the egress belong to none
       (specification, Floorplan).
     - ``place-10``: the placement picture by unit (runs/placed.png) and
       the domains' register boxes; the tree figures after global route in
       ``grt-10`` (runs/place-8.rst); the routed picture with the trunk
       and the domains' boxes of ``route-10`` (runs/route-10.rst); the
       final pictures of ``route-11`` (runs/routed.png) and of the release,
       ``route-13`` (runs/route-13.png).
   * - DR-31
     - The trunk share cannot be judged before detailed routing: the rule
       report reads global-route guides without pin access, and a shorter
       trunk keeps the same M1 to M4 wiring per pin, so its share falls.
     - medium
     - The share is accepted only on a detailed route, with the trunk nets and
       their segments below M5 listed; trunk cells are few and strong.
     - ``route-10``: 92.49% of 14,142.3 um on M5 to M7, missed; the nets and
       segments below M5 are listed by ``make report-trunk-layers``
       (runs/route-10.rst), mostly the short nets between levels below the
       root gates. ``route-11``: 92.28% of 14,595.3 um, missed. Trial
       ``route-12`` (runs/route-12.rst) traced most of the rest to trunk
       segments that the global router put on M6 inside the M6 supply
       groups, moved those guides out of them in the routed ECO and read
       94.74% of 14,645.7 um, still missed; 752 um of the 872.6 um below
       M5 lies within 1 um of a pin. Release (``route-13``, without the
       guide move): 92.40% of 14,676.5 um, missed.

Egress output stage review
--------------------------

The egress output buffer was changed after the first full pass (specification,
RTL freeze). A reviewer who saw only the specification's Egress section, the
interface notes and the change walked through transfers with the queue empty,
partly full and full, back-pressure held for many cycles, a header behind
queued words, blocks with no estimated port and a reset within a block, and
ran a random simulation of 200,000 cycles for five seeds against the earlier
RTL with the same word counts. No functional failure was found. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-32
     - ``m_axis_tready`` still drives the load of the 257 output flops, a high
       fanout from a port with 516 ps left inside the block.
     - medium
     - None in the RTL; the flow buffers the enable.
     - Open: sign-off setup of the next routed run.
   * - DR-33
     - The macro read data passes the bypass multiplexer and the output
       register's hold multiplexer, about as deep as the old shift path.
     - low
     - None.
     - Open: sign-off setup of the next routed run.
   * - DR-34
     - Every push writes a queue entry, also a word that goes straight to the
       output register, so streaming writes 257 flops a word more than needed.
     - low
     - None: the write enable stays free of the port's ready. The idle power
       is unchanged, since the egress is gated when idle.
     - Sign-off ``power`` and the project's idle to full-load ratio.
   * - DR-35
     - Only the read credit keeps a push out of a full queue; nothing in the
       RTL checks it.
     - low
     - None in the RTL.
     - Bench run ``stalls`` (all four words held for 9,288 cycles).
   * - DR-36
     - Pointer, count and held-word widths are fixed at two and three bits,
       so another ``ENTRIES`` would fail silently.
     - low
     - None: the depth is fixed by the specification.
     - None.
   * - DR-37
     - The specification did not say that the output register counts among
       the four words.
     - low
     - The Egress section says so.
     - None (text).

Core clock distribution review
------------------------------

Release 1.0 missed the insertion delay and the trunk share, so the core
clock distribution was planned again (specification, Clocks). A reviewer who
had no part in that plan read it with the requirements and the records of
release 1.0 against the budgets. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-38
     - The insertion budget had no margin. With the pin buffer driving an
       unrepeated feed of about 155 um, the pin segment is near 70 ps, not
       45. A tap some 370 um from the pin costs about 150 ps through four
       strong buffers, and 170 ps with a buffer at the tap. A copy that
       carries about 1,400 detector registers in an ICGx5 takes about 62
       ps. The sum is 345 to 367 ps against 350.
     - high
     - The pin segment is budgeted at 70 ps and the taps are unbuffered.
       Copies are ICGx8DC with at most four first-level buffers, and a
       dense tap gets several copies (about 325 ps planned).
     - The project clock report with its segment table, after global route
       of the tree and routed, at SS and FF: ``grt-14`` reads 405.7 ps at
       SS (pin 98.1, distribution 155.9, copy 32.7, levels 119.1 ps on the
       latest path) and ``cts-16b``, the distribution of
       ``flow/distribution``, 391.6 ps after a global route of the tree;
       both miss (runs/route-14.rst).
   * - DR-39
     - The trunk share would stay near 94%. The supply-group rule was
       planned for the distribution only, but the levels and gates held
       830 of the 1,220 um below M5 on ``route-13``. About 1,440 trunk pins
       remain, and an SRAM hung straight on a tap is 105 to 125 ps early,
       so the delay cells that set its lead add wiring below M5.
     - high
     - Every trunk net's horizontal guides leave the M6 supply groups
       before the detailed route (``flow/route_trunk.tcl``). Each SRAM clock
       goes through an ungated buffer pair that matches its unit's copy and
       first level, with at most two delay cells.
     - Open: the product-rule report and ``make report-trunk-layers`` on a
       detailed route with this tree. ``route-14`` did not finish
       (runs/route-14.rst). ``grt-14`` has 1,121 trunk pins on
       ``clk_core`` and 182 on ``clk_fft``.
   * - DR-40
     - With geometric branch points, all four second-level buffers, four of
       eight third-level buffers and four of sixteen taps fall on pilot or
       estimate columns. Moving the east taps into the 14 um egress column
       puts a tap buffer and a writer copy 4 um from a strap, about 11 mV
       of drop on their own.
     - medium
     - Branch points and taps lie in the logic columns or the mid-height
       band, at least one strap pitch (5.4 um) from a macro edge, and each
       branch point lies halfway along a shortest path between its
       children, so its legs have equal length. Copies sit 40% of the way
       from the tap towards their loads.
     - The placement picture with the distribution drawn (runs/grt-14.png).
       The drop analysis at the tap cells needs a routed layout and has not
       been run on ``route-14``.

The double-width, double-spacing trunk rule of the clocking plan was not
applied in any layout up to release 1.0, and no record gave a reason. Since
``grt-14`` the feed and the branch nets carry it on M4 to M7; the copy,
first-level and leaf nets do not.

The review also found that the enable reaches every copy with about 750 ps
to spare, that the register comparison accepts cloned gates, that the
free-running tree adds under 1 mW of idle power, that a delay-cell SRAM
branch keeps its SS lead at FF, that the double-width wire fits between
reserved tracks and that OCV across the splits adds at most about 5 ps.
