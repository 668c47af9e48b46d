Thulite-CFEB interface
======================

This note gives everything that can be seen at the ports and in the
registers of ``cfeb``. The testbench and the reference model are written
from it, so every cycle count that a port shows is stated here once.

Conventions
-----------

- All core ports are sampled and driven on the rising edge of ``clk``.
  The register port is on ``reg_clk``.
- *Cycle n* counts ``clk`` cycles at the pins. A value on an input pin in
  cycle c is registered at the end of cycle c. An output said to be on the
  pins in cycle c is driven by a flop loaded at the end of cycle c-1.
- Multi-bit fields are unsigned unless marked signed. Signed fields are
  two's complement.

Ports
-----

=================== ===== ====== ===========================================
Port                Dir   Width  Function
=================== ===== ====== ===========================================
``clk``             in    1      core clock, 80.16 MHz
``rst_n``           in    1      core reset, active low, asynchronous assert
``adc_data``        in    144    two strips of each layer, one word a cycle
``adc_frame``       in    1      high with word 0 of each sample
``fc_l1a``          in    1      level-1 accept, one bunch crossing wide
``fc_bc0``          in    1      bunch-counter reset, one crossing wide
``tp_valid``        out   1      trigger primitive valid, once per sample
``tp_key``          out   4      key half-strip of the best pattern
``tp_shape``        out   4      shape number of the best pattern
``tp_quality``      out   3      layer count of the best pattern
``ro_data``         out   32     readout word
``ro_valid``        out   1      readout word valid
``ro_last``         out   1      last word of an event (the trailer)
``ro_ready``        in    1      readout sink ready
``reg_clk``         in    1      register port clock, 20 MHz
``reg_rst_n``       in    1      register port reset, active low
``reg_req``         in    1      request, four-phase
``reg_we``          in    1      1 for a write, 0 for a read
``reg_addr``        in    8      register address
``reg_wdata``       in    16     write data
``reg_rdata``       out   16     read data, valid while ``reg_ack`` is high
``reg_ack``         out   1      acknowledge, four-phase
``scan_en``         in    1      scan shift enable
``scan_mode``       in    1      scan mode, 0 in functional operation
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs, 0 when ``scan_mode`` is 0
=================== ===== ====== ===========================================

Port timing, from the mean clock arrival at the block's registers:

=========================== ========================= ===========
Ports                       Clock                     Budget
=========================== ========================= ===========
``adc_data``, ``adc_frame`` ``clk``                   input 2.2 ns
``fc_l1a``, ``fc_bc0``      ``clk``                   input 3.1 ns
``tp_*``                    ``clk``                   output 2.8 ns
``ro_*``                    ``clk``                   in and out 3.0 ns
``reg_*``                   ``reg_clk``               in and out 20 ns
``scan_*``                  both, in ``shift`` mode   in and out 20 ns
=========================== ========================= ===========

Minimum input and output delays are 0 ns. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF.

ADC bus and samples
-------------------

A sample takes four ``clk`` cycles, words 0 to 3. ``adc_frame`` is high
in the cycle that carries word 0, every fourth cycle. In word w,
``adc_data[24L+11:24L]`` is strip 2w and ``adc_data[24L+23:24L+12]`` is
strip 2w+1 of layer L (0 to 5). Charges are unsigned 12-bit values.

- After ``rst_n`` is released, nothing is sampled until the first
  ``adc_frame`` that the core takes (see Resets). The first sample completed
  after that frame is sample 0 after reset.
- A bunch crossing is two cycles. Crossing A of a sample holds words 0
  and 1, crossing B words 2 and 3.
- A frame that comes early, late or not at all is handled as given in
  Frames out of period.

Bunch counter and fast commands
-------------------------------

- ``fc_l1a`` and ``fc_bc0`` are held high for both cycles of one crossing
  by the sender. The block acts only on the value in the first cycle of a
  crossing (the cycle of word 0 or word 2). A pulse that is high only in
  the second cycle of a crossing is ignored, and a pulse held for two
  crossings counts twice.
