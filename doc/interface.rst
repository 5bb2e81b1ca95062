Seoul-HST histogram engine: interface
=====================================

This document gives everything that can be seen at the ports and registers of
the two levels, ``hst_top`` and ``hst_slice``. You can verify the block from it
alone. Times are in ``clk_core`` cycles unless a unit is given. A cycle is
named by the rising edge that ends it, so a signal "in cycle t" is sampled at
edge t.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 137.5 MHz (7.272 ns), or 150 MHz (6.666 ns) at the 150 MHz
       grade.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously. Released inside the
       block through a two-flop synchronizer on ``clk_core``.
   * - ``tdc_valid``
     - in
     - 4
     - Lane k carries a timestamp in this cycle. No handshake: a timestamp is
       either taken or dropped and counted.
   * - ``tdc_zone``
     - in
     - 8
     - Zone within the lane, lane k in bits ``2k+1:2k``. The global zone is
       ``4k + tdc_zone[2k+1:2k]``.
   * - ``tdc_bin``
     - in
     - 28
     - Coarse bin c (0 to 127) of 250 ps, lane k in bits ``7k+6:7k``.
   * - ``tdc_gate``
     - out
     - 1
     - TDC window enable. High for exactly ``WINDOW`` cycles in each sub-frame.
   * - ``lt_phase``
     - out
     - 2
     - Phase code p of the current sub-frame to the laser timing block. Holds
       3 between frames.
   * - ``lt_strobe``
     - out
     - 1
     - One-cycle pulse in the first window cycle of each sub-frame.
   * - ``res_valid``
     - out
     - 1
     - A result word is offered on ``res_data``.
   * - ``res_ready``
     - in
     - 1
     - The receiver takes the word. A word moves at each edge with both high.
   * - ``res_data``
     - out
     - 48
     - Result word, see `Result word`_.
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a
       two-flop synchronizer on ``pclk``.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - Write byte strobes. A byte whose strobe is low keeps its value.
   * - ``apb_pprot``
     - in
     - 3
     - Accepted and ignored.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the cycle with ``apb_pready`` high.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase. Every access has wait states.
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Holds every SRAM enable low.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses both reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11 each
     - Scan chains. Chains 0 to 7 run through the slices (two each, slice k
       on chains ``2k`` and ``2k+1``) and then through part of the top's
       ``clk_core`` registers, chains 8 and 9 through the rest of those
       registers and chain 10 through the top's ``pclk`` registers.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean clock arrival over all of the
block's registers on that clock, not from the ``clk_core`` or ``pclk`` pin
and not from the port registers alone. The chip's clock tree must therefore
deliver the clock of the TDC array, the laser timing block and the result
receiver at that mean arrival at every corner, within the skew that the chip
allows. The view SDC of each mode and corner names the register whose clock
pin sits nearest that mean as the reference of every budget, and the
integration notes give the mean and the port registers' offsets from it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay (func)
     - Left inside the block at 7.272 ns
     - At 6.666 ns
   * - ``tdc_*`` inputs
     - south, centre
     - 4.7 ns
     - 2.35 ns to the capture flops
     - 1.74 ns
   * - ``tdc_gate``, ``lt_*`` outputs
     - south
     - 4.7 ns
     - 2.35 ns from the flops
     - 1.74 ns
   * - ``res_*``
     - north, centre
     - 3.3 ns
     - 3.75 ns
     - 3.14 ns
   * - ``apb_*``
     - north
     - 9 ns on ``pclk``
     - 10.78 ns
     - 10.78 ns
   * - ``scan_*``, and every port in shift and capture
     - west and east for scan
     - 25% of the 40 ns period
     -
     -

Every output of the top comes straight from a flip-flop, except the scan
outputs in shift mode.

Slice ports
-----------

