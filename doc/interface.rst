Interface specification
=======================

``gmm_slice`` scores the acoustic states that a speech decoder requests against
batches of frames. Diagonal-covariance Gaussians of 39 dimensions are held in
two working sets of parameters, frames are held in two frame sets, and each
requested state's mixture components are merged by a running log-add. This
document states what is seen at the ports and at the architectural registers,
fully enough to verify the block from it. The reference model in ``model/``
follows it bit for bit.

``F`` below is the design constant ``FRAMES_PER_FETCH``, the number of frames
scored against one parameter fetch (3 or 4). Numbers are unsigned
unless they are called signed, and signed numbers are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.06 GHz (1.2 GHz for ``gmm_slice_fast``)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     -
     - fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - async
     - fabric reset, active low
   * - ``frm_valid``, ``frm_ready``, ``frm_data[63:0]``, ``frm_last``
     - in, out, in, in
     - core
     - frame link from the decoder
   * - ``req_valid``, ``req_ready``, ``req_data[63:0]``
     - in, out, in
     - core
     - state requests from the decoder
   * - ``scr_valid``, ``scr_ready``, ``scr_data[63:0]``
     - out, in, out
     - core
     - scores to the decoder
   * - ``prm_valid``, ``prm_ready``, ``prm_data[255:0]``
     - in, out, in
     - fabric
     - parameter stream from the memory fabric
   * - ``pt_in_valid``, ``pt_in_data[255:0]``
     - in
     - fabric
     - pass-through bus input
   * - ``pt_out_valid``, ``pt_out_data[255:0]``
     - out
     - fabric
     - pass-through bus output
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - scan chains; ``scan_out`` is 0 in the RTL and is driven by the chains
       after scan insertion

Every link is a valid/ready handshake: a beat is transferred on a rising clock
edge at which both valid and ready are 1. A sender keeps valid and data stable
until the beat is taken. Valid never waits for ready.

Parameter stream
----------------

The stream carries packets. The first beat of a packet is its header, and the
header gives the packet type and the number ``L`` of beats that follow it.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - type: 1 mixture layout, 2 scaling, 3 correction table, 4 parameter set
   * - 23:8
     - ``L``, the number of beats after the header
   * - 63:32
     - fields of the type, below
   * - others
     - ignored

.. list-table:: Packet types
   :header-rows: 1
   :widths: 22 12 66

   * - type
     - ``L``
     - header fields
   * - 1 mixture layout
     - 0
     - ``M`` in 37:32, mixtures per state, 1 to 32; ``S`` in 47:40, state
       slots per set
   * - 2 scaling
     - 0
     - distance shift ``DS`` in 36:32 (0 to 31); index shift ``IS`` in 43:40
       (0 to 15); score offset ``O`` in 63:48 for ``gmm_slice_feco`` only
       (`Score offset`_), ignored by the other levels
   * - 3 correction table
     - 2
     - none; payload beat 0 holds entries 0 to 15 and beat 1 entries 16 to 31,
       entry ``i`` of a beat in bits ``16i+15`` to ``16i``, each unsigned
   * - 4 parameter set
     - ceil(5G/2)
     - ``G`` in 38:32, Gaussians in the set, 1 to 102; set number ``N`` in
       47:40

A packet of an unknown type is skipped by its length. A packet of a known
type whose length is not the one in the table, or whose ``M`` or ``G`` is out
of range, is skipped by its length and has no effect. Note that a header
always has a length, so the framer keeps its place across any packet.

Parameter sets
~~~~~~~~~~~~~~

A Gaussian takes five 128-bit words, one for each chunk of eight dimensions.
Word ``w`` of a set is chunk ``w mod 5`` of Gaussian ``w / 5``. Data beat
``b`` of a parameter set holds word ``2b`` in bits 127:0 and word ``2b+1`` in
bits 255:128. When ``G`` is odd, bits 255:128 of the last beat are ignored.

Slot ``j`` of a word (bits ``16j+15`` to ``16j``) holds the mean in its low
byte and the precision in its high byte for dimension ``8c+j``, where ``c`` is
the chunk. Slot 7 of chunk 4 is not a dimension: it holds the Gaussian's
signed 16-bit constant ``K``.