- The crossing number is 12 bits and counts 0 to 3563, then wraps to 0.
  A crossing in which ``fc_bc0`` is seen has number 0. After a core reset
  the crossing that the first frame taken starts has number 0, also when
  its sample is cut.
- Fast commands before the first ``adc_frame`` after reset are ignored.
- ``fc_bc0`` is sent once an orbit of 3564 crossings. If it comes again
  within ``L1A_LATENCY + L1A_WINDOW`` crossings, the age of a slot whose
  peak crossing is 0 starts again from 0, so such a slot stays allocated
  while ``fc_bc0`` keeps that period.

Trigger primitive
-----------------

For each sample the block finds hits, counts layers for every key
half-strip and shape, and sends the best pattern.

Hits. With q the charge less the strip's pedestal (saturated at 0) and
neighbours outside strips 0 to 7 taken as 0, strip s of layer L has a hit
when q[s] > threshold[L], q[s] >= q[s-1] and q[s] > q[s+1]. The hit sets
half-strip 2s+1 of that layer when q[s+1] > q[s-1], else half-strip 2s.

Shapes. Key half-strips are those of layer 2 (0 to 15). Shape b of
``NUM_SHAPES`` has the bend d(b) = 0, +1, -1, +2, -2, +3, -3, +4, -4 for
b = 0 to 8. For key k, layer L is in the shape when a half-strip h with
|h - c| <= 1 is set, where c = k + floor(d(b) * (L - 2) / 2) and floor
rounds toward minus infinity. Half-strips outside 0 to 15 do not exist.
The quality of (k, b) is the number of layers in the shape (0 to 6).

Best pattern. For each key the best shape is the one of highest quality,
the lowest b on a tie. The best key is the one of highest quality, the
lowest k on a tie.

Output. For sample n, whose word 3 is on ``adc_data`` in cycle 0,
``tp_*`` is on the pins in cycle 10 (``TP_LATENCY``), for one cycle.
``tp_valid`` is 1 when the best quality is at least 1. While ``tp_valid``
is 0, ``tp_key``, ``tp_shape`` and ``tp_quality`` are 0.

Pretrigger
----------

The six-layer charge of strip j in sample n, Q[j](n), is the sum of q[j]
over the six layers (15 bits). Around a pedestal write, the hits of a
sample (its trigger primitive and near quality) and its six-layer charges
can be computed with different values of that pedestal, but every rule
uses one value of Q[j](n) for the sample. The near quality N[j](n) is the highest
key quality (best shape of each key) among keys 2j-2 to 2j+3 that exist.

Strip j has a candidate with peak p when all of these hold:

- Q[j](p-1) <= Q[j](p) > Q[j](p+1), with Q of a sample before sample 0
  after reset taken as 0,
- Q[j-1](p) <= Q[j](p) > Q[j+1](p), with strips outside 0 to 7 taken as 0,
- max(N[j](p), N[j](p+1)) >= the pretrigger level,
- p >= 2 counted from sample 0 after reset,
- no pretrigger of strip j had a peak in p-H to p-1, where H is the
  hold-off (0 turns the hold-off off),
- pretriggers are enabled.

Of the candidates with peak p, the one with the highest Q[j](p) is raised,
the lowest j on a tie, and the others are counted as dropped. The raised
pretrigger's quality is max(N[j](p), N[j](p+1)). The hold-off of a strip
starts only from a raised pretrigger, whether it is then taken or dropped.

The pretrigger is decided once sample p+1 is in. It is offered to the
queue in cycle 12 (``PT_LATENCY``) after word 3 of sample p+1 was on
``adc_data``. It is taken in that cycle when pretriggers are enabled, a
slot is free and no capture is running. Otherwise it is dropped and
counted.

The peak crossing of a pretrigger is the number of crossing A of sample p.

Capture
-------

A taken pretrigger with key strip j copies samples p-2 to p+5 of strips
j-2 to j+2 in all six layers into the lowest-numbered free slot.