The slice is placed four times. Instance ``u_slice<k>`` serves lane k.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset, active low.
   * - ``ts_valid``
     - in
     - 1
     - A hit is offered in this cycle. Taken every cycle without condition.
   * - ``ts_zone``
     - in
     - 2
     - Local zone z.
   * - ``ts_bin``
     - in
     - 7
     - Coarse bin c.
   * - ``ts_q``
     - in
     - 2
     - Phase offset q = 3 - p of the sub-frame the hit belongs to.
   * - ``seq_readout``
     - in
     - 1
     - One-cycle pulse that starts readout and clear of all 2,048 bins.
   * - ``cfg_taps``
     - in
     - 8 x ``TAPS``
     - Filter coefficients, tap i in bits ``8i+7:8i``, signed. Sampled in the
       ``seq_readout`` cycle and held inside the slice for the readout.
   * - ``st_ready``
     - out
     - 1
     - Low after reset while the slice clears its SRAMs, then high.
   * - ``st_busy``
     - out
     - 1
     - High from the cycle after ``seq_readout`` until the last clear of that
       readout is written.
   * - ``ro_valid``
     - out
     - 1
     - A pair of filter outputs is presented.
   * - ``ro_zone``
     - out
     - 2
     - Local zone of the pair.
   * - ``ro_index``
     - out
     - 8
     - Pair index m. The pair holds fine bins 2m and 2m+1.
   * - ``ro_data0``, ``ro_data1``
     - out
     - 28 each
     - Filter outputs y[2m] and y[2m+1], signed.
   * - ``ro_sat``
     - out
     - 1
     - The raw count of bin 2m or 2m+1 is 65,535.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Holds the SRAM enables low and opens clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains, stitched after synthesis.

The slice does not arbitrate between hits and its own readout, so the top
must space them. ``ts_valid`` must be low in the 10 cycles before
``seq_readout`` and while ``st_busy`` is high, because a later hit would meet
a read or clear of its bank. ``seq_readout`` may be given only while
``st_ready`` is high and at least 5 cycles after ``st_busy`` falls, because
the filter's read side stays active up to 4 cycles after that (3 cycles for
``TAPS`` of 6 to 9). The last ``ro_valid`` of a readout comes 6 cycles after
``st_busy`` falls (7 for ``TAPS`` of 9, 8 for 10 to 12), before the first
``ro_valid`` of the next. The sequencer's ``DRAIN`` of 10 cycles and its wait for
an empty result buffer meet both rules. Assertions in the bank and readout
logic report a breach in simulation.

``ro_valid`` is high for exactly 1,024 cycles after each ``seq_readout``, in
four runs of 256 (zone 0 to 3, ``ro_index`` 0 to 255 in order). The runs of
one readout are back to back. With ``seq_readout`` in cycle T the first
``ro_valid`` is in cycle T + 11 for ``TAPS`` of 6 to 8 (T + 12 for 9, T + 13
for 10 to 12). The other ``ro_*`` outputs hold their last values while
``ro_valid`` is low and are undefined before the first readout.

A hit while ``st_ready`` is low, while ``st_busy`` is high or in the
``seq_readout`` cycle, and a ``seq_readout`` during the clear or a readout,
break the slice's protocol. The top never does either, and assertions in the
slice catch them in simulation.

Slice port timing
~~~~~~~~~~~~~~~~~