Scaling, layout and table
~~~~~~~~~~~~~~~~~~~~~~~~~

The three configuration packets update the stream configuration, which is the
configuration in force at the current point of the stream. When a parameter
set is loaded, it takes a copy of the stream configuration as it stands at the
set's header. Every score of that set uses that copy, whatever packets follow.
Configuration packets are applied in stream order and never wait for scoring.

After a core reset, the stream configuration is empty. A parameter set whose
header arrives before one valid packet of each of the three types has been
received since the reset is skipped.

Set numbers
~~~~~~~~~~~

The sender numbers its parameter sets, and two consecutive sets carry
different numbers. A skipped set does not count, so the set after it must
differ from the last set loaded. A parameter set whose ``N`` equals that of the last set
loaded since the core reset is skipped.

Every beat that is transferred on the stream reaches the parser, in order,
whatever reset of the fabric follows. After a fabric reset the sender starts
again at the header of the packet that the reset cut, if any. A sender that
cannot tell whether its last set was transferred may send it again, and the
repeated set is skipped by its number.

Working sets
~~~~~~~~~~~~

The block holds two working sets. Parameter sets fill them alternately, in
stream order. A parameter set whose working set still holds an earlier set
waits at its header (``prm_ready`` falls once the FIFO is full) until that
earlier set has been released and its last Gaussian has been scored. A set
that is skipped fills nothing, and a set cut by a fabric reset leaves its
working set empty, so the next set that loads fills that working set.

Working sets are scored in the order in which they were loaded. The current
working set is the oldest loaded set that has not been released.

Frame link
----------

A beat carries eight 8-bit features of one frame for one chunk: byte ``k``
(bits ``8k+7`` to ``8k``) is dimension ``8c+k``. Feature byte 7 of chunk 4 is
the fortieth feature and never affects a score.

Frames come in groups of ``F``. A group is sent chunk by chunk, and within a
chunk frame by frame, so beat ``i`` of a group, ``i`` from 0 to ``5F-1``,
carries frame ``i mod F`` of chunk ``i / F``. A
frame set holds one to six groups and ends at the beat that carries
``frm_last``, or at the last beat of its sixth group, whichever comes first.

If ``frm_last`` comes before the end of a group, that partial group is
dropped, and the set holds the groups completed before it. A set that holds
no complete group is dropped whole.

The block holds two frame sets, one filled while the other is scored. A
frame set is full from its last beat until a request releases it.

Requests
--------

.. list-table:: Request beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - state slot ``s``
   * - 15:8
     - set number ``N``
   * - 61
     - release the working set after this request
   * - 62
     - release the frame set after this request
   * - 63
     - no state: the beat only releases
   * - others
     - ignored

Requests are executed one at a time in arrival order. A request with a state
waits until a working set is loaded and a frame set is full. A request
without a state waits for the working set if bit 61 is set and for the frame
set if bit 62 is set. Once executed, the request releases what its flags name.
A request without a state and without flags has no effect.

A request with a state returns one score word for each group of the current
frame set, in group order. Score words leave in request order.

A request's state is scored when its ``N`` equals the current working set's
number, ``s < S`` and ``(s+1)M <= G``, with ``M``, ``S`` and ``G`` those of the
current working set. Otherwise every frame of each of its score words reads
-32768. Release flags act in either case.

Score words
-----------

.. list-table:: Score word
   :header-rows: 1

   * - bits
     - field
   * - ``16f+15`` to ``16f``, f from 0 to ``F-1``
     - signed score of frame ``f`` of the group
   * - 63 to ``16F``
     - 0

The decoder must take scores without waiting for ``frm_ready`` or
``req_ready``.

Computed score words collect in a score buffer of 256 words, which is handed
over to the output in one piece while a second buffer collects. A buffer is
handed over, once the previous one has drained, when any of these holds:

- the last word of a request that carries a release flag has been computed
- the buffer holds 256 words
- the buffer holds a word, no Gaussian is in the pipeline and no request is
  being scored, which includes the time that the block waits for a frame
  set, a working set or a request

The last rule serves a decoder that waits for scores before it sends more
frames. Words leave in the order in which they were computed.

Scoring
-------

For state slot ``s`` and each frame of a group, the block computes the score
of each component Gaussian ``g = sM + m``, ``m`` from 0 to ``M-1``, and merges
them in order of ``m``.

