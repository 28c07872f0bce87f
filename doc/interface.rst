Interface
=========

This page gives everything that can be seen at the ports of ``despreader``:
the ports, the stream formats, the register map, what each reset does, and the
outcome wherever two requests meet on one resource. It is written so that the
block can be verified from it. The algorithm behind the numbers is in
the specification (:doc:`specification`).

Ports
-----

All ports are single-bit or packed vectors. Every output but the constant
responses (``s_axil_bresp`` and ``s_axil_rresp``) is driven by a flip-flop
next to its pin, so no input reaches an output in the same cycle. The data,
address, strobe and ``s_axis_tuser`` inputs are captured in flip-flops next
to their pins. The valid and ready inputs, ``clk_lite_en``, the resets,
``scan_en`` and ``test_mode`` also act through logic inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - SW corner
     -
     - main clock, 75 MHz
   * - ``rst_n``
     - in
     - west
     - async
     - reset of the ``clk`` domain, active low
   * - ``lite_rst_n``
     - in
     - west
     - async
     - reset of the ``clk_lite`` domain, active low
   * - ``clk_lite_en``
     - in
     - west
     - ``clk``
     - high in the ``clk`` cycle before each rising edge of the fabric's 37.5 MHz clock
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - west
     - ``scan_clk``
     - scan chains (outputs are 0 in the RTL; chains are stitched in the flow)
   * - ``s_axis_tdata[31:0]``
     - in
     - north
     - ``clk``
     - one chip: two complex samples
   * - ``s_axis_tvalid``, ``s_axis_tuser``
     - in
     - north
     - ``clk``
     - beat valid, burst start (with the first beat of a burst)
   * - ``s_axis_tready``
     - out
     - north
     - ``clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata[31:0]``
     - out
     - east
     - ``clk``
     - record word or soft symbol
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - east
     - ``clk``
     - word valid, last word of the packet
   * - ``m_axis_tready``
     - in
     - east
     - ``clk``
     - receiver ready
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - in/out
     - south
     - ``clk_lite``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awvalid``, ``awready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``,
       ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``,
       ``rvalid``, ``rready``
   * - ``irq``
     - out
     - south
     - ``clk_lite``
     - interrupt, level, active high
   * - ``parity_err``
     - out
     - south
     - ``clk_lite``
     - the sticky accumulator error, level, active high

``AWPROT`` and ``ARPROT`` are not implemented, since the block treats every
access alike.

Port budgets, drivers and loads
-------------------------------

The budgets count from the mean arrival of ``clk`` at the registers. The two
ready signals and the scan ports are not given by the requirements, so we set
them here.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ns)
     - Output delay max / min (ns)
     - Reason
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``
     - ``clk``
     - 5.3 / 0.0
     -
     - requirements; the detector abuts the north edge
   * - ``s_axis_tready``
     - ``clk``
     -
     - 5.3 / 0.0
     - the detector's capture of ready mirrors its launch of data
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 6.0 / 0.0
     - requirements
   * - ``m_axis_tready``
     - ``clk``
     - 6.0 / 0.0
     -
     - the receiver's ready is launched like our data
   * - ``s_axil_*``
     - ``clk_lite``
     - 13.3 / 0.0
     - 13.3 / 0.0
     - requirements; the fabric is distant
   * - ``irq``, ``parity_err``
     - ``clk_lite``
     -
     - 6.7 / 0.0
     - requirements
   * - ``clk_lite_en``
     - ``clk``
     - 6.0 / 0.0
     -
     - the divider sits at the chip's clock spine; the enable must settle
       before the rising edge closes the lite clock gate's latch
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``scan_clk``
     - 10.0 / 0.0
     -
     - a quarter of the 40 ns shift period for the tester's wiring
   * - ``scan_out``
     - ``scan_clk``
     -
     - 10.0 / 0.0
     - as ``scan_in``

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
10 fF, except ``irq``, ``parity_err`` and the AXI4-Lite outputs, which carry
20 fF to reach the distant fabric. ``rst_n`` and ``lite_rst_n`` are
asynchronous and go only to their reset synchronizers.

Stream formats
--------------