The slice's ports face the top's strips and nothing else. ``ts_*`` and
``seq_readout`` come from flops in the south strip, and the ``ro_*`` outputs
go to flops in the north strip, so the slice leaves each of them half a
period outside, rounded down to 0.1 ns (3.6 ns at 137.5 MHz, 3.3 ns at
150 MHz). ``cfg_taps`` is static during readout and has the
same budget.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits and unmapped
addresses read as zero and ignore writes, and an access to them gets no error.
Values written during a frame take effect as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Function and when a write takes effect
   * - 0x000
     - ``ID``
     - RO
     - 0x48535401
     - Block identification.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``RUN``: start frames back to back while set. Bit 1 ``ONCE``:
       writing 1 requests one frame, and a request written in the cycle of a
       frame start asks for another frame. Every frame start takes a pending
       ``ONCE`` request. Reads as 0. Clearing ``RUN`` lets the current frame
       finish. Takes effect at once.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``READY``: all four slices have cleared their SRAMs. Bit 1
       ``BUSY``: a frame is being acquired, read out or fitted. It is also
       high while the frame waits for the result buffer to empty, and in the
       cycle of each frame start, so it stays high between frames that start
       back to back. From release 2.0 it falls four cycles before the frame's
       last result enters the buffer, in the cycle in which release 1.4
       wrote it. Bits 13:8
       ``FRAME``: number of the next frame to be read out, modulo 64.
       Bit 16 ``LATE``: sticky, a hit was dropped. Bit 17 ``SAT``: sticky, a
       fitted result carried the saturated flag. Writing 1 clears a sticky bit. A
       set and a clear in the same cycle leave the bit set.
   * - 0x00C
     - ``WINDOW``
     - RW
     - 256
     - Bits 15:0, TDC window length in cycles. 0 acts as 1. Next frame start.
   * - 0x010
     - ``GUARD``
     - RW
     - 16
     - Bits 5:0, cycles after each window in which hits are still taken. A
       value above 32 in bits 5:0 is stored as 32. Next frame start.
   * - 0x014
     - ``LATENCY``
     - RW
     - 32
     - Bits 5:0, the TDC array's largest hit latency in cycles. The next
       window opens only when this many cycles, and ``GUARD``, have passed
       since the previous window closed. Next frame start.
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 64
     - Bits 23:0, smallest peak amplitude above ambient that marks a target
       valid. Next readout start.
   * - 0x01C
     - ``LATE_COUNT``
     - RO, write clears
     - 0
     - Bits 15:0, dropped hits over all lanes, saturating at 65,535. Any
       write with a strobe set clears it. A hit dropped in the cycle of the
       clear is not counted.
   * - 0x020 + 4k
     - ``HITS0`` to ``HITS3``
     - RO
     - 0
     - Bits 23:0, hits taken on lane k since the current or last frame
       started. Cleared at each frame start.
   * - 0x030
     - ``BLANK``
     - RW
     - 0
     - From release 1.4. Bits 8:0, the lowest fine bin that the peak search
       of every zone may choose. Outputs of lower bins never become the peak.
       At 0 the block behaves as release 1.3. Next readout start. In release
       1.3 this offset is unmapped.
   * - 0x040 + 4w
     - ``TAPS0`` to ``TAPS2``
     - RW
     - triangle
     - Byte b of word w is tap 4w + b, signed. Taps at or beyond ``TAPS``
       read as zero. Reset value of tap i: min(i + 1, ``TAPS`` - i). Next
       readout start.
   * - 0x080 + 4z
     - ``OFFSET0`` to ``OFFSET15``
     - RW
     - 0
     - Bits 15:0, signed calibration offset of zone z in 1/256 fine bin. Next
       readout start.
   * - 0x0C0 + 4z
     - ``GAIN0`` to ``GAIN15``
     - RW
     - 0x0100
     - Bits 15:0, unsigned amplitude gain of zone z, 8 fraction bits. Next
       readout start.

Result word
-----------

One word per zone and frame, 16 a frame, in the order of global zones 0, 4,
8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 47:44
     - zone
     - Global zone number.
   * - 43
     - valid
     - The amplitude before gain reaches ``THRESHOLD``.
   * - 42
     - saturated
     - A raw count of this zone reached 65,535 in this frame.
   * - 41
     - dropped
     - A hit of this zone was dropped at the pins between the first window
       cycle of this frame and the last ``DRAIN`` cycle after its last guard.
   * - 40
     - edge
     - The peak lies at fine bin ``BLANK`` or 511 (release 1.3: 0 or 511).
       The offset is then 0.
   * - 39:24
     - amplitude
     - Peak above ambient, after gain, saturated to 16 bits. The ambient
       is the sum of the outputs of bins ``BLANK`` to 511 over 512.
   * - 23:18
     - frame
     - Frame number, modulo 64. The first frame after reset is 0.
   * - 17:0
     - position
     - Peak position in 1/256 fine bin after calibration, clamped at 0.

The arithmetic behind each field is given in the plan, section Top
processing.

