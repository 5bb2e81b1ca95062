Seoul-HST histogram engine: specification
=========================================

The engine builds the time-of-flight histograms of a 16-zone SPAD sensor and
reports one distance result per zone and frame. It runs on ``clk_core`` at
137.5 MHz (7.272 ns) in IHP SG13G2, with an APB4 port on its own asynchronous
``pclk`` at 50 MHz. From release 2.0 the same layouts also serve a 150 MHz
grade (6.666 ns), and each level is signed off at both periods. It is built as two levels: the hardened slice
``hst_slice``, placed four times as ``u_slice0`` to ``u_slice3``, and the top
``hst_top``. Ports and registers are specified in *Seoul-HST histogram engine:
interface*.

Frame and data flow
-------------------

A frame has four sub-frames with phase codes p = 0 to 3. In sub-frame p the
laser fires p quarters of a 250 ps TDC bin (62.5 ps) late while the TDC's
reference stays put. A photon with time of flight T therefore lands in coarse
bin c = floor((T + 62.5 p) / 250), and its fine bin is

    f = 4c + q,   q = 3 - p

which interleaves the four sub-frames into 512 fine bins of 62.5 ps per zone.
Each fine bin spans 250 ps of T and is offset by 187.5 ps, which the zone's
calibration offset absorbs. The lane register attaches q to each hit.

Sequencer
~~~~~~~~~

A frame starts when ``RUN`` is set or a ``ONCE`` request is pending, all four
slices are ready, and the previous frame's last result is decided. In
release 1.4 that was the cycle in which the word entered the result buffer.
From release 2.0 the fit unit gives the notice in that same cycle, five
cycles before the word enters (section Zone select and pair maximum). At
the start the sequencer copies ``WINDOW`` (W), ``GUARD`` (G) and
``LATENCY`` (L) and clears the ``HITS`` counters and the dropped-hit flags.
The frame starts in cycle S_0 - 1.

Sub-frame p opens its window in cycle S_p. ``tdc_gate`` is high in cycles S_p
to S_p + W - 1, ``lt_strobe`` is high in cycle S_p alone, and ``lt_phase``
changes to p in cycle S_p. A hit present at the ``tdc_*`` pins in cycle t is
taken for sub-frame p when

    S_p <= t <= S_p + W + G - 1

and dropped otherwise. Every dropped hit is counted in ``LATE_COUNT``.
Between sub-frames the window stays shut for max(G, L) cycles after it
closes, so the next one opens at

    S_(p+1) = S_p + W + max(G, L)

A hit that the TDC array delivers later than G cycles after its window is
therefore dropped as long as L covers the array's latency, and it can never be
credited to the next sub-frame with the wrong q. Set L to the TDC array's
largest latency.

After the fourth guard the hit gate stays shut and the sequencer waits a fixed
``DRAIN`` of 10 cycles, longer than the hit pipeline, and then until the
result buffer is empty. It then starts readout: it pulses ``seq_readout`` to
all slices, loads the frame copy and advances the frame number. The earliest
readout start is cycle S_3 + W + G + 10. A dropped hit of zone z sets the
zone's dropped flag when it is at the pins between S_0 and the last
``DRAIN`` cycle, S_3 + W + G + 9.

The frame copy holds ``THRESHOLD``, ``BLANK`` (release 1.4), the taps, the
16 offsets, the 16 gains, the frame number and the dropped flags. The slices'
``cfg_taps`` and the fit unit read only the copy, so a write during a frame
changes nothing until the next readout start.

Bank map
~~~~~~~~

Each slice owns 2,048 bins (four zones of 512) in four two-port SRAMs of
256 words by 32 bits, one per bank. A word holds two 16-bit saturating counts.
Port A only reads and port B only writes. For a hit of zone z, coarse bin c
and phase offset q:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - (c[1:0] + 2 q[1]) mod 4
   * - word address
     - {z[1:0], c[6:2], q[1]}
   * - half
     - q[0]; 0 selects bits 15:0, 1 selects bits 31:16

Fine bins 2j and 2j + 1 share a word. Within a sub-frame consecutive coarse
bins go to consecutive banks, so a lane that sweeps c spreads over all four.

Hit pipeline
~~~~~~~~~~~~