Input beat (``s_axis_tdata``), one chip at two samples per chip. Sample 0 is
the earlier one. Each value is 8-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - I of sample 0
   * - 15:8
     - Q of sample 0
   * - 23:16
     - I of sample 1
   * - 31:24
     - Q of sample 1

A burst is exactly 3,072 beats. The beat with ``s_axis_tuser`` high is beat 0.
Beats 0 to 1,023 are the preamble and beats 1,024 to 3,071 the payload.

Output packet. Each burst gives one packet of 132 words: four record words,
then 128 soft symbols. ``m_axis_tlast`` is high on the last symbol only.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - burst number, modulo 256 (0 for the first burst after ``rst_n``)
   * - 0
     - 23:22
     - 0
   * - 0
     - 21
     - error: the accumulator checkers flagged an error during this burst
   * - 0
     - 20
     - weak: the winning energy was below ``THRESHOLD``
   * - 0
     - 19:8
     - index ``h`` of the strongest hypothesis
   * - 0
     - 7:0
     - code offset ``d = h - N_HYP/2`` in half chips, two's complement
   * - 1
     - 31:0
     - Doppler at the first preamble chip, two's complement, unit
       2\ :sup:`-32` cycle per sample
   * - 2
     - 31:0
     - Doppler rate, two's complement, unit 2\ :sup:`-32` cycle per sample
       squared
   * - 3
     - 31:0
     - energy of the strongest hypothesis (bit 31 is 0)
   * - 4 + m
     - 31:16, 15:0
     - Q and I of soft symbol m (m = 0 to 127), two's complement

Register map
------------

32-bit registers on 12-bit byte addresses. Addresses are word aligned (bits
1:0 are ignored). A read of an unmapped address returns 0 and a write to one
is ignored. Bits outside the fields listed below read as 0 and ignore
writes. Every response is OKAY. Byte strobes apply to every writable
register.

``PRE_CODE0``, ``PRE_CODE1``, ``SPREAD_CODE``, ``TRACK``, ``THRESHOLD`` and
``INJECT`` are copied into the ``clk`` domain when a burst starts, and
``CTRL.ENABLE`` decides whether a beat with ``s_axis_tuser`` starts one.
Both happen at the ``clk`` edge after the one that accepts that beat, so a
write taken at the accepting edge or earlier applies to the burst.
``IRQ_ENABLE`` acts on ``irq`` at once, at the edge that takes the write.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4453_01nn
     - [31:8] 0x445301, [7:0] ``N_HYP``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: accept bursts
   * - 0x008
     - ``PRE_CODE0``
     - RW
     - 0
     - preamble chips 0 to 31, bit i is chip i (0 means +1, 1 means -1)
   * - 0x00C
     - ``PRE_CODE1``
     - RW
     - 0
     - preamble chips 32 to 63, bit i is chip 32 + i
   * - 0x010
     - ``SPREAD_CODE``
     - RW
     - 0
     - [15:0] payload spreading chips 0 to 15
   * - 0x014
     - ``TRACK``
     - RW
     - 0x22
     - [2:0] ``DEAD_ZONE`` (shift, 0 to 7), [5:4] ``PROMPT_LIMIT`` (samples, 0 to 3)
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 0
     - [30:0] energy below which a burst is weak
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables for the bits of ``IRQ_STATUS``
   * - 0x024
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``DONE`` (packet sent), [1] ``WEAK``, [2] ``PARITY``, [3] ``STRAY``
   * - 0x028
     - ``ERROR``
     - W1C
     - 0
     - [0] sticky accumulator error; drives ``parity_err``
   * - 0x02C
     - ``INJECT``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``TARGET`` (0 check carry, 1 predicted parity),
       [2] ``RAIL`` (0 I, 1 Q), [7:4] ``CARRY`` (1 to 13), [15:8] ``HYPOTHESIS``.
       With ``TARGET`` 0 a ``CARRY`` outside 1 to 13 injects nothing, and so
       does a ``HYPOTHESIS`` of ``N_HYP`` or more
   * - 0x030
     - ``LAST_HYPOTHESIS``
     - RO
     - 0
     - record word 0 of the last burst. The four ``LAST_*`` registers take
       their words at one ``clk`` edge, when the burst's estimation ends: the
       edge before the one at which ``m_axis_tvalid`` rises with record word 0
   * - 0x034
     - ``LAST_DOPPLER``
     - RO
     - 0
     - record word 1 of the last burst, taken with ``LAST_HYPOTHESIS``
   * - 0x038
     - ``LAST_RATE``
     - RO
     - 0
     - record word 2 of the last burst, taken with ``LAST_HYPOTHESIS``
   * - 0x03C
     - ``LAST_ENERGY``
     - RO
     - 0
     - record word 3 of the last burst, taken with ``LAST_HYPOTHESIS``
   * - 0x040
     - ``BURST_COUNT``
     - RO
     - 0
     - packets completed since ``rst_n``
   * - 0x044
     - ``STRAY_COUNT``
     - RO
     - 0
     - beats with ``s_axis_tuser`` high inside a burst, since ``rst_n``
   * - 0x048
     - ``STATUS``
     - RO
     - 0
     - [0] receiving, from the ``clk`` edge after the one that accepts beat 0
       to the ``clk`` edge after the one that accepts beat 3,071. [1] busy
       (a burst is in flight), from the same start to the edge at which
       ``s_axis_tready`` rises again (Bursts and packets)

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
``parity_err`` follows ``ERROR[0]``. ``LAST_*``, the counters and ``STATUS``
live in the ``clk`` domain and are cleared by ``rst_n``. The other registers
live in the ``clk_lite`` domain and are cleared by ``lite_rst_n``.