Gaussian score
~~~~~~~~~~~~~~

For dimension ``d`` from 0 to 38 with feature ``x``, mean ``u`` and precision
``p``::

    e = |x - u|                        8 bits
    q = e * e                          16 bits
    t = q * p                          24 bits
    D = sum of t over the 39 dimensions   30 bits
    score = sat16(K - (D >> DS))

``sat16`` limits a value to -32768 to 32767. ``K`` is the Gaussian's signed
constant and ``DS`` the distance shift of the set's configuration.

Log-add merge
~~~~~~~~~~~~~

The running value starts at the score of component 0. Each further component
score ``b`` is merged into the running value ``a``::

    h = max(a, b)
    v = |a - b|                      0 to 65535
    w = v >> IS
    if w >= 1024:  c = 0
    else:
        i = w[9:5],  r = w[4:0]
        t0 = T[i]
        t1 = T[i+1] if i < 31 else 0
        c = t0 + floor(((t1 - t0) * r + R) / 32)
    a = min(h + c, 32767)

``T`` is the set's correction table and ``IS`` its index shift. The result
after component ``M-1`` is the state's score for that frame. The division
rounds toward minus infinity, also where ``t1 - t0`` is negative.

The rounding term ``R`` depends on the level:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - level
     - ``R``
     - interpolated correction
   * - ``gmm_slice``
     - 0
     - rounded down (release 1.0 and the release 1.1 base)
   * - ``gmm_slice_eco``
     - 0
     - rounded down, as the base (kit update)
   * - ``gmm_slice_meco``
     - 16
     - rounded to nearest, half up (metal-only ECO of release 1.1)
   * - ``gmm_slice_fast``
     - 16
     - rounded to nearest, half up (1.2 GHz grade of release 1.2)
   * - ``gmm_slice_wide``
     - 16
     - rounded to nearest, half up (derivative of release 1.4)
   * - ``gmm_slice_compact``
     - 16
     - rounded to nearest, half up (compact derivative of release 1.5)
   * - ``gmm_slice_feco``
     - 16
     - rounded to nearest, half up, then the score offset (functional ECO
       of release 1.6)

Rounded down, the interpolated correction is never above its exact value, so
each merge is about half a score unit low on average and a state of 32
mixtures, which takes 31 merges, collects that error 31 times. Rounding to
nearest removes the bias. Only ``c`` changes, and the limit at 32767 is the
same at every level, so a merge whose rounded-down result already reaches
32767 gives 32767 under both rules.

The reference model and the cases under ``tests/cases/`` take ``R`` as 0.
The metal-only ECO's RTL, model and cases are a patched copy of them, which
``make meco-sources`` builds.

The derivative ``gmm_slice_wide`` keeps each bank pair's 256 rows of 128 bits
in one 256x128 macro instead of two 256x64 banks. Its ports, timing at the
ports and behaviour are those of ``gmm_slice_meco`` cycle for cycle, and the
same bench, model and cases verify it.

The compact derivative ``gmm_slice_compact`` is the revised sources in a
smaller outline (231.66 x 116.91 um). Its ports, their order, edges and
layers, the heights of the ``pt_*`` pins and the pitch of the ``prm_*`` row
are release 1.0's, its timing at the ports and behaviour are those of
``gmm_slice_meco`` cycle for cycle, and the same bench, model and cases
verify it. The north pins keep their shares of the edge, so they stand
closer together than release 1.0's.

Score offset
------------

The level ``gmm_slice_feco``, the functional ECO of release 1.6 on the
released base, adds a signed offset to the scores of each parameter set. The
offset is carried in bits 63:48 of the scaling packet's header. The other
levels ignore these bits, as before.

.. list-table:: Score offset field of the scaling header
   :header-rows: 1
   :widths: 12 64 24

   * - bits
     - field
     - after a core reset
   * - 63:48
     - score offset ``O``, signed 16 bits
     - 0

``O`` is part of the stream configuration together with ``DS`` and ``IS``,
and a valid scaling packet loads all three. A parameter set takes ``O`` with
the rest of its copy of the configuration at the set's header, so packets
after that header never change the set's scores.