Each edge below is one cycle. A hit taken at the pins in cycle t is written at
edge t + 7, which is edge 8 counted from the capture flop, against the
requirement of at most 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Stage
   * - 1
     - top, south strip, centre
     - ``tdc_*`` captured in flops next to the pins
   * - 2
     - top, south strip, under slice k
     - lane register, gated by the hit gate, q attached
   * - 3
     - slice, band S
     - slice input register
   * - 4
     - slice
     - bank map; hit in its bank queue register
   * - 5
     - bank logic
     - read request register drives port A address
   * - 6
     - SRAM
     - port A samples the address
   * - 7
     - bank logic
     - A_DOUT captured with no logic ahead of the flop
   * - 8
     - bank logic
     - half selected, forwarded value chosen, saturating +1, port B writes
       with a 16-bit mask

A bank accepts one hit every cycle and never stalls, so its queue is one
register deep. The SRAM has no read-during-write bypass: port A reads the old
word when port B writes the same address at the same edge. The count a hit
reads is therefore stale when its bank wrote the same fine bin one cycle
earlier (the write lands at the edge that captures this read) or two cycles
earlier (it lands at the edge that samples this read). Two forwarding entries
hold the value, bin and a valid bit of the last two writes. The newest entry
is loaded at every edge, valid only when a hit was written there, and the
older entry takes the newest one's contents at the same edge, so an entry
serves only the hit one or two cycles behind it. Both are cleared at
readout start. The newer entry wins when both match. The loop from the newest
entry through the compare, the select and the increment back to that entry
closes in one cycle.

A count saturates at 65,535.

Readout and the matched filter
------------------------------

Readout reads one word per cycle through port A, zone by zone and in fine-bin
order, so word j of zone z (fine bins 2j and 2j + 1, j = 0 to 255) comes from
coarse bin c = j >> 1 and q[1] = j[0]. Bank and address follow from the bank
map. Each bank is touched at most every other cycle. Port B clears each word,
with all mask bits set, two cycles after its read. A slice reads 2,048 bins in
1,024 cycles. No hit write can meet a clear, because the hit gate closed at
least ``DRAIN`` cycles earlier.

The matched filter is a centred FIR with ``TAPS`` signed 8-bit coefficients
h[i]. For zone z and fine bin n of 0 to 511,

    y[n] = sum over i = 0 .. TAPS - 1 of h[i] x[n + i - floor((TAPS - 1) / 2)]

where x is the count of that zone and fine bin, and reads as zero outside 0 to
511. Note that this is a correlation: an impulse in bin b appears at
y[b + floor((TAPS - 1) / 2) - i] through tap i, so asymmetric taps act
mirrored compared with a convolution. With even ``TAPS`` the window is one
bin longer after n than before it, so a symmetric filter reports a peak half
a bin early. Together with the 187.5 ps of the phase offset this is a
constant that the calibration offset absorbs. It produces y[2m] and y[2m + 1] in each cycle, each 28-bit signed, with
2 ``TAPS`` multipliers and two adder trees. With ``TAPS`` up to 12 the largest
magnitude is 12 x 65,535 x 128, below 2^27. ``TAPS`` is a package parameter,
allowed from 6 to 12. It changes area and latency, never throughput, and is
set to 7 from the trial synthesis of the slice (section Sizes).

After reset each slice clears its four SRAMs through port B (256 cycles,
banks in parallel) and then raises ``st_ready``. While ``scan_en`` is high the
SRAM enables are held low. The SRAMs' BIST inputs are tied inactive, and
A_DLY and B_DLY are tied to 1 as the datasheet requires.

Top processing
--------------

A peak lane above each slice takes its two outputs per cycle. For each zone it
forms

- the lane value v[k] of each bin: the output y[k], or -2^27 for a bin below
  ``BLANK`` (a blanked bin),
- the sum S of the 512 lane values, 37-bit signed,
- the first maximum y0 of the lane values and its bin k (a later value
  replaces it only when it is strictly greater),
- the neighbours y- = v[k - 1] and y+ = v[k + 1], each 0 where the bin does
  not exist,
- the flag k = ``BLANK`` > 0,
- the saturated flag, set when ``ro_sat`` was high in the zone.

No output reaches -2^27: with at most 12 taps of at least -128 and counts of
at most 65,535 the least output is -100,661,760. A blanked bin is therefore
below every searched bin, and k >= ``BLANK`` in every zone.

