Cimbalom-MUD interface
======================

The block has two AXI4-Stream interfaces, two clocks with their resets, and
the scan ports. The FFT stream enters on the west edge on ``clk_fft``; the
estimates leave on the east edge on ``clk_core``. Every transfer follows the
AXI4-Stream rules: a word moves in a cycle where ``tvalid`` and ``tready`` are
both 1, and a source holds ``tdata``, ``tlast`` and ``tvalid`` stable until
the word moves.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, low active
   * - ``fft_clk``
     - in
     - 1
     -
     - FFT side clock, 491.52 MHz
   * - ``fft_rst_n``
     - in
     - 1
     - asynchronous
     - FFT side reset, low active
   * - ``s_axis_tdata``
     - in
     - 128
     - ``fft_clk``
     - RE or header word
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fft_clk``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``fft_clk``
     - last word of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``fft_clk``
     - registered, and masked by both reset pins; low while either side is in
       reset
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - output header or estimate word
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - registered; low from the first ``core_clk`` edge after ``core_rst_n``
       falls, for as long as it is low. A word taken at that edge is the last
       of the packet that the reset cuts
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of a block's output packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both, in ``shift``
     - chain inputs: bits 0 to 13 on ``clk_core``, 14 and 15 on ``clk_fft``
   * - ``scan_out``
     - out
     - 16
     - both, in ``shift``
     - chain outputs, low until the chains are stitched

In functional use ``scan_en`` and ``test_mode`` are 0.

FFT-side requirements
---------------------

The RE buffer on the FFT side must deliver three things, which the block does
not check:

* Block-major order with guard RBs. A whole 273-RB symbol is 3,276 words and
  does not fit the pilot banks, and the filter needs the neighbouring RB's
  pilots at each block edge. Each BLOCK carries the REs of its RBs and of one
  guard RB on each side where the allocation has one, first symbol first.
* The DMRS sequence already removed from the REs. Without it, port 1001 leaks
  fully into 1000 in the frequency despread, which is why CONFIG carries no
  scrambling identity.
* The FFT window's timing offset compensated, so that the channel's mean delay
  is near zero and real filter coefficients serve. A residual mean delay of
  0.5 us leaks about -26.5 dB of a serving port into its frequency-cover
  partner.

RE word
-------

An RE word is one subcarrier across the four receive antennas. Estimate words
use the same layout for each subcarrier.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``32a + 15 : 32a``
     - I of antenna ``a`` (0 to 3), signed 16 bits
   * - ``32a + 31 : 32a + 16``
     - Q of antenna ``a``, signed 16 bits

Input packets
-------------

Bits 127 to 120 of a packet's first word give its type. Reserved bits are
ignored.

CONFIG (type 0xC1), one word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 8:0
     - ``alloc_first_rb``
     - 0 to 272
   * - 17:9
     - ``alloc_rb_count``
     - 1 to 273, ``alloc_first_rb + alloc_rb_count <= 273``
   * - 29:18
     - ``serving_mask``, bit ``i`` for port ``1000 + i``
     - any
   * - 31:30
     - ``cdm_groups`` without data
     - 1 to 3
   * - 39:32
     - ``threshold``, unsigned Q4.4
     - any
   * - 55:40
     - ``leak``, unsigned Q0.16
     - any
   * - 87:56
     - ``noise_min``, noise energy per position: the floor's minimum and the delay-spread reference
     - any
   * - 95:88, 103:96, 111:104
     - ``ds_threshold[0..2]``, unsigned Q0.8
     - any
   * - 119:112
     - reserved
     -

A CONFIG outside these ranges is dropped as a field error. After a core reset
no configuration is valid, every field is 0, and a BLOCK is dropped as a field
error until a CONFIG arrives.

COEF (type 0xC2), ``1 + ceil(count / 2)`` words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 6:0
     - ``start`` address, 0 to 127
   * - 0
     - 15:8
     - ``count`` of 64-bit coefficient words, 1 to 128, ``start + count <= 128``
   * - ``j`` >= 1
     - 63:0
     - coefficient word ``start + 2(j - 1)``
   * - ``j`` >= 1
     - 127:64
     - coefficient word ``start + 2(j - 1) + 1``, ignored beyond ``count``

A coefficient word holds tap ``i`` (0 to 3) in bits ``16i + 15 : 16i``, signed
Q2.14. Address ``32 * set + w`` holds word ``w`` of set ``set``. The sets
touched by a COEF are those that hold any of its addresses.