In release 1.4 the outputs of bins below ``BLANK`` (the blanked bins) take
part neither in the peak search nor in the ambient. A zone whose first
maximum over all 512 bins lies at or above ``BLANK`` keeps the peak of
release 1.3; its amplitude and valid flag change only through the ambient,
and its edge and position only when that peak lies on ``BLANK`` > 0. The edge
flag is then set and the offset is 0, so the position is 256 ``BLANK`` +
``OFFSET``\ z, clamped at 0. In a zone whose first maximum lies below
``BLANK``, the peak and with it the valid, amplitude, edge and position
fields come from bins ``BLANK`` to 511 alone.

Choosing ``BLANK``:

- The slices filter the counts before the peak search, and the filter
  carries a near return floor((``TAPS`` - 1) / 2) bins further. Set
  ``BLANK`` to at least the last bin of the return plus floor((``TAPS`` -
  1) / 2) + 1, which is 4 bins past the return with 7 taps.
- An edge result at k = ``BLANK`` has three causes, which the word cannot
  tell apart. The search started on the return's falling tail because
  ``BLANK`` is too small; a real target peaks exactly on ``BLANK`` and is
  reported without its sub-bin fit (up to half a bin off); or no target
  lies above ``BLANK`` and the flat background peaks at its first searched
  bin. Read such a result together with its valid flag.
- The saturated flag still covers all 512 bins: a saturated count in the
  blanked bins sets it on a result whose searched outputs were not clipped.
- The ambient leaves out the blanked bins but still divides by 512, so it is
  lower by ambient x ``BLANK`` / 512, and A higher by the same amount. A
  zone with no target reads valid once that share reaches ``THRESHOLD``:
  with a flat background of 64 per output, from ``BLANK`` 121 at
  ``THRESHOLD`` 16. Raise ``THRESHOLD`` by the expected ambient x ``BLANK``
  / 512. ``BLANK`` is meant for the first bins of the zone, where the share
  is a few percent.

Requests that meet
------------------

Every case below has a defined outcome. The testbench checks each one except
the last three. It checks the ``LATE_COUNT`` clear only within a range, it
cannot see the core-side cycle of a write to time a sticky bit exactly, and
it never writes ``CTRL.ONCE`` twice before a frame starts.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Hits on one fine bin 1, 2 or 3 cycles apart on one lane
     - Each hit counts once. The two newest writes are forwarded, so the
       distance makes no difference.
   * - Hits on the two fine bins of one word, any distance
     - Each counts once in its own half.
   * - A count at 65,535 and another hit
     - The count stays at 65,535.
   * - A hit and a clear on one word
     - Cannot meet. The hit gate closes ``DRAIN`` (10) cycles before readout
       starts, and later hits are dropped and counted.
   * - A hit during the post-reset clear
     - Cannot happen. No frame starts until every slice is ready, and hits
       outside a frame are dropped and counted.
   * - A hit in the last guard cycle, or one to three cycles after it
     - The first is counted in the histogram, the others are dropped and
       counted in ``LATE_COUNT``.
   * - A hit after a guard and before the next window
     - Dropped and counted, never credited to the next sub-frame.
   * - ``WINDOW``, ``GUARD`` or ``LATENCY`` written during a frame
     - The running frame keeps its values. The next frame uses the new ones.
   * - ``THRESHOLD``, ``BLANK``, taps, offsets or gains written during
       acquisition, readout or the fits
     - A frame uses the values present when its readout started, for every
       zone, even if its last fits run after the next frame has started.
   * - ``res_ready`` held low for longer than a frame
     - The buffer holds one frame (16 words). The next readout waits until
       the buffer is empty, so no result is lost. Hits of that frame that
       arrive after its last guard are dropped and counted.
   * - A frame requested while the previous frame's results are still being
       fitted
     - The new frame starts in the cycle after the previous frame's last
       result is decided, four cycles before that word enters the buffer (see
       the specification, section Sequencer). The word is in the buffer
       before the new frame's readout can start.
   * - ``LATE_COUNT`` cleared in a cycle with a dropped hit
     - The clear wins.
   * - A sticky ``STATUS`` bit set and cleared in one cycle
     - The bit stays set.
   * - ``CTRL.ONCE`` written again while a requested frame has not started
     - One frame is pending at most, so the second write has no effect.