``BLANK`` is the near-field blanking of release 1.4, taken from the frame
copy. Release 1.3 has no ``BLANK`` register and follows every rule of this
section with ``BLANK`` = 0.

At the end of each zone the lane hands these to one shared fit unit, which
works on slices 0 to 3 in turn, in 20 cycles each (19 before release 2.0). Per zone it
computes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ambient
     - (S >>> 9) + 2^18 ``BLANK``, taken modulo 2^28. Each blanked bin adds
       -2^27 to S, which is -2^18 after the shift, so this is the floor of
       the sum of the unblanked outputs over 512
   * - A
     - y0 - ambient, 29-bit signed
   * - valid
     - A >= ``THRESHOLD``
   * - edge
     - k = ``BLANK`` or k = 511. Because k >= ``BLANK``, k = 0 is an edge
       only with ``BLANK`` = 0, the rule of release 1.3. At k = ``BLANK`` >
       0, y- is the value of a blanked bin, so the fit is not made there
   * - D
     - 2 y0 - y- - y+, used only away from the edges, where it is at least 1
       because y0 is the first maximum of the lane values, y- comes before it
       and y+ is at most y0
   * - Q
     - floor(128 \|y+ - y-\| / D), from a serial divider of 8 steps. Q is at
       most 128 because \|y+ - y-\| <= D.
   * - offset
     - 0 at an edge; otherwise +Q when y+ > y-, and -Q when y+ <= y-
   * - position
     - 256 k + offset + ``OFFSET``\ z, clamped at 0 (the largest value is
       511 x 256 + 128 + 32,767 = 163,711, inside the 18-bit field)
   * - amplitude
     - 0 when A <= 0; otherwise min(65,535, (A x ``GAIN``\ z) >> 8)

A zone whose outputs are all equal (a dark zone) has its peak at k =
``BLANK``, so it reports the edge flag and a position of 256 ``BLANK`` plus
its offset.

The vertex of a parabola through (k - 1, y-), (k, y0), (k + 1, y+) lies at
k + (y+ - y-) / (2 D) bins, so offset is that fraction in 1/256 bin. Results
enter a 16-word buffer in the order in which their zones finish and leave on
the valid/ready stream.