BLOCK (type 0xC3), ``1 + 24 (nrb + lg + ug)`` words:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - rule
   * - 7:0
     - ``occasion``
     - echoed
   * - 12:8
     - ``block_index``
     - echoed
   * - 24:16
     - ``first_rb``, absolute RB number
     - ``alloc_first_rb <= first_rb``
   * - 29:25
     - ``nrb``
     - 1 to 16, ``first_rb + nrb <= alloc_first_rb + alloc_rb_count``
   * - 30
     - ``lg``, lower guard present
     - equals ``first_rb > alloc_first_rb``
   * - 31
     - ``ug``, upper guard present
     - equals ``first_rb + nrb < alloc_first_rb + alloc_rb_count``

The header is followed by the first DMRS symbol's REs of the lower guard RB
(if any), the block's RBs and the upper guard RB (if any), in ascending
subcarrier order, and then the second symbol's in the same order.

Output packet
-------------

Each accepted block gives one output packet: a header word, then
``count x nrb x 6`` estimate words in the order estimated port slot, RB,
word. ``m_axis_tlast`` marks the last word, or the header where ``count`` is
0.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``occasion`` of the BLOCK
   * - 12:8
     - ``block_index`` of the BLOCK
   * - 24:16
     - ``first_rb`` of the BLOCK
   * - 29:25
     - ``nrb``
   * - 30, 31
     - ``lg``, ``ug``
   * - 40:32
     - ``alloc_first_rb`` of the block's context
   * - 49:41
     - ``alloc_rb_count``
   * - 75:64
     - ``serving_mask``
   * - 87:76
     - ``detected_mask``: every detected candidate port
   * - 88
     - ``overflow``: serving and detected ports exceed eight
   * - 92:89
     - ``count`` of estimated ports, 0 to 8
   * - ``96 + 4e + 3 : 96 + 4e``
     - port number (0 to 11) of estimated slot ``e`` (0 to 7), 0 where unused
   * - ``128 + 2e + 1 : 128 + 2e``
     - coefficient set of slot ``e``, 0 where unused
   * - 144
     - length error since the previous accepted block
   * - 145
     - type error since the previous accepted block
   * - 146
     - field error since the previous accepted block
   * - 147
     - this block selected an invalid coefficient set
   * - all others
     - 0

The error flags of bits 144 to 146 are sticky. They are copied into a block's
context, and cleared, when the block's last word is accepted with ``tlast``,
so each error shows in the header of the first block accepted after it, in
stream order.

Estimate word ``w`` of RB ``r``: bits 127:0 are subcarrier ``2w`` and bits
255:128 subcarrier ``2w + 1`` of the RB, in the RE word layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource or event
     - outcome
   * - a pilot bank, despreader against a lane prefetch
     - the despreader wins; the prefetch waits. The result is unchanged
   * - an estimate bank, lane write against egress read
     - the write wins; the read retries next cycle. The result is unchanged
   * - the coefficient SRAM, COEF against blocks in flight
     - the parser holds the COEF until every earlier block has left the
       lanes; earlier blocks use the old words, later blocks the new ones
   * - CONFIG between blocks
     - applies from the next BLOCK header; a block in flight keeps its copy
   * - CONFIG while a BLOCK is still being received
     - cannot happen: a start-of-packet word inside a BLOCK ends it as a
       length error, and the CONFIG is then taken
   * - error flags and the next accepted block
     - all errors before that block's last word go into its header
   * - ``core_rst_n`` alone
     - drops every block in flight and the output packet being sent (cut
       without ``tlast``), empties the FIFO, restores the CONFIG defaults,
       marks every coefficient set invalid and clears the error flags.
       ``s_axis_tready`` falls at once and stays low until both sides agree
       again after the reset is released
   * - ``fft_rst_n`` alone
     - ``s_axis_tready`` falls at once. Every word taken before the reset
       stays in the FIFO and is parsed. The packet being received is dropped
       as a length error when the next start-of-packet word reaches the
       parser. Blocks already received, the configuration and the
       coefficients are kept
   * - both resets
     - as a core reset
   * - a word offered in the first cycle after a reset ends
     - not accepted. At the rated clocks ``s_axis_tready`` rises within
       four ``fft_clk`` cycles after the later reset ends, where the FIFO has
       room, and is seen by the source before a transfer happens

Each reset must stay low for at least 16 ``fft_clk`` cycles and 35
``core_clk`` cycles, whichever is longer (32.9 ns at the rated clocks). A
shorter pulse is not supported.
