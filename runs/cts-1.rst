Clock tree runs cts-1 and cts-2
===============================

cts-1 (flow of ``f8d9ccb``, RTL of ``aa9ca7e``)
-----------------------------------------------

The first tree was built with the stock builder on a placement that met
timing (``func`` WNS -0.3 ps at SS). It failed in legalization::

    [INFO DPL-0035]  clkbuf_leaf_3_core_clk
    [ERROR DPL-0036] Detailed placement failed.

The builder had given the SRAMs a branch of their own and put its leaf buffer
on the seam of two abutted estimate macros at the north edge, more than the
legalizer's reach from any row. ``-obstruction_aware`` did not move it. The
SRAM clock pins are now left out of the tree and each SRAM gets its own buffer
afterwards (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).

With that, the tree was built, but badly. After repair, at SS with
placement parasitics (``flow/report_clocks.tcl`` on the tree and global route
of this run)::

    clk_core at SS: max insertion 712.0 ps, skew 584.5 ps
    6 of 11 SRAMs ahead of their registers by 95 to 468 ps

Setup was repaired to -8.75 ps (one root-gate enable). Hold was not: repair
stopped with 12,020 endpoints found and 5,603 still failing at FF (878 SRAM
inputs, 2,294 scan inputs, 2,431 data inputs), worst -171 ps at an SRAM write
pin, after 1,677 hold buffers.

The cause is the nesting of clock gates. Synthesis gives one leaf gate to each
enable, so a gate behind a root gate drives up to 1,024 registers through a
tree of its own. The builder balances the root gate's subtree against the
leaf gates' subtrees with chains of delay buffers (one path had five in
series), so the registers under the deepest gates arrive at 650 to 800 ps
and the root gates' clock pins at about 210 ps. That gap is also what broke
the enable paths of the root gates (-142 ps before repair) and left the
ungated registers and SRAMs hundreds of picoseconds apart from the gated ones.

Attempts on the same placement (scratch runs, not part of the flow):

.. list-table::
   :header-rows: 1

   * - tree
     - worst insertion at SS (ps)
     - setup WNS before repair (ps)
   * - stock builder
     - 742
     - -142
   * - stock, ``-no_insertion_delay``
     - 712
     - -231
   * - leaf gates split to 12 registers, only root nets built
     - 824
     - -934 (enable nets unbuffered)
   * - leaf gates split to 16, enables buffered, wider clusters
     - 834
     - -271

Splitting made it worse because the builder treats the gates' clock pins as
macro sinks with trees of their own. The figures of this run that did pass:
SLVT share 25.35%, trunk 98.8% on M5 to M7 (from global-route guides), no
padding or reserved-track fault.

Detailed routing of this run stopped at 20% with DRT-0255 on ``core_clk`` and
``core_rst_n``: the square M4 pins on the south edge left no legal via, since
the via enclosure would cross the die edge. ``flow/pins.tcl`` now makes the
north and south pins 0.288 um deep. For this run and cts-2 the pins of the
saved databases were reshaped by a one-off script to the same shapes, and
routing went on; a clean build places them so from the start.

cts-2 (flow of ``f9a3426``)
-----------------------------

Leaf gates are now synthesized only in the units without a root gate
(the ingress FIFO's storage words and the parser's configuration), 14 in
all; registers with an enable behind a root gate get a feedback multiplexer.
Synthesis grew from 135,643 to 157,611 cells (standard-cell area +14%), and
the core grew to keep 51.6% starting utilization (die 321.41 x 267.84 um).
Placed timing at SS was -26.9 ps (TNS -1.2 ns), inside the 47 ps allowed
before routing.

The SRAM branches are now set by timing: each SRAM clock is moved up the tree
or given delay cells until it is 0 to 40 ps ahead of the mean arrival at the
registers that drive its inputs. All eleven converged in six rounds::

    [INFO FLW-0948] Round 5: u_estimate1/u_ram clock 35.3 ps ahead of its registers.
    [INFO FLW-0948] Round 5: u_pilot2/u_ram clock 2.9 ps ahead of its registers.

Before repair the worst clock arrival at SS was 497 ps (against 742 in cts-1)
and the setup skew 296 ps. After repair and global route
(``flow/report_clocks.tcl``, placement parasitics) ``clk_core`` has 594.5 ps
of insertion and 153.2 ps of skew at SS, and ``clk_fft`` 210.8 ps and
12.2 ps. Setup was -14.4 ps after the tree and hold was met at FF with 9,270
hold buffers, against 5,603 failing endpoints in cts-1. Insertion and skew of
``clk_core`` stay over their targets after two attempts; the remaining depth
is the root gates' subtrees and the delay cells that balance the ungated
registers against them.