Zone select and pair maximum (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 6.666 ns two paths of the top do not fit in one cycle, and both are cut
by a register stage (record "150 MHz grade: trial of the merged RTL").

The fit unit takes each zone in a select step before its load. In step 0 it
registers the selected lane's hand-over values (the peak, its bin, both
neighbours, the lane's ambient, and the saturated and blanking flags)
together with the zone's ``GAIN`` and ``OFFSET`` from the frame copy. The
later steps read these registers in place of the four-lane and sixteen-zone
selects, whose wires cross the north strip. The load (amplitude before gain,
slope and curvature into the divider) follows in step 1 and every later step
moves one cycle, so a zone takes 20 cycles instead of 19 and writes its word
one cycle later. The values are the same as before, because the lanes hold
their hand-over registers until their next zone ends, 256 pairs later, and
the frame copy changes only at readout start, at least 14 cycles after the
next frame starts. ``THRESHOLD``, the frame number and the zone's dropped
flag are still read from the frame copy as the word is written, as in
release 1.4.

Each peak lane takes the slice's ``ro_*`` outputs into input flops beside
the slice's pins, with no logic between the pins and the flops. The
blanking, and the compare of the pair's two lane values, start from these
flops in the next cycle. The lane then registers, with the pair, which of
the two lane values is larger (the odd one only when strictly greater) and
that larger value, and the search compares one registered value with the
best so far. Every register of the lane after the input flops loads one
cycle later than in release 1.4, so each hand-over, and with it the fit
unit's start, comes one cycle later. The path across the slice boundary
then ends in a flop, and the pair compare, which at 6.666 ns placed itself
against the slice's north pins and crowded them, lies between two registers
of the lane (see Budgets). The valid and saturated flops load every cycle.
The index and data flops load only while ``ro_valid`` is high, since the
slice's data is unknown while it sends nothing, and all of them are cleared
by the core reset. The pair registers behind them load
only when the registered valid from the input flop is high, so they take
exactly the pairs that release 1.4 took, one cycle later. The boundary path holds only
wire, so its hold at the fast corner is met by the top's hold repair and
judged in the top's sign-off and in flat timing.

The sequencer starts a frame once the previous frame's last result is
decided. The fit unit tells it in step 14 of the frame's last zone, the
cycle in which release 1.4 wrote that word: the lane's input flops put the
fit's start one cycle later, and the select steps of the hand-over's four
zones add four cycles, against which the notice comes five steps early. The
k-th zone of a hand-over (k = 0 to 3) gives its notice in step 17 - k. The
word itself enters the buffer five cycles later, before any readout start
can follow. The saturated event that sets ``STATUS.SAT`` comes in the same
way, in the cycle in which release 1.4 wrote the saturated word; the zone's
saturated flag is registered in step 0, before the earliest notice. With
``res_ready`` high, every frame therefore starts in the same cycle as in
release 1.4, and so do ``tdc_gate``, ``lt_*``, the hit acceptance,
``STATUS`` and the cycle at which each register write takes effect. The one
exception is ``STATUS.BUSY`` in the cycle of a frame start, which reads 1
from release 2.0 and read 0 in release 1.4.

A readout starts only when the result buffer is empty. When the receiver
holds ``res_ready`` low while the last words of a frame are in the buffer,
those words leave later than in release 1.4, since they entered up to five
cycles later, and a stall that begins in that gap delays the next readout
start, and with it every later frame, until the buffer drains. No added
result latency can avoid this, because the readout start waits on the
stream by design. The lockstep test against release 1.4 shows it in its
three stalled runs, which it lists as misses. In the same way, a core reset
that comes after release 1.4 would have sent a frame's last word and before
release 2.0 has sent it clears that word in release 2.0 only, since a reset
clears the buffer.

With ``res_ready`` high, only the result stream changes its timing. Each frame's results enter the
buffer two to five cycles later than in release 1.4 (the k-th zone of a
hand-over k + 2 cycles later, k = 0 to 3), and every result word and its
order are the same.

Near-field blanking (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Light that the cover glass scatters back lands in the first fine bins of every
zone. In a zone with a far, weak target that return can be the largest output,
and ``BLANK`` keeps the peak search above it. The slices are unchanged, and
the change lies in the peak lanes, the fit unit, the register file and the
frame copy.

The lane replaces each blanked output by -2^27 as it registers the slice's
pair, before the search and the sum, and the rest of the lane is as in
release 1.3: the search keeps the first maximum of the lane values, which
lies at or above ``BLANK``. The rule touches only the lane's two pair
registers (``even`` and ``odd``) and the upper ten bits of the ambient, which the ECO then changes
and no more. Each lane keeps its own copy of ``BLANK``, loaded from the frame
copy every cycle, so that the compare with the slice's pair index stays
inside the lane. The copy lags the frame copy by one cycle, and the first
pair of a readout reaches the lane many cycles after readout start. At the
hand-over the lane compares k with ``BLANK`` and passes
the fit unit the result as a registered flag. The fit ORs the flag into the
edge flag, and while the flag is set the divider takes only zero quotient
bits, so Q and the offset are 0. D can be out of range at such a peak, since
y- is -2^27, and the divider still runs its 8 steps on it. The decision stays
off the top's worst setup path, from the fit unit's lane select to the
divider's divisor register, and the position logic is as in release 1.3.
With ``BLANK`` = 0 no bin is blanked, the ambient adds 0 and the flag is
never set, so every register of release 1.3 takes the values it takes there.

The ambient is the sum of the unblanked outputs over 512. Keeping the
blanked bins would let a near return of outputs summing to R raise the
ambient by R / 512, and in the case the change is made for (a return of 400
counts in bins 0 to 5 and a target of 8 counts at bin 300, ``BLANK`` 9) the
ambient would be 131 against 64, and the target invalid. Leaving the blanked
bins out gives 63 there. Its bias is ambient x ``BLANK`` / 512 in every zone,
about one count here. The choices, from trial syntheses of the patched top
with the flow's mapping at the slow corner:

- S over 512 - ``BLANK``, the exact mean of the unblanked bins, needs a
  division that no shift can do: a serial divider of 28 steps in each lane,
  about 400 cells a lane and about 29 more cycles in the frame report time
  (1,195 of 1,200). Not taken: it leaves the frame report time 5 cycles of
  margin and adds more than 1,600 cells to an ECO.
- The sum of the unblanked outputs over 512, taken by the lane's own sum
  from the replaced values and corrected in the ambient's upper ten bits:
  chosen. The top synthesizes to 19,629 cells, 255 more than release 1.3,
  with 58 more flops (``BLANK``, its frame copy, and a copy and one flag a
  lane). It adds no cycle to release 1.3's frame report time.

Three limits of the rule are stated in the interface:

- The slices filter before the lanes see any bin, so the filter carries a
  return floor((``TAPS`` - 1) / 2) bins further. ``BLANK`` must be at least
  the last bin of the return plus floor((``TAPS`` - 1) / 2) + 1, 4 bins past
  it with 7 taps, or the search starts on the return's falling tail and
  reports it at k = ``BLANK`` with the edge flag.
- A peak exactly on ``BLANK`` > 0 is reported as an edge with offset 0, even
  when its blanked neighbour is smaller, so its fit is lost (up to half a
  bin). The lane does not keep the blanked neighbour's output.
- The saturated flag is the rule of release 1.3: it is set when ``ro_sat``
  was high anywhere in the zone, blanked bins included.

Frame report time
~~~~~~~~~~~~~~~~~

With ``res_ready`` held high, the last word of a frame leaves within this many
cycles of the last window cycle:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - ``GUARD`` (at most)
     - 32
   * - ``DRAIN``
     - 10
   * - readout of 4 x 256 words
     - 1,024
   * - read, filter, peak lane and hand-over (17 from release 2.0, 16 before)
     - 17
   * - fits of the last four zones (20 cycles each from release 2.0, 19 before)
     - 4 x 20
   * - buffer and stream
     - 4
   * - total
     - 1,167, against 1,200

The readout start waits for an empty buffer, and a frame starts only once
the previous frame's last result is decided, so with the stream ready
neither wait costs a cycle.

Resets and crossings
--------------------

``core_rst_n`` and ``presetn`` are each asserted asynchronously and released
through a two-flop synchronizer in their own domain. In ``test_mode`` both
synchronizers are bypassed so that the resets are controlled from the pins.

The register file lives in the ``clk_core`` domain. The APB slave on ``pclk``
hands each access across with a four-phase request and acknowledge, with
two-flop synchronizers on both. The address, data, strobe and write registers
on the ``pclk`` side and the read-data register on the core side are
hold-only: no reset clears them, each is loaded only at its handshake step,
and each is stable while the other domain samples it.

The slave keeps a copy of the core reset. It is set asynchronously by
``core_rst_n``, released after two ``pclk`` edges, and then passes through
two more ``pclk`` flops without a set before the slave's logic reads it, so
the decision between raising a request and answering with ``apb_pslverr`` is
taken on a synchronous signal. An access admitted in the meantime waits for
the acknowledge, which the core gives once its reset ends. ``presetn`` does
not reset the copy.

The request flop and the acknowledge synchronizer on the ``pclk`` side are
reset only when both resets are asserted, which happens at power-up. Under
``presetn`` alone they keep running, so a request already raised completes
its handshake and the core executes it with the values it presented.

The crossings are the request, the acknowledge, the held buses (qualified by
the request), the read data (qualified by the acknowledge) and the copy of
the core reset. Each synchronized signal crosses with at most one functional
period of ``clk_core`` of skew (7.272 ns, or 6.666 ns at the 150 MHz grade),
bounded by a maximum delay in every mode.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - ``pclk``
   * - func
     - 0
     - 0
     - 7.272 ns, or 6.666 ns at the 150 MHz grade
     - 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns
   * - capture
     - 0
     - 1
     - 40 ns
     - 40 ns

Uncertainty is 0.22 ns for setup and 0.05 ns for hold on every clock, with 5%
OCV derates on cells and nets. Setup is signed off at slow (1.08 V, 125 C)
and hold at slow and fast. Every flop is a scan flop. Clock gates are the
kit's ``sg13g2_slgcp_1`` behind the wrapper ``hst_clock_gate``, with
``scan_en`` on the test enable. Each slice has two chains, and the top two on
``clk_core`` and one on ``pclk``, 11 in all at the top's ports.

The clock tree of ``clk_core`` runs on Metal4 and Metal5 above the leaf nets,
for at least 95% of its length at each level. Insertion delay from the port to
every sink is at most 5.1 ns, and the spread of arrivals over all sinks of the
flat design (flops, clock gates and SRAM clock pins) at most 0.6 ns. The SRAMs
need about 0.9 ns of address hold and 1.0 to 1.07 ns of data and mask hold at
the slow corner (0.34 to 0.40 ns at fast) and have negative setup, so their
clock pins are clocked ahead of the bank flops, within that spread. Delay
cells make up the rest of the hold. The lead is set from that write hold,
not from the read path's setup slack: cut to 0.15 ns (layout of
``c5ffc19``) it left one address pin 9 ps short of its hold at fast. The
flow targets 0.3 ns, which the layout of ``86119be`` builds as 0.30 to
0.37 ns at slow. The SRAM pins then come 0.2 to 0.3 ns ahead of the slice's
registers, inside the flat spread of 0.6 ns.

Inside the slice the clock does not cross an SRAM pair on the builder's
tree, because the router takes such wires round the pair and the builder's
estimate then misses by several tenths of a nanosecond. A trunk of four
``sg13g2_buf_16`` carries the clock up the west side channel, and a tap in
each band (S, C and N) and one for the six clock gates each drive a tree
that stays inside its band. The nine groups under the taps and gates are
balanced on their mean arrival with delay stages ahead of each tap or gate,
and leaves that come early get one more buffer. A leaf whose registers lie
more than 100 um apart is split in two, the new buffer hung on a feed with
room under the fanout limit of 8. In the layout of ``86119be`` the
registers and SRAM pins span 1.586 to 2.110 ns at slow and 0.675 to
0.947 ns at fast on the slice's own extraction (finish stage report).

At the top, a root buffer beside the port feeds a tree for the south strip, a
trunk up the centre channel to a tree for the north strip, and one feed for
each slice's clock pin. Each slice's pin must lead the top's registers by the
slice's own insertion delay, the midpoint between its earliest and latest
sink in the slow view (1.695 ns in the views of ``86119be``), so the top's
registers sit about 2.4 ns from the port at slow. The tree builder balances
no gated net against the others, so the top's clock is built in parts
(``flow/cts_top.tcl``, record "Top clock structure and core reset tree"):

- a balanced feed tree from the port to the four slice pins, with no load of
  the top's own on it;
- one delay segment of ``sg13g2_buf_8`` stages per strip between the root
  and the strip's tap, placed along the strip 200 um apart and sized from
  the slices' views, so that the strip's ungated registers land on that
  target (15 stages in the layout of ``86119be``, against about 400 stages
  ahead of single gates before);
- the clock gates in classes by the depth of the tree behind them, each
  class on a buffer of its own beside its strip's tap, trimmed by that
  buffer's drive.

The core reset leaves its synchronizer through a buffer tree of its own (548
buffers on five levels), built by the same stage.

Floorplan
---------

The top is a rectangle of about 2.5:1 with the four slices in a row, west to
east, all R0, with plain channels of at most 40 um between them, a south strip
and a north strip. The south strip holds the TDC capture flops and the
sequencer at the centre and each lane register under its slice. The north
strip holds each peak lane over its slice and, at the centre, the fit unit,
result buffer, register file and APB slave. Data flows south to north
through each slice. The strips are sized for 40% utilization from the cell
area of their logic, because the north strip also carries the slices' pin
groups and the configuration that fans out to all four slices.

Slice bands, south to north, follow the data. The SRAMs (702.83 x 136.97 um)
keep R0 or MX, with their pins facing a logic band.

.. list-table::
   :header-rows: 1

   * - Band
     - Content
     - Orientation
   * - S
     - slice input register, bank 0 queue and pipeline
     -
   * - SRAM0
     - bank 0
     - R0, pins face band S
   * - SRAM1
     - bank 1
     - MX, pins face band C
   * - C
     - bank map, banks 1 and 2, readout sequencer, matched filter
     -
   * - SRAM2
     - bank 2
     - R0, pins face band C
   * - SRAM3
     - bank 3
     - MX, pins face band N
   * - N
     - bank 3, readout output registers
     -

Side channels 86.4 um wide on both sides carry the vertical nets between
bands and the clock trunk, and set the slice's width (896.16 um) for a top of
about 2.5:1. Band heights follow the cell area of their logic, so that no band is
much denser than the others. The sizes below are derived from the first
synthesis, in section Sizes.

Utilization of the slice is the standard-cell area without fill over the core
area less the SRAM footprints. The target is 48% in the routed slice. The
side channels and the gaps between SRAMs count in that area, so the bands run
nearer 55 to 60%, and band C must stay at or below about 60%.

Layers and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice routes on Metal1 to Metal5 and TopMetal1, the top up to TopMetal2.
Metal5 tracks lie at y = 0.42 i um from each level's die origin, and every
track with i a multiple of 4 carries a 0.20 um chip line. Every Metal5 shape
of the block keeps the kit's Metal5 spacing to that line: 0.21 um for shapes
under 0.39 um wide, 0.24 um for wider ones and 0.60 um for shapes 10 um wide
or more. A minimum-width wire on the neighbouring tracks is legal. Each slice
sits at a y offset that is a multiple of 1.68 um, and the abstracts leave the
lines open.

Padding
~~~~~~~

One site is kept free on each side of ``sg13g2_sdfrbp_*``,
``sg13g2_sdfrbpq_*``, ``sg13g2_sdfbbp_1``, ``sg13g2_mux4_1`` and
``sg13g2_a221oi_1`` at every legalization. The kit has no full-adder cell.

Power
-----

A row is 3.78 um tall, nine Metal5 tracks, and the reserved lines repeat
every four tracks, so every fourth rail of a net lies under a reserved line.
A TopVia1 pad (0.62 um) fits only in a window about 0.84 um above a line. The
grid therefore never relies on a via stack at every rail. Vertical Metal4
straps tie all rails of a net together, and Via4, TopVia1 and narrow Metal5
stripes sit only in the legal windows between reserved lines, over the rows
and over the SRAMs' Metal4 supply pins. TopMetal1 straps are the slice's
supply pins. The top has the same structure under its own logic and joins the
slices from TopMetal2, whose straps are its pins. ``VDDARRAY`` joins ``VDD``.
The static IR-drop budget of 3% is split into 2.0% in the slice and 1.0% in
the top, because the drops of the two levels add.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - TDC input, pin to capture flop
     - 7.272 - 4.7 - 0.22 = 2.35 ns, and 1.74 ns at 6.666 ns
   * - result outputs, flop to pin
     - 7.272 - 3.3 - 0.22 = 3.75 ns, and 3.14 ns at 6.666 ns
   * - slice ports, each side
     - half the period rounded down to 0.1 ns: 3.6 ns, and 3.3 ns at 6.666 ns
   * - slice ``ro_*`` outputs into the top
     - the same half period, with no logic between the top's pin of the
       slice and the peak lane's input flop but the flop's load enable
       from ``ro_valid`` (from release 2.0)
   * - crossings and asynchronous resets
     - the grade's functional core period (7.272 ns or 6.666 ns), in every
       mode
   * - SRAM read, A_CLK to capture flop
     - 5.3 ns access, 5% derate, setup and 0.22 ns leave about 1.1 ns at
       7.272 ns and 0.5 ns at 6.666 ns, plus the SRAM clock's lead of
       about 0.4 ns, so the word register must sit at its SRAM's pin edge
   * - hit latency, pins to SRAM write
     - 8 edges, at most 10
   * - frame report
     - 1,167 cycles, at most 1,200
   * - size
     - 18,000 cells a slice and 11,000 in the top (estimates, section Sizes)
   * - IR drop
     - 2.0% slice, 1.0% top

Sizes
-----

The first cut, from the estimates, was a slice of about 850 x 1,290 um and a
top of about 3,560 x 1,450 um. The first synthesis of each level resets these
figures.

``TAPS`` was chosen by synthesizing the slice with the flow's own script at
several values and taking the one nearest the planned 18,000 cells:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Cells without buffers
   * - 6
     - 17,706
     - 16,934
   * - 7
     - 18,019
     - 17,381
   * - 8
     - 20,617
     - 19,829
   * - 10
     - 25,227
     - 24,294

With 7 taps the filter is symmetric about the output bin, so it adds no
half-bin offset.

Top
~~~

The estimate of 11,000 cells for the top was one figure with no breakdown by
unit, and it was wrong: the slice's estimate held (18,019 cells against
18,000), but the top synthesizes to 19,374 cells at ``ee153f0``, 76% over
the estimate and inside the limit of 22,000. The layout of ``8ac1cf8`` was
built from 18,417. Each count includes the four slices and the buffers that
mapping inserts.