Events reach the registers a few ``clk`` edges after their cause. ``DONE``
sets at the second or third ``clk`` edge after the one that accepts the
packet's last word, at the first of the two that is a ``clk_lite`` edge, and
``STRAY`` sets in the same way after the edge that accepts the stray beat.
``BURST_COUNT`` counts at the first ``clk`` edge after the one that accepts
the last word, and ``STRAY_COUNT`` at the first after the one that accepts
the stray beat. ``WEAK`` sets at the first or second ``clk`` edge after the
one at which ``LAST_*`` take the record, again at the first of the two that
is a ``clk_lite`` edge. ``irq`` and ``parity_err`` change at the same edge
as the bits that drive them.

AXI4-Lite behaviour
-------------------

- A write starts when ``awvalid`` and ``wvalid`` are both high and no write
  response is pending. ``awready`` and ``wready`` are then high together for
  one ``clk_lite`` cycle. At the edge that ends it the write is performed and
  ``bvalid`` rises, which stays high until ``bready``.
- A read starts when ``arvalid`` is high and no read data is pending.
  ``arready`` is then high for one ``clk_lite`` cycle, and ``rvalid`` rises
  with the data at the edge that ends it and stays high until ``rready``.
- A write is performed only where ``awvalid`` and ``wvalid`` are still high
  at the edge that ends the ready's cycle, and a read only where ``arvalid``
  is. A request changes no register, status bit or response without a
  handshake at the ports, so one whose valids have dropped by then has no
  effect and gets no response.
- Reads and writes are independent. A read returns the value from before
  the edge that takes it, so a read taken at the same edge as a write to
  the same register returns the value from before the write.
- A W1C write and a hardware set of the same bit in the same cycle leave the
  bit set.
- The AXI4-Lite outputs change only at rising edges of ``clk_lite``, which are
  rising edges of the fabric clock.

Bursts and packets
------------------

Normal operation. While idle and enabled, ``s_axis_tready`` is high and beats
without ``s_axis_tuser`` are accepted and discarded. A beat with
``s_axis_tuser`` high starts a burst as beat 0. Beats 1 to 3,071 are taken as
they come, with any gaps. ``s_axis_tready`` falls at the edge that accepts
beat 3,071 and rises again at the ``clk`` edge after the one that accepts
the packet's last word, or at the second edge after the one that accepts
beat 3,071 where that is later, so exactly one burst is in flight. The
record words leave when the estimator has finished, and the symbols follow
as the re-despreader makes them.

From the acceptance of beat 0 to the acceptance of the last symbol at most
12,500 cycles pass, provided that the input delivers one beat per cycle and
``m_axis_tready`` stays high. Input gaps and output back-pressure add their
own length to that time and change no value in the packet.

