Cimbalom-MUD specification
==========================

Cimbalom-MUD is the DMRS co-scheduled-user detector and channel estimator of
one FR1 component carrier. It takes the DMRS resource elements (REs) of a slot
from the FFT, finds which DMRS type-2 ports beyond the serving ones carry a
co-scheduled user, and estimates the channel of every active port for the
equalizer. The modem carries two copies of the block, one per carrier.

The block is one flat level, ``cimbalom_mud``, on the ASAP7 kit with eleven kit
SRAMs. The core clock ``clk_core`` runs at 1.0625 GHz (941 ps) and the FFT side
clock ``clk_fft`` at 491.52 MHz (2,034.5 ps), asynchronous to it. Port names,
packet and word layouts are given in the interface notes (*Cimbalom-MUD
interface*); this document gives the function, the pipeline and the budgets.

Data flow
---------

Data moves from west to east:

.. code-block:: text

   s_axis --> ingress_fifo --> packet_parser --> despreader --> pilot banks (4)
                                    |                 |               |
                                    |          port_detector          |
                                    |          delay_spread           |
                                    v                 v               v
                               coefficient SRAM --> lane_sequencer + mmse_lane x LANES
                                                              |
                                                       estimate_writer --> estimate banks (6)
                                                                                 |
                                                                     egress --> m_axis

Work runs in blocks of at most 16 resource blocks (RBs). A block's REs arrive
as one BLOCK packet, are despread into one half of the pilot banks, and are
then filtered while the next block is despread into the other half. The
estimates of a block go to one of two buffers in the estimate banks, and the
egress sends them while the lanes fill the other buffer.

Notation
--------

* ``g`` is the CDM group (0 to 2), ``f`` the frequency cover (0 or 1) and ``t``
  the time cover (0 or 1). Port ``p = 6t + 2g + f`` is DMRS port ``1000 + p``,
  as in TS 38.211, "Physical channels and modulation", section 7.4.1.1.2,
  table 7.4.1.1.2-2 (configuration type 2, two symbols).
* Within an RB, group ``g`` occupies subcarriers ``2g``, ``2g+1``, ``2g+6`` and
  ``2g+7``. The two adjacent subcarriers of a group form a pair.
* ``nrb`` is the block's RB count (1 to 16), ``lg`` and ``ug`` its lower and
  upper guard flags. The stream carries ``S = nrb + lg + ug`` RBs per symbol.
* The RB slot of stream RB ``q`` is ``q + 1 - lg``. Slot 0 is the lower guard,
  slots 1 to ``nrb`` are the block's own RBs and slot ``nrb + 1`` the upper
  guard. A slot without a guard RB is not written.
* The pilot position of a pair is ``n = 2 * slot + h``, where ``h`` is 0 for
  subcarriers 0 to 5 of the RB and 1 for 6 to 11. There are at most 36
  positions (0 to 35). The block's own positions are ``n = 2`` to
  ``2 * nrb + 1``, and ``m = n - 2`` (0 to ``M - 1``, ``M = 2 * nrb``) numbers
  them.
* A complex sample is a 16-bit I and a 16-bit Q in two's complement. ``>>`` is
  an arithmetic shift right, which rounds toward minus infinity.

Despreading
-----------