- The window start is w = j - 2 (signed, -2 to 5). Strip positions that
  fall outside strips 0 to 7 are written as 0. In the ECO revision the
  start is clamped to 0 to 3, so the window always lies inside the band,
  and the header carries the clamped start (Thulite-CFEB edge-window
  clamp ECO).
- The capture is busy from the cycle after the take for exactly
  ``CAPTURE_CYCLES`` = 55 cycles, and its last slot write is in the
  55th. A pretrigger offered while it is busy is dropped.
- The capture length in cycles, from the take to the last slot write, is
  kept in register ``CAPTURE_LAST`` and its largest value since reset or
  clear in ``CAPTURE_MAX``.

Slots and L1A match
-------------------

- A slot is allocated when its pretrigger is taken. Its age in an L1A
  crossing Y is (Y - X) mod 3564, where X is its peak crossing.
- An L1A seen in crossing Y matches the allocated, unmatched slot whose
  age is in [``L1A_LATENCY``, ``L1A_LATENCY`` + ``L1A_WINDOW`` - 1]. Where
  several match, the one of greatest age (the oldest) is taken, the
  lowest slot number on equal ages, and the others stay open. An L1A that matches no slot is counted as unmatched.
- A matched slot joins the readout queue at once, so events leave in L1A
  order. The formatter starts it only after its capture has ended.
- An unmatched slot is freed in the cycle after the first cycle of the
  first crossing in which its age is at least ``L1A_LATENCY +
  L1A_WINDOW``, or when its capture ends if that is later. A slot is then closed for good, and an
  L1A in the last crossing of the window still matches.
- A pretrigger is taken in the second cycle of the crossing in which its
  slot's age is 9, after that crossing's L1A was acted on, so the first
  age at which an L1A can match is 10. With ``L1A_LATENCY`` below 10 the
  first crossings of the window are lost, and with ``L1A_LATENCY +
  L1A_WINDOW`` of 10 or less no L1A can match.
- A read-out slot is freed in the cycle after its trailer is transferred.
- A slot freed in cycle t can be taken by a pretrigger offered in cycle t
  or later.

Event format
------------

An event is 92 words: a header, 90 data words and a trailer. A word is
transferred in a cycle where ``ro_valid`` and ``ro_ready`` are both 1.
``ro_last`` is 1 with the trailer only. While ``ro_valid`` is 0,
``ro_data`` and ``ro_last`` are 0. ``ro_valid`` does not fall, and the
word does not change, until the word is transferred.

Header:

========= ====================================================
Bits      Field
========= ====================================================
31:28     4'hA
27:24     window start w, signed
23:21     key strip j
20:18     pretrigger quality
17:12     0
11:0      peak crossing number X
========= ====================================================

Data. The 2880 data bits are a stream, least significant bit first, of
12-bit strip values in this order: sample p-2 to p+5, in each sample
layer 0 to 5, in each layer strip position 0 to 4 (strip w+i). Bit b of
the stream is bit b mod 32 of data word b / 32. A value is the charge
less the pedestal of its layer and strip, saturated at 0, and 0 for a
position outside strips 0 to 7. The formatter subtracts up to 13 words
ahead of the port. A value uses a pedestal that the bank held in some
cycle from the later of the event's match and the end of its capture,
and no earlier than the transfer of the 14th word before the word that
holds the value's first bit, counting the words of the event before.

Trailer: bits 31:28 are 4'hF, bits 27:16 are 0 and bits 15:0 are the
CRC-16 of the header and the 90 data words. The CRC has polynomial
0x1021, initial value 0xFFFF, no reflection and no final inversion, and
takes each word most significant bit first.

Readout rate. With ``ro_ready`` held at 1 and events queued, the header of
each event follows the previous event's header by at most 128 cycles.

Register port
-------------

A four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until
``reg_ack`` rises. The block performs the access in the core domain and
raises ``reg_ack``. ``reg_rdata`` holds the read data while ``reg_ack``
is high for a read, and is 0 at all other times, also with the
acknowledge of a write. The host then drops ``reg_req``
and the block drops ``reg_ack`` one ``reg_clk`` cycle later. The host may
raise ``reg_req`` again once ``reg_ack`` is low.