Each frame of a scored state reads::

    sat16(score + O)

where ``score`` is the state's score for that frame as the log-add merge gives
it with ``R`` = 16, and ``sat16`` limits the sum to -32768 to 32767 as in the
Gaussian score. A request whose state is not scored still reads -32768 in
every frame, whatever the offset.

A stream whose scaling packets carry 0 in bits 63:48 is scored exactly as by
the revised sources of ``gmm_slice_meco``. The level's RTL, model and cases
are a patched copy of the metal-only ECO's, which ``make feco-sources``
builds.

Flow control and order
----------------------

Outside the reset windows, ``frm_ready`` is 0 exactly while both frame sets
are full, ``req_ready`` only while four or more requests wait to be executed
(and always once five wait), and ``prm_ready`` only while a set waits at its
header and the FIFO is full.

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - parameter set against the working set it fills
     - the set waits at its header until the earlier set there is released
       and scored; configuration packets behind it wait in stream order
   * - configuration packet against scoring
     - the packet updates the stream configuration at once; a set being
       scored keeps its own copy
   * - frame beats against frame reads
     - a frame set never shares its half with the set being scored; each
       completed frame word takes one cycle from scoring, so the order is free
       and no score changes
   * - release against a request in flight
     - a release acts after every score word of its own request has been
       computed, never earlier
   * - score handover against draining
     - a filled score buffer waits until the previous one has drained;
       scoring stalls while no score slot is free, and no word is lost or
       repeated
   * - request against a missing set
     - the request waits; requests behind it wait in order

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each must
be held low for at least 40 ns with both clocks running. Both clocks run while
either reset is low. At power-up both resets are asserted together. The
pass-through stages take neither reset.

Each domain's logic leaves reset on the second edge of its clock after the
release, or on the third if the release falls within a setup time of an
edge. ``frm_ready``, ``req_ready``, ``scr_valid`` and ``prm_ready`` are 0 up
to and including the third edge of their clock after the release of a reset
that clears the logic behind them, and ``frm_ready``, ``req_ready`` and
``prm_ready`` rise on the edge after the one at which their logic leaves
reset, unless flow control holds them, so the first transfer after a reset
comes on the fourth edge, or on the fifth after a release within a setup time.

No port accepts a transfer while the logic behind it is in reset.
``frm_ready``, ``req_ready`` and ``scr_valid`` fall as soon as ``core_rst_n``
falls. ``prm_ready`` falls as soon as ``fab_rst_n`` falls, and within three
``fab_clk`` edges after ``core_rst_n`` falls. Beats that ``prm_valid`` and
``prm_ready`` transfer between the fall of ``core_rst_n`` and the fall of
``prm_ready`` are counted by the framer and dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``fab_rst_n`` alone
     - The fabric side of the loader is cleared and the framer expects a
       header. Beats transferred before the reset still reach the parser, also
       while the reset is held.
       The parser drops a packet that the reset cut when the next header
       arrives, and a working set that the packet was filling stays empty.
       The stream configuration, loaded sets, frame sets, requests and scores
       are kept, and core traffic goes on.
   * - ``core_rst_n`` alone
     - The core domain is cleared: stream configuration, working sets, set
       numbers, frame sets, requests, scores in flight and the FIFO. The
       framer keeps its place in the stream, and after the reset drops the
       rest of the packet that the reset cut. Parameter sets are then skipped
       until each configuration type has been received again.
   * - both
     - Everything but the pass-through is cleared.

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` follow ``pt_in_valid`` and
``pt_in_data`` after exactly two ``fab_clk`` edges, in every cycle and across
resets. ``pt_out_valid`` is known two edges after ``pt_in_valid`` is known.
The data stages load only on a valid beat, so ``pt_out_data`` is undefined
while ``pt_out_valid`` is 0.

Throughput
----------

While requests, frames and parameters are waiting, the block computes one
chunk of one Gaussian for ``F`` frames each ``core_clk`` cycle. A Gaussian
takes five cycles, so the block delivers ``F/5`` frame-scores per cycle, less
one cycle for each completed frame buffer word. With ``N`` Gaussians scored
against a frame set, that loss is ``1/N`` of scoring. A request whose state
is not scored takes five cycles for each group, and a request without a state
takes none.