The stream sends the first DMRS symbol of the block, then the second, each in
ascending subcarrier order. Word ``i`` of the body is symbol
``s = i / (12 S)`` and stream subcarrier ``k = i mod (12 S)``, which lies in
stream RB ``q = k / 12`` at subcarrier ``c = k mod 12``. Its group is
``g = (c mod 6) / 2`` and it is the first (``k' = 0``) or second
(``k' = 1``) RE of its pair.

For each pair, each antenna and each of I and Q, the frequency cover is
stripped with a halving sum and difference:

.. code-block:: text

   a(f=0) = (y0 + y1) >> 1
   a(f=1) = (y0 - y1) >> 1

where ``y0`` is the pair's first RE and ``y1`` its second. Both results always
fit in 16 bits.

In the first symbol the two results are written to the pilot banks at the
locations of ports ``2g + f`` (``t = 0``). In the second symbol the
time-cover combine reads the first symbol's value ``a0`` of each ``f``, and
with the second symbol's ``a1`` writes

.. code-block:: text

   p(t=0) = (a0 + a1) >> 1     to port 2g + f,      the address just read
   p(t=1) = (a0 - a1) >> 1     to port 6 + 2g + f

Both stages scale by one half and round toward minus infinity, so a legal
full-scale input never wraps. The results are the despread pilots ``x_p[n]``
of all twelve ports.

The combine loop is five cycles from the read address at the SRAM pins to the
write at the SRAM pins: address register, SRAM read, read data register,
add-and-select register, write. Each address is read once and written once in
the second symbol, so the loop has no read-after-write hazard.

Pilot banks
-----------

Four ``fakeram_256x128`` macros hold the despread pilots. A pilot word holds
one port at one position for the four antennas, in the RE word layout.
Position ``n`` of port ``p`` (with its ``t`` and ``g``) is stored at

.. code-block:: text

   v       = n + t + g
   bank    = v mod 4
   address = 128 * half + 10 * p + v / 4

The half alternates with every block that the parser accepts, starting at 0
after reset. The offset ``v / 4`` is at most 9, so a port takes ten addresses
of each bank and a half takes 120 words of 128.

In the second symbol a pair costs four accesses on bank ``(n + g) mod 4`` (two
reads and two writes) and two writes on the next bank. The despreader has
priority on every bank; the lanes' prefetch reads take the free cycles.

Detection metrics
-----------------

While the second symbol is combined, the port detector accumulates four sums
for each port ``p`` over the block's own positions ``m = 0`` to ``M - 1`` and
the four antennas ``a``. With ``x = x_p,a[m]`` and ``e(m)`` the sum over the
antennas of ``I^2 + Q^2``:

.. code-block:: text

   E[p] = sum over m of e(m)
   A[p] = sum over m of w(m) e(m),     w = 1 at m = 0 and m = M-1, else 2
   C[p] = sum over m >= 1 and a of x[m] conj(x[m-1])            (complex)
   D[p] = sum over m >= 2 and a of |x[m] - 2 x[m-1] + x[m-2]|^2

``A`` is twice the energy over the ``M - 1`` position pairs that ``C`` uses,
so ``|C| <= A / 2``. ``D`` is the residual of a straight-line fit over three
adjacent pilots. For a slowly varying channel with noise of energy ``N`` per
position, ``D`` has about ``6 N`` per term. Guard positions take no part in
the metrics. The widths are ``E`` 39 bits, ``A`` 40 bits, each part of ``C``
40 bits signed and ``D`` 43 bits, none of which can overflow (a 16-RB block
of -32768 on every component reaches exactly 2^38 in ``E``).

The magnitude of a complex sum is approximated as

.. code-block:: text

   mag(x, y) = max(|x|, |y|) + (min(|x|, |y|) >> 2) + (min(|x|, |y|) >> 3)

which lies between 0.97 and 1.07 times the true magnitude.

Noise floor
-----------

The noise floor ``N`` is an energy per position (four antennas). It comes
from the serving ports alone, because every candidate may carry a user:

.. code-block:: text

   S_srv = number of serving ports
   N     = max(noise_min, (sum of D[p] over serving p) / (6 * S_srv * (M - 2)))

with integer division. Where ``S_srv`` is 0 or ``M`` is 2 (a one-RB block), the
floor is ``noise_min``.

The fit residual also holds the channel's curvature across three pilots. At a
pilot spacing of 180 kHz that term is small for short delay spreads and large
for long ones: the reference model reads the floor at 1.0 to 1.3 times the
true noise at 0.1 us rms and 30 dB, but 11 to 16 times at 0.4 us and about
150 times at 0.8 us. A co-scheduled user 10 dB above the noise is then missed
beside strong serving ports in a dispersive channel. This is a known
limitation of the block; ``noise_min`` can only raise the floor.

Port detection
--------------

A candidate port lies in a CDM group without data (``g < cdm_groups``) and is
not serving. Candidate ``p`` is detected when

.. code-block:: text

   16 * E[p]  >  threshold * N * M  +  ((leak * E[p xor 1]) >> 12)

``threshold`` is an unsigned Q4.4 factor and ``leak`` an unsigned Q0.16 factor,
both from CONFIG. ``p xor 1`` is the port's frequency-cover partner; the leak
term keeps a strong port's residual-delay leakage from reading as a user.
With no candidate the detected mask is empty.

The estimated ports are the serving ports in ascending port number, then the
detected ports by falling ``E`` (the lower port number first where two are
equal), at most eight in all. The overflow flag is set when serving and
detected ports together exceed eight. The output header reports every
detected port, estimated or not.

Delay-spread selection
----------------------

Each estimated port ``p`` gets one of four coefficient sets. With

.. code-block:: text

   den = A[p] - 2 * (M - 1) * noise_min      (signed)
   num = 2 * mag(Re C[p], Im C[p])

the set is the number of the three CONFIG thresholds ``ds_threshold[i]``
(unsigned Q0.8) for which ``256 * num < ds_threshold[i] * den``. Where
``den <= 0`` the set is 0. A channel that is flat across a pilot spacing gives
a ratio near 1 and set 0; a long delay spread gives a low ratio and a higher
set. The ratio uses the same ``M - 1`` pairs in its numerator and denominator,
so it does not depend on the RB count. The noise is taken from the configured
``noise_min`` and not from the measured floor, because the floor's curvature
term (see Noise floor) would bias long channels toward short sets; neither
uses ``C``, so the ratio follows the channel. Software sets ``noise_min`` to
its estimate of the noise energy per position.

A block that selects a set marked invalid (never written since reset, or
touched by a truncated COEF packet) is still filtered and carries the
invalid-set flag in its header.

Filtering
---------

A job is one estimated port and one of the block's RBs. It produces 12
subcarriers for four antennas. Each output uses four pilots of the port's own
group, and its weights depend only on its offset from the pilot grid.

The job reads the six pilots ``P[j]`` for ``j = -2`` to ``3`` at positions
``n = 2 r + 2 + j`` (the RB before, the RB itself and the RB after), where
``r`` is the job's RB in the block (0 to ``nrb - 1``). Output subcarrier ``k``
(0 to 11) selects a coefficient word ``w`` and four pilots ``x0`` to ``x3``
by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - word ``w``
     - pilots ``x0, x1, x2, x3``
   * - one-RB allocation
     - allocation RB count is 1
     - ``17 + (|2k - 4g - 7| - 1) / 2``
     - ``P[0], P[1], 0, 0`` if ``2k < 4g + 7``, else ``P[1], P[0], 0, 0``
   * - lower edge
     - first RB of the allocation and ``k <= 2g + 6``
     - ``k - 2g + 10``
     - ``P[0], P[1], P[2], P[3]``
   * - upper edge
     - last RB of the allocation and ``k >= 2g + 1``
     - ``2g + 17 - k``
     - ``P[1], P[0], P[-1], P[-2]``
   * - interior
     - otherwise
     - ``(u mod 12) / 2``, with ``u = 2k - 4g - 1``
     - ``P[j0] .. P[j0 + 3]``, ``j0 = floor(u / 12) - 1``

The first RB of the allocation is RB 0 of a block without a lower guard; the
last is RB ``nrb - 1`` of a block without an upper guard. Divisions here are
integer divisions of non-negative numbers, ``mod`` gives a result from 0 to
11 and ``floor`` rounds toward minus infinity. In the interior case ``u`` is
twice the output's offset from the first pilot of the RB, the word is
the offset within the pilot interval (0 to 5), and the four pilots are the two
nearest on each side. The edge rule uses the second pilot from the edge in the
port's own group, so the lower edge covers subcarriers 0 to ``2g + 6`` of the
first RB and the upper edge subcarriers ``2g + 1`` to 11 of the last. Both
edges use the eleven words 6 to 16; the upper edge reads them mirrored, with
its taps reversed. No rule reads a pilot outside the allocation.

The coefficient address is ``32 * set + w``. A coefficient word holds four
signed Q2.14 taps ``c0`` to ``c3``. For each antenna, and for I and Q alike,

.. code-block:: text

   y = saturate16((c0*x0 + c1*x1 + c2*x2 + c3*x3 + 8192) >> 14)

where ``saturate16`` limits to -32768 and 32767. Words 25 to 31 of each set
are not used.

The coefficient sets are computed by software from the MMSE interpolation
formula for the delay spread of each set. The test cases use four sets for a
uniform delay profile centred on zero, of 0.1, 0.4, 0.8 and 1.2 us rms at a
design SNR of 20 dB, with delay-spread thresholds of 242, 197 and 120 (Q0.8),
a detection threshold of 48 (3.0 in Q4.4) and a leak factor of 328 (0.005 in
Q0.16). These are settings of the test cases and not of the block.

Lane schedule
-------------

``LANES`` lanes (1 to 3, default 2) filter in lockstep. For each estimated
port in order, the block's RBs are cut into groups. An RB that holds an
allocation edge (the first or last RB of the allocation, or the one RB of a
one-RB allocation) forms a group of its own; the other RBs are grouped in
ascending order, ``LANES`` at a time, and a group ends before an edge RB. Lane
``l`` of a group takes its ``l``-th RB. In a group all lanes use the same
coefficient word in the same cycle, since the interior word depends only on
``k`` and ``g``.

A lane computes one subcarrier for two antennas each cycle (16 products), so a
job takes 24 cycles: cycle ``2k`` gives antennas 0 and 1 of subcarrier ``k``
and cycle ``2k + 1`` antennas 2 and 3. Four cycles give one 256-bit estimate
word. A group's pilots (``2 * LANES + 4`` words) are fetched while the
previous group computes.

Estimate banks
--------------

Six ``fakeram7_256x256`` macros hold the estimates in two buffers of eight
ports by sixteen RBs by six words. Word ``w`` (subcarriers ``2w`` and
``2w + 1``) of RB ``r`` for estimated port slot ``e`` (0 to 7) is stored at

.. code-block:: text

   bank    = (w + r) mod 6
   address = 128 * buffer + 16 * e + r

The buffer alternates with every block that has an estimated port, starting at 0. The lanes of
a group write different banks in the same cycle, because ``r`` differs. Lane
writes have priority; an egress read that meets a write on its bank retries in
the next cycle.

Egress
------

For each filtered block the egress sends one header word and then the
estimates, by estimated port slot, RB and word, with ``m_axis_tlast`` on the
last word. A block with no estimated port sends its header alone, with
``tlast``. The egress issues a bank read only while its output buffer has a
free entry for every read in flight. The buffer holds four words of 256 bits,
which covers the read round trip, because a macro's read data does not survive
its next access. One of them is the output register on the port, and the other
three form a queue behind it, addressed by read and write pointers. A word goes
straight into the output register when the queue is empty and the register is
free. ``m_axis_tready`` drives only the output register's load and the queue's
read pointer, so no stored word moves on a transfer.

Packets
-------

Every packet starts with a header word whose ``tdata[127:120]`` is its type,
and ends with ``tlast``. Type codes avoid 0x00 and 0xFF. The types are CONFIG
(0xC1, one word), COEF (0xC2) and BLOCK (0xC3). The field layouts are in the
interface notes.

The ingress FIFO word carries a start-of-packet bit beside ``tlast``. It is
set on the FFT side for the first word after ``tlast`` (or after an FFT
reset), from an in-packet flag that only ``fft_rst_n`` clears. The parser
starts a packet at every start-of-packet word:

* a start-of-packet word in the middle of a packet drops the packet in
  progress as a length error and starts the new one;
* a packet whose ``tlast`` comes early or late is dropped as a length error, up
  to its ``tlast``;
* a word without start-of-packet outside a packet is dropped and sets the
  length-error flag once for its run of words (this is the tail of a packet
  cut by a core reset);
* an unknown type is dropped up to ``tlast`` as a type error;
* a CONFIG with an out-of-range field, a BLOCK that lies outside the
  allocation, whose guard flags disagree with the allocation, or that comes
  before any CONFIG, and a COEF whose ``count`` is 0 or whose range exceeds
  the memory, are dropped as field errors.

Each error sets a flag that the next output header carries and clears.

Some cases meet more than one rule:

* field checks come before the length check, so a CONFIG without ``tlast``
  is a length error and is not applied, and a BLOCK or COEF header that
  carries ``tlast`` is an early ``tlast``;
* a packet dropped for its type or a field is discarded up to ``tlast``
  without a length check, and a start-of-packet word during that discard
  starts the next packet without a further error;
* a COEF with a field error writes nothing and leaves the sets' validity
  alone; the sets touched by a COEF are those that hold any address of its
  header's range;
* a BLOCK with ``nrb`` of 0 or above 16 is a field error.

The pilot half alternates with every accepted block, including a block with
no estimated port; the estimate buffer alternates with every block that has an
estimated port. The coefficient memory keeps its
contents through a core reset; only the sets' validity is cleared.

CONFIG takes effect for every BLOCK that follows it. Each BLOCK takes a copy
of the configuration as its own context when its header is accepted, so a
CONFIG between blocks never changes a block in flight.

A COEF packet writes its words only after every earlier block has left the
filter lanes (the parser stalls at the COEF header until then), so blocks
before it use the old coefficients and blocks after it the new ones. A COEF
packet that ends correctly marks every set that it touched valid; one cut
short or overlong marks them invalid. The words of its range are then
undefined until a COEF writes them. All sets are invalid after a core reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - clocks
   * - ``clk_core``
     - ``core_clk``
     - 941 ps
     - 10 ns
     - every register but the FIFO write side
   * - ``clk_fft``
     - ``fft_clk``
     - 2,034.5 ps
     - 10 ns
     - the FIFO write side

The clocks are asynchronous. Only the FIFO's Gray pointers, the core reset
state and the FIFO words (qualified by the Gray pointers) cross between them. Every
crossing is bounded by a maximum delay of one core period with clock latency
ignored, and has no hold check.

``clk_core`` has one root clock gate for each of these units: the despreader,
the detector with the delay-spread unit, each lane, the sequencer with the
estimate writer, and the egress. The ingress read side, the parser and the
configuration registers are ungated. A root gate's enable is the unit's
registered busy signal or its reset, so every gated flop is clocked while the
reset is held. Synthesis adds gates for register banks with enables only in
the units without a root gate (the FIFO's storage words on ``clk_fft`` and the
parser's configuration registers). Registers with an enable behind a root gate
take a feedback multiplexer instead, because a leaf gate nested under a root
gate needs a buffer tree of its own, and the tree builder then balances the
two levels with delay chains (run cts-1 gave 712 ps of insertion and 585 ps of
skew that way). Every gate's test pin is on the test-enable net ``scan_en``,
so all gates pass the clock in ``shift``.

The tree builder makes only the ``clk_fft`` tree. ``clk_core`` is built to
its budget by the flow's own tree stage (``flow/cts_pre.tcl`` with
``flow/core_clock.tcl``):

* a BUFx16f at the ``core_clk`` pin, so that the port's driving cell sees
  one small load, and a feed of repeaters to a hub near the die centre;
* from the hub, one line of repeaters every 70 um to each root gate, and
  each root gate (an SLVT ICGx5) at the centroid of its registers;
* four buffer levels below each gate, split top-down, with leaves of at most
  32 registers; the ungated registers and the leaf gates of the parser and
  the FIFO hang on a line of their own;
* delay cells (SLVT BUFx2, about 15 ps) in front of each branch that is
  early against its latest sibling.

The tree stage bounds a leaf by its register count only, and a leaf whose
registers spread over the banks they serve gives them a slow edge
(``route-10``: 170.2 ps at SS over 54.6 x 81.8 um, against sign-off's 60 ps
at TT). The routed ECO (``flow/eco_route.tcl``) therefore splits every leaf
that drives registers alone and has an edge over 50 ps at SS into groups of
at most 40 um half perimeter; each group away from the buffer gets a copy of
it at its centroid on the same input net, so no register changes its number
of levels (``route-11``: 13 leaves, 38 copies, no register pin over the
limit).

The trunk rule counts every shape of a trunk net below M5. On ``route-11``,
822 of the trunk's 1,229.7 um below M5 lay within 1 um of its 2,115 pins,
about 0.39 um a pin, and most of the rest was M4 where the global router
had put horizontal trunk segments on M6 inside an M6 supply group: the
group's M5 to M6 vias take the free M6 tracks at every M5 strap, so the
detailed router drops to M4 there. The routed ECO can move those guides to
the nearest gcell rows outside the groups (``ECO_TRUNK_GUIDES``,
``flow/trunk_guides.tcl``), which on trial ``route-12`` took the wiring
below M5 to 872.6 um and the share to 94.74%; it stays off until a layout
made with it has passed sign-off. Of what remains, 752 um lies within 1 um
of a pin, so the share reaches 95% only with fewer trunk pins for the
trunk's length, that is fewer and stronger cells in the levels above the
leaves.

The SRAM clock pins are left out of the tree and each hangs on the line of
the unit that drives most of its inputs. Its clock is set 0 to 40 ps ahead of
the mean arrival at those registers at SS (20 ps aimed at), which bounds
skew. Tree-stage figures use placement parasitics, so the branches and the
SRAM clocks are balanced again on a global route of the tree
(``flow/clock_balance.tcl``), and each clock figure is judged after global
route and accepted only routed, at SS and FF. The window does not give FF
hold at the SRAM inputs: an SDFH flop's clock-to-output at FF (about 38 ps)
and one BUFx2 (15 ps) fall short of 50 ps of SRAM hold and 8 ps of
uncertainty by about the lead lost from SS to FF, 14 to 16 ps. Each SRAM
input whose FF hold slack, taken per launching register, is under 25 ps
gets a chain of up to three hold buffers.

The insertion budget of 350 ps at SS splits into segments, compared with the
first tree built this way (``cts-8``, trial D on ``place-10``, global-route
parasitics, before the global route stage):

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - ``cts-8`` D
   * - pin: port driver and pin buffer
     - 50 ps
     - 63.7 ps
   * - feed from the south-edge pin to the hub, 145 um
     - 60 ps
     - 82.6 ps (hub at 146.3 ps)
   * - line from the hub to a root gate
     - 40 ps
     - 37 ps (sequencer) to 98 ps (detector, 3 repeaters), before delay
       cells
   * - root gate
     - 40 ps
     - 35 to 69 ps
   * - four levels below the gate
     - 140 ps
     - 140 to 170 ps
   * - total
     - 330 ps and 20 ps of margin
     - 443.6 to 504.2 ps

Every segment but the sequencer's line is over its share. The feed and the
lines follow from one south-edge pin and domains of up to 186 x 192 um (the
sequencer with the writer, whose registers sit at all six estimate banks),
about 0.45 ps a micron with repeaters.

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The fourth attempt at the insertion delay and the trunk share is an
equal-length distribution, which the tree stage builds from
``flow/distribution`` when the flow runs with ``CLOCK_DISTRIBUTION=1``. It
has been judged after global route only, and no layout is built with it
(runs/route-14.rst):

* one SLVT BUFx24 at the ``core_clk`` pin drives an unrepeated feed to the
  root of the distribution;
* the distribution is binary, four levels deep, down to 16 taps, with two
  SLVT BUFx24 at each of its 15 branch points, one for each leg, and no
  buffer at a tap. The
  registers are cut in halves at the median of alternate axes, x first, so
  each tap serves about a sixteenth of them from its group's centroid;
* every branch point lies halfway along a shortest path between its two
  children, so its legs have equal length, and every branch point and tap
  lies in the logic columns or the mid-height band, at least one strap pitch
  (5.4 um) from a macro edge;
* each root gate is cloned at every tap whose group holds at least 64 of its
  registers, and its registers in other groups go to the nearest tap with a
  copy. A copy is an SLVT ICGx8DC on the unit's one registered enable and on
  ``scan_en``, drives at most four first-level buffers, and lies 40% of the
  way from its tap towards its loads, so that the cells of one tap do not
  share one stretch of rail. The ungated registers get an SLVT BUFx16f in
  place of a copy;
* below a copy there are exactly two levels: first-level SLVT BUFx24
  buffers with at most eight leaves, and leaf SLVT BUFx16f buffers with at
  most 32 registers within 40 um of half perimeter. A leaf gate of the
  parser or the FIFO stands in for a leaf, or for a first-level buffer when
  its registers exceed a leaf, and is then cloned once for every four of its
  leaves;
* delay cells (SLVT BUFx2) in front of a child bring it towards the latest
  register of its latest sibling, both taken without their own delay cells,
  in whole cells that never pass it, so the latest path of every net has
  none. A delay cell takes 21 to 41 ps at SS, depending on its load.

With leaves bounded at the tree stage the routed ECO's leaf split should
find few.

The feed and the branch nets are routed under a double-width,
double-spacing rule on M4 to M7: 0.064 um of M6 or M7 with its spacing fits
the 0.288 um between two reserved wires. Before the detailed route the
horizontal guides of every trunk net leave the M6 supply groups
(``flow/distribution/route_trunk.tcl``), because the group's M5 to M6 vias take the free
M6 tracks at every M5 strap, and a trunk wire on M6 there drops to M4.

The insertion budget of 350 ps at SS is set against the project clock
report, which cuts each register's path at the root branch buffer, the copy
and the first level. The figures are the parts of the latest register's
path after the global route of ``grt-14``:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - ``grt-14``, SS
   * - pin: port driver, pin buffer and feed
     - 70 ps
     - 98.1 ps
   * - distribution: root to the tap
     - 150 ps
     - 155.9 ps
   * - gate copy
     - 45 ps
     - 32.7 ps
   * - two levels
     - 65 ps
     - 119.1 ps
   * - margin
     - 20 ps
     - none: 405.7 ps

The port's driving cell takes 40.8 ps of the pin segment, because it drives
the 8 fF port load as well as the pin buffer. The latest register of
``grt-14`` lies below a parser leaf gate with nine leaves, which is why leaf
gates wider than a leaf are now cloned (runs/route-14.rst). The SRAM clock
pins hang on the tap nearest each pin through an ungated pair, a BUFx16f at
the tap for the copy and a BUFx12f at the pin for the first level, with at
most two delay cells at its head.

Resets
------

``core_rst_n`` and ``fft_rst_n`` are asserted asynchronously and released
through a two-stage ``reset_sync`` in their own domain. The reset
synchronizers are bypassed when ``test_mode`` is 1. Every other flop uses a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset.

Each reset must be held low for at least 16 ``fft_clk`` cycles and 35
``core_clk`` cycles, whichever is longer. That covers the synchronizer of the
other domain (three cycles of the slower clock) and the deepest pipeline of
the core (under 30 cycles).

* **Core reset alone.** Every block in flight is dropped, the configuration,
  the coefficient validity and the error flags return to their defaults, and
  the egress holds ``m_axis_tvalid`` low. The FIFO is emptied: the FFT side
  sees the core reset through a synchronizer and clears its write pointer,
  and the core side clears its read pointer. ``s_axis_tready`` is masked at
  once by a stage on ``fft_clk`` that ``core_rst_n`` sets asynchronously
  (``u_core_reset_fft_sync``), and stays low until the synchronized core
  reset has ended and the FFT side sees the pointers agree. The FFT side's
  in-packet flag is kept, so the rest of a packet cut by the core reset
  reaches the parser without start-of-packet and is dropped as a length
  error.
* **FFT reset alone.** The FFT side holds ``s_axis_tready`` low at once and
  clears its in-packet flag. Neither pointer is cleared and the core side
  goes on reading, so every word taken before the reset is parsed. A packet
  cut by the FFT reset is dropped by the parser as a length error when the
  next start-of-packet word arrives. The configuration, the coefficients and
  the blocks already received are kept. ``s_axis_tready`` rises again once
  the reset has ended and the FIFO has room.
* **Both.** The two proceed independently; the result is that of a core reset.

An asynchronous reset can change ``s_axis_tready`` close to an ``fft_clk``
edge, so the write side is built to stay coherent whichever way that edge
resolves. The entry at the write pointer takes the port's word on every
cycle in which ``tready`` may be high, under an enable made of registers
alone, and the write pointer is a Gray register in which a write flips
exactly one bit. The pointer therefore either stays or moves one step past a
word written whole, and the core never reads a stale or partly written
entry. No port accepts a transfer while the logic behind it is in reset.

Test
----

Full scan uses 16 chains, 14 on ``clk_core`` and 2 on ``clk_fft``. No chain
crosses a domain, so no lockup latch is needed. Flops are swapped to ``SDFH``
scan flops after floorplan and stitched by location after global placement.
Reset synchronizers stay out of the chains. In ``shift``, ``scan_en`` and
``test_mode`` are 1, every clock gate passes the clock and the reset
synchronizers are bypassed. Both clocks are timed at 10 ns. ``scan_out`` is
tied low in the RTL and driven by the last flop of its chain once the chains
are stitched.

The flops of each clock are taken gated domain by gated domain, the domains
from west to east by their mean x and each domain's flops from west to east,
and cut into chains of equal count. Consecutive flops then share a root gate
except where a chain passes from one domain to the next, two to four times
in each ``clk_core`` chain, so that shift hold does not depend on the skew
between gated subtrees. Each chain's part in a domain is walked in a
serpentine of 4.32 um bands from the north edge, where the scan pins sit.
The first and last flop of every ``clk_core`` chain are egress flops, the
nearest to the chain's pins, because ``scan_in`` and ``scan_out`` carry port
budgets in every mode and their registers are held to the mean arrival of
the port registers, most of which are the egress output stage. A
synchronizer's first stage is always followed in its chain by its own second
stage, so it feeds no other flop and never ends a chain. The chains hold
1,325 or 1,326 flops on ``clk_core`` and 528 or 529 on ``clk_fft``.

``s_axis_tready`` is masked by the output without the test bypass
(``reset_functional``) of two synchronizers on ``clk_fft``, the FFT reset's
and the core reset's (``u_core_reset_fft_sync``). Each stage is set
asynchronously by its pin, so ``s_axis_tready`` still falls at once on
either reset in both modes, and in ``shift`` the port has no combinational
path from ``fft_rst_n`` or ``core_rst_n``.

Size
----

The requirements estimated about 50,000 cells. Synthesis of the frozen RTL
gives 158,971 cells, of which 143,825 are logic cells (buffers aside), because
the detector with its square sums and the two lanes are far larger than that
estimate. One lane would save about 21,000 cells but would miss the carrier
budget, so ``LANES`` stays 2. The locked configuration holds a ceiling of
100,000 cells, and the size check allows 1.5 times that, 150,000 logic cells.
Any later change to the RTL must stay under it, and every synthesis reports
the count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - logic cells
     - cell area (um^2)
   * - ``port_detector``
     - 55,850
     - 51,733
     - 7,209
   * - ``mmse_lane``, each of 2
     - 23,875
     - 21,400
     - 2,962
   * - ``lane_sequencer``
     - 16,236
     - 14,246
     - 2,189
   * - ``despreader``
     - 12,282
     - 11,052
     - 1,456
   * - ``estimate_writer``
     - 7,669
     - 6,775
     - 999
   * - ``delay_spread``
     - 6,629
     - 6,066
     - 796
   * - ``egress``
     - 6,610
     - 5,732
     - 854
   * - ``ingress_fifo``
     - 3,635
     - 3,428
     - 553
   * - ``packet_parser``
     - 2,265
     - 1,976
     - 309
   * - total
     - 158,971
     - 143,825
     - 20,293

The counts come from the synthesized netlist of the RTL of ``a821ac6``; the
logic-cell total is the sign-off size check's.

Floorplan
---------

The outline is a 1.2:1 rectangle of 318.816 x 265.68 um (84,703 um^2), with a
2.16 um margin around the core. It was set by 52% utilization (standard-cell
plus macro area over core area at floorplan) on the frozen netlist, and the
floorplan keeps it from then on (``FLOORPLAN_DIE_UM``) instead of sizing the
core from each netlist's cell area. The locked limits hold the die at most
85,300 um^2. The macros take 22,737 um^2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um^2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - ``fakeram7_256x256``
     - 33.25 x 84.00
     - 6
     - 16,758.0
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1
     - 361.2

The macro columns keep their order from west to east, and the logic columns
between them are sized for the units they hold. The detector with its square
sums (7,200 um^2 with the delay-spread unit's 800) no longer fits the despread
channel between the pilot columns, so it takes the west column, and the
channel holds the despreader beside the pilot banks' pins.

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 2.16 to 72.25
     - west column: ``ingress_fifo`` and ``packet_parser`` beside the
       ``s_axis_`` pins at mid-height, the detector and ``delay_spread``
       around them
   * - 72.25 to 88.97
     - pilot column W, P0 and P1, MY (pins east)
   * - 88.97 to 113.02
     - despread channel: despreader
   * - 113.02 to 129.74
     - pilot column E, P2 and P3, R0 (pins west)
   * - 129.76 to 163.01
     - estimate column A, E0 and E1, MY (pins east), back to back with column E
   * - 163.01 to 236.14
     - lane column: lane 0 north, lane 1 south, the sequencer between them,
       the coefficient SRAM at the north edge, the writer and the egress read
       multiplexer for E0 to E3 along the estimate pins
   * - 236.14 to 269.39
     - estimate column B, E2 and E3, R0 (pins west)
   * - 269.41 to 302.66
     - estimate column C, E4 and E5, MY (pins east), back to back with column B
   * - 302.66 to 316.66
     - ``egress``, ``m_axis_`` pins along the east edge

Every macro column has one macro flush with the north core edge and one with
the south edge, which leaves a band of 89 um at mid-height (y 88.3 to 177.4)
for the west-to-east data path. Macros keep R0 or MY, so their pins, all on
one vertical edge on M4, face the logic that uses them. ``core_clk`` and
``core_rst_n`` sit on the south edge, scan pins on the north edge, and
``fft_clk`` and ``fft_rst_n`` on the west edge.

Each root-gated clock domain starts global placement in a region of its own
along the data flow (``flow/regions.tcl``), so that its registers stay compact
and its subtree stays shallow. A domain that spans the die is the main source
of tree depth and skew: in the first full pass the sequencer's registers
spread over 287 x 242 um and its subtree was eight levels deep. The
placer's own regions are fences that keep every cell of no group out, and this
placer misjudges their free area, so the regions only set where each unit's
cells start, and placement runs without its quadratic start. Legalization,
the tree, repair and hold cells then place freely, and the estimate banks'
pin edges keep 4 um of rows outside every region. The writer, the egress and
its read multiplexer belong to no region, so they settle along the estimate
banks and the east edge.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - box (um)
   * - ingress
     - ``ingress_fifo``, ``packet_parser``
     - x 2.2 to 36.2, y 100.3 to 165.3
   * - detector
     - ``port_detector`` and its gate
     - the west column around the ingress box, and the band under pilot
       column W (x 70.1 to 91.1, y 88.3 to 177.4)
   * - delay spread
     - ``delay_spread``, in the detector's clock domain
     - x 36.2 to 70.1, y 100.3 to 165.3, between the detector and the
       despreader, because its correlation loop passes through the
       detector's slot multiplexers
   * - despreader
     - ``despreader`` and its gate
     - x 91.1 to 110.9, full height
   * - sequencer
     - ``lane_sequencer`` and its gate
     - the band under pilot column E and estimate column A (x 110.9 to
       165.2, y 88.3 to 177.4), and x 169.2 to 230.0, y 117.8 to 147.8
   * - lane 0, lane 1
     - each ``mmse_lane`` with its gate
     - x 169.2 to 230.0, y 147.8 to 263.5 and y 2.2 to 117.8

Power grid
----------

M1 and M2 carry the followpin rails. Wide M5 vertical straps (0.216 um or
more) carry most of the current. On M6 and M7 only the minimum width fits
between reserved tracks: a 0.16 um strap needs 0.304 um with its 0.072 um
spacing, while the gap between top-level wires on two reserved tracks is
0.288 um. The M6 and M7 straps are therefore groups of 0.032 um wires on the
free tracks. The block's supply pins are its M7 straps. Each SRAM gets a macro
grid from its M4 pins to M5.

The chip grid crosses the block on M8 with one VDD and one VSS strap in every
20 um of height. The points where those straps cross our M7 straps of the same
net are the feed points of the drop analysis. The limit is 2% of 0.63 V
(12.6 mV) per rail at SS, with 4 mW for each 256x128 macro, 7 mW for each
256x256 and 1.5 mW for the 128x64 (59.5 mW in all), and it is the block's own
drop from those feed points.

The M5 straps, 0.216 um wide, repeat every 5.4 um over the cells and over each
SRAM. pdngen cuts a core strap that touches a macro halo for the height of the
macro row, so at a macro edge the M1 and M2 rails can be fed from one end only.
With straps every 10.8 um those one-sided rails reached 10.9 um, and in
``route-6`` a BUFx16f leaf clock buffer at such a rail end (about 56 uA) read
21.7 mV on VDD, 79% of it in the rail. The feed points, the layer and via
resistances and the M2 to M5 via stacks were not the cause: an analysis that
reproduced sign-off's figure put 5% in the stack, 4% in the M5 strap and 13% in
M6, M7 and their vias. The 1.5% of the earlier grid trial came from a lighter
load, a placed design without the clock tree. With straps every 5.4 um no
one-sided rail is longer than 5.5 um, and the same analysis on the ``route-6``
layout with the added straps read 9.9 mV on VDD and 9.7 mV on VSS (run
``ir-2``).

Product rules
-------------

A rule script applies these rules to a run-time copy of the platform settings
at build time, only tightening them, and a report script measures each on the
routed database:

* one placement site (54 nm) of padding on each side of scan flops, clock
  gates and cells with four or more inputs, at every legalization;
* clock trunks, from the root through the gates and the upper tree levels, on
  M5 to M7 for at least 95% of their length;
* every fifth M6 and M7 track (track index divisible by 5 from the platform's
  track origin) free of block shapes, kept by routing obstructions, with the
  power straps between them. The report measures the spacing from every block
  shape to the outline of a minimum-width wire on each reserved track.

Timing budget
-------------

The core period is 941 ps with 28 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV. The SRAMs have only a typical view, so they carry a
10% derate and their figures are estimates. Their clock-to-output is 218 ps
(240 ps derated) and their setup and hold 50 ps. A lane multiply takes two
stages and the tap sum with rounding a third. Placed timing at SS, with scan
flops, clock gates, OCV and uncertainty in, should be within 5% of the period
(47 ps) before routing starts.

Port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``
     - ``clk_fft``
     - 810 ps input
     - 1,224 ps less setup and uncertainty
   * - ``s_axis_tready``
     - ``clk_fft``
     - 810 ps output
     - 1,224 ps less clock-to-output
   * - ``m_axis_``
     - ``clk_core``
     - 425 ps
     - 516 ps
   * - ``scan_in``, ``scan_out``
     - both, in ``shift``
     - 4 ns
     - 6 ns

Every port is driven by ``BUFx2_ASAP7_75t_R``. Loads are 4 fF on ``s_axis_``,
because the FFT abuts the block, and 8 fF elsewhere.

Clock targets at SS are an insertion delay of at most 350 ps, a skew of at
most 80 ps over every sink of a clock (macros included), and trunks on M5 to
M7 for at least 95% of their length. The trunk buffers and root gates are SLVT
(about 30 ps a stage at SS) and count toward the SLVT share, which is at most
28% of cells. The SRAM clock pins hang on the lines of the units that drive
them, 0 to 40 ps ahead of those registers at SS, with up to three hold cells
at each SRAM input, budgeted from FF hold per launching register. The ``m_axis_`` registers must sit within 47 ps (5% of the
period) of the mean arrival.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - block input at the full FFT rate (432 words with guards)
     - about 940 on the stream; about 1,290 through the despreader, whose
       detector takes two antennas a cycle
   * - block filtering, 8 ports, 16 RBs, 2 lanes (8 ports x 8 groups x 24)
     - 1,536
   * - first and last block of an allocation, one extra edge group per port
     - 192 each
   * - 273-RB carrier (17 full blocks, one of 1 RB, fill and drain)
     - about 27,900

The carrier figure runs from the first BLOCK header taken on ``s_axis`` to
the last ``tlast`` taken on ``m_axis``, with CONFIG and COEF loaded before,
the stream at the full FFT rate and ``m_axis_tready`` held at 1.

The filter is the bottleneck, so ``s_axis_tready`` falls for part of every
block. The despreader's 1,290 cycles hide behind the previous block's filtering
except for the first block of an allocation. In a steady stream at the full
FFT rate, each block's last output word leaves at most its lane schedule or
three core cycles a body word after the previous block's, whichever is more,
plus 100 core cycles. The testbench's workload run checks that bound, and
measures 23 cycles over it at worst (a 16-RB block of 8 ports, 1,559 cycles
against its schedule of 1,536) and 28,907 cycles for the carrier, against
the budget of 30,000.

Power
-----

Idle standard-cell power, with both clocks running between DMRS occasions,
must be at most 15% of full load. The root clock gates stop every gated unit
while it is idle; the ingress, parser and configuration registers and the
clock trees stay active.

RTL freeze
----------

The RTL is frozen at commit ``aa9ca7e``, the RTL of every run from
``place-4`` to ``route-4``. Coverage there is 99.3% of lines and 98.8% of
branches. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``delay_spread``: bit 0 of the stored ``M - 1`` is a constant, not a
       register
     - The sign-off register comparison of ``route-4`` found no partner in
       the netlist for the constant register bit, and the noise term that
       reads it could not be paired either.
   * - ``egress``: a registered output stage with a pointer-addressed queue
       of three words behind it, in place of a four-entry shift buffer
     - Sign-off timing of ``route-6`` missed setup at SS by 5.3 ps from
       ``m_axis_tready`` into 9 buffer entries, because every entry shifted on
       a transfer and the port reached all 1,032 entry registers. It now
       reaches 264 (the output stage and the pointers).
   * - ``ingress_fifo``: an FFT reset alone clears neither pointer, the
       write pointer is a Gray register alone, and the entry at the write
       pointer is written whenever the registered ready is high. A stage on
       ``fft_clk`` that ``core_rst_n`` sets (``u_core_reset_fft_sync`` in
       ``cimbalom_mud``) masks ``s_axis_tready``
     - Bench runs ``reset_fft_backlog`` and ``reset_fft_coef`` failed: an
       FFT reset threw away the words still in the FIFO, a whole CONFIG or
       COEF among them. Bench run ``reset_core_phase`` failed:
       ``s_axis_tready`` stayed high for three ``fft_clk`` edges after
       ``core_rst_n`` fell.

The same report's other mismatches, 676 registers in the sequencer's prefetch
and window registers among others, came from synthesis. Yosys merged the
memories' ports into wider ones and renumbered the words, so a flop carried
the name of another entry than the RTL register it holds (``prefetched[1][0]``
held entry 4). Synthesis now maps memories to flops before it merges ports
(``flow/synth.tcl``, Memories), which changes no RTL. With both changes the
comparison passes on the floorplan netlist (8 of 8 items, 42 of 61,812 compare
points resting on 20,000 random cycles); the bench, coverage and mutant checks
pass on the changed RTL.