Resets and the APB port
-----------------------

The two resets are independent. Assert both together at power-up. After that
either can be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - ``core_rst_n`` asserted
     - The sequencer, slices, peak lanes, frame copy, fit unit, result
       buffer and register file return to their reset values at once
       (``BLANK`` and its copies to 0). No result of the frame that the
       reset cut is sent, and the first frame after release is frame 0. ``res_valid``, ``tdc_gate`` and
       ``lt_strobe`` go low and ``lt_phase`` to 0. TDC hits are ignored and
       not counted. After release each slice clears its SRAMs for 256 cycles.
       ``READY`` is set at the 262nd rising ``clk_core`` edge after the
       release, counting as the first the edge that samples ``core_rst_n``
       high, and a ``STATUS`` read that the core executes after that edge
       returns 1.
   * - ``core_rst_n`` and an APB access
     - The slave keeps a copy of the core reset in the ``pclk`` domain. It is
       set two ``pclk`` edges after ``core_rst_n`` falls and released four
       ``pclk`` edges after ``core_rst_n`` rises. An access whose access phase
       starts while the copy is set completes with ``apb_pslverr`` high, read
       data 0 and no effect. The slave decides at the first ``pclk`` edge
       that samples the access phase, on the copy's value in the cycle before
       that edge. An access that started before the copy was set
       waits for the acknowledge. If the core reset came after the core
       executed it but before the slave saw the acknowledge, the core executes
       it again once its reset ends, so it takes effect once, on the register
       file's reset values.
   * - ``presetn`` asserted
     - Only the APB slave's bus state returns to reset. A request already
       passed to the core is still executed once with the address, data and
       strobes it presented. The slave starts no new request until the
       acknowledge of the old one has gone low. Under ``presetn`` alone
       ``apb_pready`` and ``apb_pslverr`` fall at the next ``pclk`` edge.
   * - First access after ``presetn`` ends
     - Served normally.
   * - First access after ``core_rst_n`` ends
     - Ends with ``apb_pslverr`` while the slave's copy of the core reset is
       still set, up to four ``pclk`` edges after the release. Later accesses
       are served normally, also while the slices are still clearing. Only
       ``READY`` shows the clearing.

The core executes each APB access exactly once, or not at all when it ended
with ``apb_pslverr``. The slave passes an access to the core at the first
``pclk`` edge that samples its access phase (``apb_psel`` and ``apb_penable``
high) once the slave's own reset is released and no earlier request holds the
handshake. An access that ``presetn`` cuts off after that edge is still
executed, and its result is not reported. An access cut off before it is not
executed.

Ports before the first reset
----------------------------

The flops of the block power up at unknown values. Until the first reset of a
clock domain, the outputs of that domain are undefined. They can hold any
value and change at any edge, and you must not rely on them. Hits and APB
accesses given in that time have no effect once both resets have been
asserted together, as they must be at power-up.

Each output can be relied on from the point in the table. From there on it
follows the rest of this document.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Outputs
     - Defined from
   * - ``tdc_gate``, ``lt_phase``, ``lt_strobe``, ``res_valid``,
       ``res_data``
     - ``core_rst_n`` asserted, at their reset values (0)
   * - ``apb_pready``, ``apb_pslverr``
     - ``core_rst_n`` and ``presetn`` both asserted, low
   * - ``apb_prdata``
     - The end of the first access (``apb_pready`` high). After that it
       changes only in a cycle with ``apb_pready`` high, or to 0 while
       ``presetn`` is asserted.

In silicon the asynchronous clear acts as soon as a reset is asserted. A
simulation that starts from random flop values shows it only from the first
rising edge of the clock with the reset asserted, because a reset
synchronizer that starts low gives its flops no falling edge. For the same
reason ``apb_prdata``, whose clock runs only when an access ends, can keep its
start value until then. In such a simulation, drive each reset pin from high
to low after time zero, since a pin that starts low has no falling edge
either, and judge each output only from the first clock edge with its reset
asserted.