Release 1.4's blanking change brings the top to 19,629 cells. Release 2.0's
select step and pair maxima add 271 flops (155 in the fit unit, 29 in each
lane), and the lanes' input flops 264 more (66 a lane). The top maps to
20,501 cells at 6.666 ns (4,447 flops), 93% of the limit. The synthesis at 6.666 ns maps the unchanged RTL to the same
19,629 cells as at 7.272 ns, so the period itself costs no cells.

The table breaks the count of ``ee153f0`` down by unit. It is the Yosys
``stat`` of each module, taken just before the flow's synthesis script
(``flow/synth.tcl``, run as ``make top-synth`` runs it, in a scratch folder)
flattens the design. The same run at ``8ac1cf8`` gives the same figures except
for the peak lanes (7,272 cells), the sequencer (526) and the APB slave (158).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Share
   * - peak lanes (``g_peak``)
     - 4
     - 8,216
     - 1,396
     - 42.4%
   * - fit unit with its divider (``u_fit``)
     - 1
     - 4,073
     - 152
     - 21.0%
   * - register file (``u_regfile``)
     - 1
     - 2,600
     - 658
     - 13.4%
   * - result buffer (``u_result_buffer``)
     - 1
     - 2,380
     - 653
     - 12.3%
   * - TDC capture (``u_tdc_capture``)
     - 1
     - 715
     - 168
     - 3.7%
   * - frame copy (``u_frame_copy``)
     - 1
     - 615
     - 614
     - 3.2%
   * - sequencer (``u_sequencer``)
     - 1
     - 537
     - 66
     - 2.8%
   * - APB slave (``u_apb_slave``)
     - 1
     - 160
     - 91
     - 0.8%
   * - lane registers (``g_lane``)
     - 4
     - 60
     - 52
     - 0.3%
   * - reset synchronizers
     - 2
     - 12
     - 4
     - 0.1%
   * - slices and tie cells
     -
     - 6
     -
     -
   * - total
     -
     - 19,374
     - 3,854
     -