A write takes effect at the end of the core cycle in which it is
performed. A core function that uses the register in that same cycle
sees the old value, and from the next cycle the new one.

Register map
------------

Unlisted addresses read 0 and ignore writes. Writes to read-only
registers are ignored. Bits not listed read 0.

========== =============== ==== ======= =====================================
Address    Name            Acc  Reset   Bits
========== =============== ==== ======= =====================================
0x00       ``ID``          R    0xCFEB  15:0 block identifier
0x01       ``CONTROL``     RW   0       0 pretrigger enable
0x02       ``PT_LEVEL``    RW   4       2:0 pretrigger level (layers)
0x03       ``PT_HOLDOFF``  RW   4       3:0 hold-off H in samples
0x04       ``L1A_LATENCY`` RW   64      7:0 latency in crossings
0x05       ``L1A_WINDOW``  RW   3       3:0 window in crossings (0 as 1)
0x06       ``STATUS``      R    0       7:0 slot allocated, 8 capture busy,
                                        12:9 matched slots not yet taken by
                                        the formatter
0x07       ``PT_COUNT``    R    0       15:0 pretriggers taken
0x08       ``DROP_COUNT``  R    0       15:0 pretriggers dropped
0x09       ``L1A_COUNT``   R    0       15:0 L1As seen
0x0A       ``L1A_MISS``    R    0       15:0 L1As that matched no slot
0x0B       ``EVENT_COUNT`` R    0       15:0 events whose trailer left
0x0C       ``CLEAR``       W    -       a write clears 0x07 to 0x0B and
                                        0x0E
0x0D       ``CAPTURE_LAST`` R   0       6:0 cycles of the last capture
0x0E       ``CAPTURE_MAX`` R    0       6:0 longest capture since clear
0x10-0x15  ``THRESHOLD``   RW   0xFFF   11:0 threshold of layer 0 to 5
0x40-0x6F  ``PEDESTAL``    RW   0       11:0 pedestal of layer L strip s
                                        at 0x40 + 8L + s
========== =============== ==== ======= =====================================

``CAPTURE_LAST`` and ``CAPTURE_MAX`` are updated within three cycles
after a capture's last slot write.

A counter steps at the end of its event's cycle or of one of the two
cycles after it. Every counter stops at 0xFFFF and keeps that value
until a ``CLEAR`` write or a core reset. ``DROP_COUNT`` can grow by more than one in a
cycle, and a step that would pass 0xFFFF leaves it at 0xFFFF. The
candidates that a raised pretrigger beat are counted in the cycle in
which it is offered, and the pretrigger itself, if it is dropped, one
cycle later, so a read can return the count between the two steps. A
counter event and a ``CLEAR`` write in the same cycle leave the counter
at 0.

Resets
------

``rst_n`` resets the core domain. It clears the sample phase, the trigger
pipeline, every slot, the readout queue, the formatter, the counters and
the registers (to the values above). ``tp_valid``, ``ro_valid`` and
``ro_last`` are 0 from the cycle it is asserted. The history and event
buffer memories keep their contents, and in a regular stream no capture
reads a word written before the reset.

A core reset in mid-traffic ends what was under way:

- A running capture is abandoned and its slot freed. Its event is never
  sent.
- An event on the readout port is cut off. ``ro_valid`` falls when
  ``rst_n`` is asserted, whether or not the word on ``ro_data`` was
  transferred, and no further word of that event or of any event queued
  before the reset is sent. The sink must drop an event that ends
  without a trailer.
- After the release the first word on ``ro_data`` is the header of an
  event whose pretrigger came after the release.

The release passes the two-flop synchronizer, so the core stays in reset
for two more cycles. Cycle 1 is the cycle that ends with the first rising
edge of ``clk`` to register ``rst_n`` high. The core ignores
``adc_frame``, ``adc_data``, ``fc_l1a``, ``fc_bc0`` and ``ro_ready`` in
cycles 1 and 2 and takes them from cycle 3 on. A frame in cycle 1 or 2 is
lost together with the fast commands sent with it, and the next frame
starts sample 0. The sender can't know which edge registers the release
first, so it should send the first frame in the fourth cycle after
``rst_n`` rises or later.