Special cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``s_axis_tuser`` high on beats 1 to 3,071
     - taken as a data beat; ``STRAY_COUNT`` counts it and ``IRQ_STATUS.STRAY`` is set
   * - no beat with ``s_axis_tuser``
     - beats are discarded; nothing else happens
   * - ``CTRL.ENABLE`` low
     - ``s_axis_tready`` is high and every beat is discarded, unless a burst
       is in flight, which completes
   * - register write during a burst
     - the register changes at once; a burst uses the values copied when it
       started
   * - ``lite_rst_n`` during a burst
     - the burst completes with the values copied at its start; events that
       reach the ``clk_lite`` domain while it is in reset are lost.
       ``CTRL.ENABLE`` is then 0, so no burst starts until it is written
   * - injection while ``ERROR[0]`` is set
     - the bit stays set and ``IRQ_STATUS.PARITY`` is set again
   * - ``m_axis_tready`` low
     - the re-despreader stops when its output buffer is full and continues
       when the receiver is ready
   * - ``rst_n`` during a burst
     - the burst is abandoned: ``s_axis_tready`` and ``m_axis_tvalid`` fall
       as given under Resets, so a packet can end without ``m_axis_tlast``;
       the receiver must drop a partial packet on ``rst_n``. After the reset
       the block is idle and discards beats until the next ``s_axis_tuser``

Resets
------

Each reset is synchronized in its own domain, both assertion and release, by
a two-flop ``reset_sync``, and acts on the flip-flops of its domain as a
synchronous reset, except the readies (below) and pipeline data registers
such as ``m_axis_tdata``, which need none. So every path between the two domains changes only at a
timed clock edge, whatever the reset does. In shift mode (``test_mode`` high)
the ports drive the internal resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum low time
   * - ``rst_n``
     - burst sequencer, bank, estimator, re-despreader, stream ports
       (``s_axis_tready`` and ``m_axis_tvalid`` low), ``LAST_*``, counters,
       ``STATUS``
     - register file, ``irq``, ``parity_err``, memory contents. The
       flip-flops that hold an event (``DONE``, ``WEAK``, ``PARITY``,
       ``STRAY``) for the register file are in the ``clk`` domain and are
       cleared, so an event caused at the edge at which ``rst_n`` acts, or up
       to two ``clk`` edges before it, can be lost. For example, a packet
       whose last word is accepted one edge before is delivered whole, and
       ``DONE`` does not set
     - 4 ``clk`` cycles
   * - ``lite_rst_n``
     - register file, ``IRQ_*``, ``ERROR``, ``INJECT``, AXI4-Lite handshake
       (all ready and valid outputs low), ``irq``, ``parity_err``
     - the burst in flight and everything in the ``clk`` domain
     - 8 ``clk`` cycles (4 ``clk_lite`` cycles)

The synchronizer takes two edges of its domain's clock, so the registers of
the domain (``m_axis_tvalid``, ``bvalid`` and ``rvalid`` among them) are
cleared at the third rising edge after the port falls, which is the edge at
which the reset acts (a unit whose clock gate was closed, at the fourth), and
the first edge out of reset is the third after the port rises. For ``clk_lite`` these are edges of ``clk_lite``, every second
``clk`` edge. The readies (``s_axis_tready`` in the ``clk`` domain,
``awready``, ``wready`` and ``arready`` in the ``clk_lite`` domain) are the
exception: the internal reset clears them at once, through an asynchronous
clear, so they fall just after the second edge after the port falls, and no
transfer is accepted at the edge at which the domain is cleared. From the
first edge out of reset they follow their handshakes again
(``s_axis_tready`` rises there). While a domain is in reset, none of its
ports accepts a transfer.

A transfer accepted at the second edge or earlier meets the reset like the
rest of the domain's state. A beat is discarded, with the burst that it
belongs to. An AXI4-Lite request is performed, and ``bvalid`` and ``rvalid``
fall at the third edge whether or not the response has been accepted. A
master in reset drops its valids (*AMBA AXI and ACE Protocol
Specification*, section A3.1.2), so a request whose valids drop with
``lite_rst_n`` has no effect and gets no response (AXI4-Lite behaviour).

The minimum lengths let the synchronizer see the pulse with one cycle to
spare, and every pipeline clears in one cycle of the internal reset. The two
resets may be asserted together or apart in any order.