The flops are the registers that this specification defines: 16 result words
of 37 bits and the output word in the result buffer, the configuration twice
(live in the register file and loaded at readout start into the frame copy,
614 bits) and 349 bits in each peak lane. The storage was therefore not
underestimated. Beside 3,854 flops and 100 clock gates, 11,000 cells leave
1.8 cells of logic a flop, where the top needs 4.0. The excess lies in the
arithmetic and in the selection logic around the storage:

- Each peak lane takes two 28-bit outputs a cycle, so it needs two 28-bit
  compares, a 37-bit sum of three operands and the multiplexers in front of
  its maximum and neighbour registers (2,054 cells a lane). The fit unit
  (4,073 cells for 152 flops) selects one lane's four 28-bit values and one
  zone's offset and gain bit, and computes three 29-bit differences, a 29-bit
  compare, the 26-bit shift-and-add step of the gain product, the 19-bit
  position sum and the eight-step divider (661 cells). The peak lanes and
  the fit unit alone take 12,289 cells, more than the whole estimate.
- The kit has no full-adder cell and no flop with a load enable. Each adder
  bit therefore maps to several gates, and a register that loads only under a
  condition gets a multiplexer in front of every bit. One more filter tap
  (two 8 x 16 multipliers and two adder-tree inputs) costs about 2,600 cells
  in the slice (table above). Loading the 84 data bits of each peak lane only
  with valid readout data added 236 cells a lane from ``8ac1cf8`` to
  ``ee153f0``, 2.8 cells a bit with the buffers of the load enable.
- The result buffer reads one of 16 words of 37 bits, and the register file
  reads back every register, which takes 1,553 and 1,476 cells of logic.

The top keeps its full function at this size. Its strips are sized from the
synthesized cell area (section Floorplan), and 1,499 cells are left to the
limit in release 2.0.