``reg_rst_n`` resets the register port front end. The core keeps running,
and its registers keep their values.

The crossing between the two clocks is reset as one unit. While either
reset is asserted no access is performed. ``reg_ack`` is 0 while
``reg_rst_n`` is asserted, and from the third rising edge of ``reg_clk``
after ``rst_n`` is asserted. Before that edge the acknowledge of an
access that the core performed before the reset can still rise or stay
high, with its read data. An access
cut by a reset is not acknowledged. It is not performed either, unless
the core had already performed it before the reset reached the crossing:
a write can then have taken effect although the host saw no
acknowledge, so the host must rewrite after a reset. When both resets are released, a ``reg_req`` that is still
high is served once as a new access. No reset of one domain changes the other domain's flops
asynchronously: each domain sees the other's reset through its own
synchronizer.

Each reset must be held low for at least 150 ns (three ``reg_clk``
periods), which covers both synchronizers and the crossing. After
``rst_n`` is released the core registers accept accesses once the
release has passed the synchronizers, and an access started in the first
``reg_clk`` cycle after the release is served.

In ``shift`` mode (``scan_mode`` = 1) both resets are held released.

Frames out of period
--------------------

The word count follows ``adc_frame``, so the block keeps running through
a frame that comes at the wrong time and realigns at the next one.

============== ===========================================================
Case           What the block does
============== ===========================================================
Early frame    A frame before word 3 restarts the count at word 0. The
               words since the previous frame are a cut sample and are
               dropped.
Missing frame  With no frame in the cycle after word 3, the count wraps to
               word 0 as if the frame had come.
Late frame     A missing frame followed by a frame 1 to 3 cycles later.
               The words in between are a cut sample and are dropped.
============== ===========================================================

Samples and crossings follow from the count:

- A sample exists once its word 3 is in. Samples are numbered in the
  order in which they complete. A cut sample gives no trigger primitive,
  and the peak rule and the capture window skip it, so the sample after
  it is the next sample in both.
- Every word 0 and every word 2 starts a crossing, whether the word came
  with a frame or by the wrap. An early or late frame can therefore give
  a crossing of one cycle, or an extra crossing. Crossing numbers, slot
  ages and the L1A window count these crossings, and the fast commands
  are taken in the first cycle of each, so an ``fc_l1a`` held for two
  cycles over a crossing of one cycle counts twice.
- A slot takes part in the L1A match and in the window close from the
  first crossing that starts after the cycle of its take. In a regular
  stream that is the next crossing. With irregular frames a crossing can
  start in the take cycle itself, and that crossing does not see the new
  slot.

Cut samples and late samples also reach the captures, because the copy
engine reads the history on a fixed schedule. It reads word k (0 to 2) of
window sample p-2+i (i = 0 to 7) in cycle 6i+k after the take, and sees
the history as the words on ``adc_data`` before that cycle left it. The
history words of a sample are written as its words 1 to 3 come in, also
for a cut sample, whose words the next sample then overwrites. History
word k (0 to 2) of a layer holds bits 32k to 32k+31 of its 96 sample
bits, strip s at bits 12s to 12s+11.

- A window sample whose word 3 is on ``adc_data`` no later than cycle
  6i+1 after the take is captured as sent.
- If word 3 comes in cycle 6i+3 or later, the window holds the history
  words as they were when read. These are the words of the sample 80
  before it, words of a cut sample written since, or, within 80 samples
  of a core reset, words written before the reset.
- If word 3 comes in cycle 6i+2, the read meets the write and the value
  is not defined.

Samples p-2 to p+1 are in the history before the take. In a regular
stream sample p+2 is complete 33 cycles before its limit and the later
samples with more to spare, so a window is captured as sent as long as the
words dropped after sample p+1 take no more than 33 cycles.
