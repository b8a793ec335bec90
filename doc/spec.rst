Peony-S3D specification
=======================

Peony-S3D takes the left and right eye of a 3840-pixel video stream, measures
how near the video lies under each subtitle or OSD region, moves two graphics
planes so that each region sits just in front of the video, blends both
planes over each eye and sends the pair to display write-back as
side-by-side or frame-packed lines. It runs at one pixel per eye per cycle on
pclk (1.1 GHz at the slow corner) and is implemented and signed off as one
flat level, ``peony_s3d``, in ASAP7.

This document is the specification. The ports, the register map and the ring
protocol are in the Peony-S3D interface note. The reference model follows
this document rule for rule, and every number that the model or the
testbench needs is given here once.

Terms and notation
------------------

* A *pair* is one left-eye and one right-eye pixel, formed from the heads of
  the two input buffers (see Video input). All counts below are in pairs
  unless they say otherwise.
* ``W = 3840`` is the line length in pixels. ``NB = W / 16 = 240`` is the
  number of 16-pixel columns (blocks, memory words) in a line.
* ``H`` is the frame height in lines, from the HEIGHT register.
* ``C`` is the candidate count, the RTL parameter ``CANDIDATES``
  (48, 64 or 80; 48 by default).
* ``x`` is a pixel column (0 to W-1) and ``y`` a line (0 to H-1) of the
  current frame.
* Luma ``L(y, x)`` and ``R(y, x)`` are the top eight bits of the 10-bit Y
  of the left and right pixel (``Y >> 2``).
* Signed values are two's complement. ``a >> k`` on a signed value is an
  arithmetic shift (floor division by 2^k). ``clamp(v, lo, hi)`` is
  ``min(max(v, lo), hi)``.
* Disparity ``d`` is left x minus right x. Positive disparity lies in front
  of the screen. The search range is -128 to +127.

Normal operation
----------------

Software programs the frame height, the regions, the planes and the
palettes over the register ring, starts the plane DMA and the video, and
from then on only reads status. Every frame goes through these steps:

1. Each pair is accepted at the video ports, its luma is written into the
   line memories, and the pixels go down the video path.
2. The disparity estimator compares the last three lines of both eyes in
   blocks of 16 columns and finds, for each block, the disparity with the
   best match. It keeps each region's search window near that region's
   depth.
3. At the end of the frame the depth tracker takes each region's nearest
   reliable disparity, smooths it and turns it into a left and a right
   offset for the region's plane.
4. During the next frame the plane reader fetches plane pixels at each
   eye's offset, the palettes turn them into colour and alpha, and the
   blender lays plane 0 and then plane 1 over each eye.
5. The packer filters and halves each eye's line for side-by-side output,
   or passes it whole for frame packing, and tags each output pixel.

Video input
-----------

Each eye's port has a two-entry skid buffer with a registered ready. A
transfer on either port is always kept, even when the other eye has none
in that cycle. A pair is formed in a cycle where both buffers hold a pixel
and the block can take a pair. Everything behind the ports advances on
formed pairs only, so every result in this document depends on the pixel
stream and the registers and never on the timing of valid and ready.

Framing uses the left eye's flags. The block counts ``x`` and ``y`` itself.

* After reset, and after each frame has drained (see Frame boundary), the
  block waits for a start of frame. While it waits, pairs whose left
  ``sof`` is low are accepted and discarded.
* When a pair whose left ``sof`` is high reaches the head of the input, the
  frame boundary event takes place, and that pair then becomes pixel
  ``x = 0, y = 0`` of a new frame. The frame takes exactly ``W * H`` pairs,
  with ``H`` from the configuration that the frame uses (see
  Configuration).
* Inside a frame the flags do not steer anything. A pair counts as a sync
  error when its left ``eol`` differs from ``x == W-1``, when its left
  ``sof`` is high at any position but the first, or when either right flag
  differs from the left one. SYNC_ERRORS counts sync errors and stops at
  255. A write to SYNC_ERRORS clears it; an error counted in the cycle of
  the clear is lost.
* A discarded pair is never a sync error. The sof pair's own sync errors
  are counted after its boundary's status word is made.

Frame boundary
~~~~~~~~~~~~~~

After the last pair of a frame, no pair is taken until the estimator has
finished every block of the frame (the input buffers may still take up to
two pixels per eye, and then ready falls). The block then waits for a
start of frame as above. When the sof pair is at the head of the input:

1. the pending configuration is copied to the active one,
2. the tracker takes the frame results of the frame that ended (none after
   a reset) and makes the new offsets, using the new configuration,
3. the status word is made and sent,
4. the plane reader reads ahead into line 0 of the new frame, which needs
   line 0 of each enabled plane to be complete in its back buffer,

and only then is the sof pair taken. From the last pair of a frame to the
sof pair of the next, when the sof pair is waiting, the DMA lines are ready
and write-back is not stalling, the input stops for at most 512 cycles.
This is the *frame boundary* of this document.

Luma line memories
------------------

Three 256 x 128 memories per eye hold luma lines. Line ``y`` of the frame
goes to memory ``y mod 3`` of its eye, 16 pixels a word, pixel ``16w + i``
in bits ``[8i+7:8i]`` of word ``w``. The estimator reads the three lines
``y-2``, ``y-1`` and ``y`` while line ``y`` is still being written (it runs
behind the input, see Estimator timing). The order of writes and reads in
the memories is internal. No result depends on it, because every read of a
word comes after the write of that word in the same frame.

Disparity estimator
-------------------

Blocks and the cost
~~~~~~~~~~~~~~~~~~~

A block ``(b, y)`` covers columns ``16b`` to ``16b+15`` of lines ``y-2``,
``y-1`` and ``y``, for ``2 <= y <= H-1`` and ``0 <= b < NB``. Blocks on
lines 0 and 1 of a frame do not exist, because the stored lines then
belong to the previous frame.

For candidate disparity ``d`` the block's cost is

::

   SAD(b, y, d) = sum over c = 0..15 and r = y-2, y-1, y of
                  | L(r, 16b+c) - R(r, 16b+c-d) |

where a right-eye column outside 0 to W-1 reads as luma 0. A SAD fits in
14 bits (at most 48 x 255 = 12240). Note that a flat, bright area at the
left end of a line can then match reliably at a window that reaches past
the line's start; software sets THRESHOLD and MARGIN with this in mind.

Regions and block ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are eight regions, 0 to 7. Region ``r`` is enabled by REGION_CONTROL
bit 0 and has the pixel rectangle X0 to X1, Y0 to Y1 (inclusive, 12 bits
each). For the estimator a block ``(b, y)`` lies in region ``r`` when the
region is enabled, ``X0 >> 4 <= b <= X1 >> 4`` and ``Y0 <= y <= Y1``.

Each block is *owned* by the highest-numbered region in which it lies, and
it is searched with that region's window alone. A block that lies in no
region is not searched and has no result. A region that owns no block on a
line does not change its search state on that line.

Search window
~~~~~~~~~~~~~

Each region ``r`` keeps a search state:

* ``base`` (signed, -128 to ``128 - C``), reset to ``-C/2``,
* ``probe`` (1 to 15), reset to 1.

Line ``y`` is a *probe line* when ``y mod 8 == 7``. On line ``y`` every
block owned by ``r`` is searched over the ``C`` candidates
``d = w, w+1, ..., w+C-1``, where the window start ``w`` is

* on a normal line, ``w = base``,
* on a probe line, ``w = min(base + probe * C/2, 128 - C)``.

The window is the same for every block that ``r`` owns on the line, even
when other regions split the region into several runs of blocks.

Best candidate and reliability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a searched block, the best candidate ``d*`` has the lowest SAD, and
among equal SADs the largest ``d`` (the nearest one). The runner-up cost is

::

   S2 = min SAD(d) over the window's d with |d - d*| >= 2

so that the two neighbours of the best candidate, which also match well
when the true disparity lies between two whole values, do not count
against it. The block is *reliable* when

::

   SAD(d*) < THRESHOLD   and   S2 - SAD(d*) >= MARGIN

with THRESHOLD and MARGIN from the registers. A reliable block's result is
``d*``.

Line result and steering
~~~~~~~~~~~~~~~~~~~~~~~~

The window for the next line is steered by the region's *line result*:
the largest ``d*`` over the reliable blocks that ``r`` owns on line ``y``,
counting only those blocks that finish early enough to steer line ``y+1``.
Let ``f`` be the first block column that ``r`` owns on line ``y+1``. Then
only blocks with ``b < f + NB - 6`` count. For a region that starts at
column 0 this leaves out the last six blocks of the previous line, because
the next line's window is loaded before they finish. For ``f >= 6`` every
block counts.

When ``r`` owns at least one block on line ``y`` and at least one on line
``y+1`` of the same frame, its state changes between the two lines as follows, with ``R`` the
line result of line ``y``:

* ``R`` exists: ``base = clamp(R - C/2, -128, 128 - C)``.
* ``R`` does not exist on a normal line (the region is lost): the window
  steps through the search range,
  ``base = -128 if base == 128 - C else min(base + C, 128 - C)``. With
  ``C = 64`` the windows -128, -64, 0 and 64 cover the range in four lines.
* ``R`` does not exist on a probe line: ``base`` is unchanged.
* After a probe line, ``probe = 1`` if the probe window start was
  ``128 - C``, else ``probe = probe + 1``. Successive probes therefore step
  through every window nearer than the current one, up to +127, so an
  object that comes nearer than the current window is found even while the
  background stays reliable.

When ``r`` owns blocks on line ``y+1`` but none on line ``y`` (line ``y``
outside the region, covered by higher regions, or ``y+1 = 2``), its state is
unchanged. The probe step above is taken after every probe line on which
``r`` owns blocks, whether or not it owns blocks on the next line. A
region's state is kept from frame to frame and is cleared only by the pclk
reset.

Frame result
~~~~~~~~~~~~

A reliable block's result counts towards the *frame result* of every
enabled region in which the block lies, owner or not. The frame result
``n(r)`` is the largest such ``d*`` over all blocks of the frame, lines 2
to H-1, probe lines included and without the steering cut-off. A region
with no reliable block in the frame has no frame result. So a region that
is wholly covered by a higher-numbered one still gets the depth of the
video under it.

Estimator timing
~~~~~~~~~~~~~~~~

The estimator runs a fixed number of pairs behind the input, so that every
right-eye pixel that a candidate needs (up to 128 + 15 columns to the right
of the block for the most negative disparity) has been written. At the end
of a frame it finishes the remaining blocks while the input waits (see
Frame boundary). This delay does not change any result.

Depth tracker
-------------

Each region keeps a smoothed depth ``s`` as a signed number with eight
fraction bits (``s = 256 x disparity``), reset to 0. At each frame
boundary, using the configuration of the frame that starts, for each
region that has a frame result ``n`` from the frame that ended:

* ``n * 256 >= s`` (nearer or equal): ``s = n * 256``. A nearer depth is
  taken at once, so a subtitle never sits behind the video for a frame.
* otherwise (farther): ``s = s + ((n * 256 - s) >> k)``, with ``k`` from
  SMOOTHING (0 to 7). The shift is arithmetic, so every step moves at least
  one fraction step and never past ``n * 256``.

A region without a frame result keeps ``s``. Then, for every region:

::

   depth = (s + 128) >> 8                          (rounded, -128..127)
   p     = clamp(depth + PLACE_MARGIN, COMFORT_FAR, COMFORT_NEAR)   (sum at full width)
   o_L   = ceil(p / 2)      = (p + 1) >> 1
   o_R   = -floor(p / 2)    = -(p >> 1)

so that ``o_L - o_R = p``. The region's plane is drawn at disparity ``p``.
The offsets apply from the first pixel of the new frame. Every frame
result is cleared after the update. The default placement of plane ``P``
has ``p = DEFAULT_PLACE[P]`` (not clamped) and offsets made the same way.

Planes
------

Plane memories and the DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has a double buffer of two 256 x 128 memories, a front buffer
that the reader reads and a back buffer that the DMA fills. A plane line
is 240 beats of 16 indices. The beat's ``dma_plane`` selects the plane.
Beat ``k`` of a line (counted from the line's first beat) is written to
word ``k mod 256`` of that plane's back buffer, indices ``16k`` to
``16k+15``, index ``16k+i`` in bits ``[8i+7:8i]``. The beat with
``dma_last`` completes the back buffer. dma_ready is low while the
plane of the beat waiting at the port has a complete back buffer, so a beat
into a full back buffer waits until the reader swaps that plane's buffers.
The DMA must send each enabled plane's lines in order and line ``y`` of
every enabled plane before line ``y+1`` of either. Lines of a plane are not
sent for a frame in which the plane is disabled; line 0 of a plane that is
enabled from the next frame is sent during the frame before, while the
plane is still disabled.

A plane is enabled by CONTROL bit 1 (plane 0) or 2 (plane 1). The plane
reader swaps a plane's buffers at its own line boundaries, ahead of the
video: before reading line 0 of a frame (during the frame boundary) and
before reading line ``y+1`` for ``y < H-1``. At a swap it waits until the
back buffer is complete, and the video input waits with it if the reader's
lead runs out. Because the reader keeps a lead of about eight pixels, the
last pixels of line ``y`` wait at the input until plane line ``y+1`` is
complete. On the last line of a frame it does not swap, so the frame
drains without the next frame's data. A disabled plane is never swapped
or waited for, and is transparent.

Mapping from the video side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For pixel ``x`` of line ``y`` of eye ``e``, plane ``P`` shows:

1. plane position ``q = x - o(r, e)`` of the highest-numbered region ``r``
   that is enabled, belongs to plane ``P`` (REGION_CONTROL bit 1), has
   ``Y0 <= y <= Y1`` and has ``X0 <= q <= X1``;
2. otherwise plane position ``q0 = x - o(default P, e)``, if ``q0`` lies in
   no such region of plane ``P`` on line ``y`` (``X0 <= q0 <= X1``);
3. otherwise nothing (transparent).

A position outside 0 to W-1 is transparent, and so is every pixel of a
disabled plane. The shown index is the plane line ``y`` index at the
position. The offsets are those made at the frame's boundary; region
rectangles and planes come from the frame's configuration.

Palettes
~~~~~~~~

Four palettes of 256 entries serve plane 0 left, plane 0 right, plane 1
left and plane 1 right. An entry holds 8-bit Y, Cb, Cr and alpha. The
colour is widened to 10 bits by repeating its top bits,
``v10 = (v8 << 2) | (v8 >> 6)``. A transparent pixel has alpha 0. Palette
contents are not reset.

Blend
-----

Each eye is blended twice per component (Y, Cb, Cr), plane 0 over the
video and then plane 1 over that result:

::

   t   = a * P + (255 - a) * V
   out = (t + 128 + ((t + 128) >> 8)) >> 8

with ``a`` the plane pixel's alpha, ``P`` its 10-bit component and ``V``
the 10-bit component below. This is close to division by 255 with
rounding: above ``t = 65535`` it can be one lower than the rounded
quotient. With ``a = 0`` it returns ``V`` and with ``a = 255`` it returns
``P`` exactly. The formula, not the quotient, is the specification.

Pack
----

CONTROL bit 0 selects the layout for the whole frame: 0 side-by-side, 1
frame-packed.

* Frame-packed: each eye's output line is its blended line, 3840 pixels.
* Side-by-side: each eye's output line has 1920 pixels. Output pixel ``j``
  is ``(v(2j-1) + 2 v(2j) + v(2j+1) + 2) >> 2`` per component, where
  ``v(-1)`` is ``v(0)``.

wb_l carries the left eye and wb_r the right. The tag of every output pixel
is ``{layout, eye, first, last}`` in bits 3 to 0: layout as CONTROL bit 0,
eye 0 on wb_l and 1 on wb_r (the left half or frame and the right),
``first`` on the first output pixel of a frame and ``last`` on the last
output pixel of each line.

Each eye has its own output skid buffer, so one eye may run up to two
pixels ahead of the other. When either eye's output cannot drain, the
video path holds and the input stops.

Latency
~~~~~~~

The latency of an output pixel is counted in pclk cycles from the edge
that takes the later eye's transfer of the last input pixel that the
output depends on (pixel ``2j+1`` for side-by-side output ``j``, or ``2j``
when ``2j+1`` does not exist; pixel ``x`` for frame-packed output ``x``) to
the edge at which write-back samples that output with valid high, with
write-back ready held high. It is at most 12 cycles (11 in the present
design) and the same in both layouts. A pixel that waits in an input
buffer while the block holds its input (for a palette write, or for a
plane line that the DMA has not completed) waits that much longer, and the
frame's first pixels wait for the frame boundary; such pixels are outside
this bound.

Configuration
-------------

Registers live in the ring domain. A write to a configuration register
(CONTROL to DEFAULT_PLACE1 and the region registers) is sent to the pclk
domain through a four-phase request and acknowledge handshake that carries
the address and data, held steady until acknowledged. The pclk side keeps a
*pending* copy of the configuration, updated as each write arrives, and an
*active* copy that the video path uses. The pending copy is copied to the
active one at every frame boundary, in one cycle. A frame therefore uses
every write that reached the pclk side before its boundary.

A write's handshake is in progress from the cycle in which the node takes
its data byte until the ring side sees the pclk side's acknowledge, which
rises with the write to the pending copy. The ring node refuses a write
(the packet's done bit stays clear, nothing changes) while a handshake is
in progress. A write accepted while the last acknowledge is still high is
held, and its request waits until that acknowledge has fallen. With pclk
at its period, a handshake takes at most 12 ring_clk cycles, so writes
spaced at least 16 ring_clk cycles apart from one packet's start to the
next are never refused.

A palette entry is written by four writes. The Y, Cb and Cr bytes go to
staging registers in the ring domain. The alpha byte writes the whole entry
(staged colour and alpha) to the addressed palette. A palette write takes
effect at once in the pclk domain, not at a frame boundary, and holds the
video input for one cycle while the palette memory is written. Pixels
whose pairs are accepted from 14 pclk cycles before the alpha byte reaches
the node to 4 ring_clk cycles and 10 pclk cycles after it may show either
entry, all of them the old entry before one switch point and the new entry
after it. Software writes entries that are not in use, or writes between
frames.

Status
------

At every frame boundary the pclk domain copies each region's ``depth`` and
``p``, SYNC_ERRORS and FRAME_COUNT (frames started, modulo 256, counting the
frame that starts at this boundary, so the first word after a reset shows
1) into a held status word and sends it to the ring domain through a
four-phase handshake. The status registers show the latest word that
arrived, which with both clocks at their periods is within 12 ring_clk
cycles of the boundary. A boundary that falls while the previous word is
still in flight is sent when that handshake ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - pclk
     - port pclk
     - 0.909 ns
     - video, estimator, planes, blend and pack
   * - ring_clk
     - port ring_clk
     - 10 ns
     - ring node and registers
   * - scan_clk
     - port scan_clk
     - 1.25 ns
     - shift clock generator only
   * - shift_clk0 to 3
     - scan_clk through a gate, one cycle in four
     - 5 ns
     - scan group g in shift, rising at 1.25 g ns, high 0.625 ns

pclk and ring_clk are asynchronous, with no ratio between them. Either
may run slower than its period above, or stop for a while, and the
configuration and status handshakes still complete or are cut whole by a
reset, never half applied. Every group clock tree is driven by a
mux, ``scan_en ? shift_clk(g) : pclk``, and the ring domain by
``scan_en ? shift_clk3 : ring_clk``.

The shift clock generator is a one-hot four-state counter on scan_clk,
enabled by scan_en retimed by two scan_clk flops. While scan_en is low the
retimer is cleared and the counter is forced to group 0 asynchronously, so
the generator is in a known state at power-up and before every load, and
the first shift pulse always goes to group 0. scan_phase bit g is high in
the scan_clk cycle whose high half clocks group g, and all bits are low
while no group is clocked (scan_en low and the two retiming cycles). Shift
clocks rest low while scan_en is low.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks timed
   * - func
     - 0
     - 0
     - pclk, ring_clk
   * - shift
     - 1
     - 1
     - scan_clk, shift_clk0 to shift_clk3
   * - capture
     - 0
     - 1
     - pclk, ring_clk at speed

scan_en and test_mode change only while pclk, ring_clk and scan_clk are
stopped low.

Clock gating
------------

Register banks are clock gated where the gate pays over the block's use.
At 3840x2160 and 60 Hz the input offers 594 Mpixel/s against the block's
1.1 Gpixel/s, so in use the block waits in about 46% of its cycles. The
figure we lower is therefore the average power in use,

``P_use = 0.54 x P_busy + 0.46 x P_idle``

where the busy window is part of the sustained workload and the idle
interval has the video stalled and no DMA traffic. Both are measured on
the routed layout by ``make power-use`` (see Power in use below). The
workload's own power, as sign-off gives it, may not rise above release
1.0's 82.5 mW.

A bank of ``b`` bits behind ``g`` gates, with enable duty ``d_w`` over the
workload and ``d_i`` over the idle interval, saves about

``b x s x (1 - (0.54 d_w + 0.46 d_i))``

against a cost of ``g x c``. On the release 1.0 layout (run r18) a gate or
copy whose output is stopped draws ``c = 1.8 uW``, and each gated bit at
zero duty saves ``s = 1.7 uW`` (1.3 uW of the flop's clock pin and 0.4 uW
of its share of the clock net). Those are figures per instance. They
leave out what a gate changes in the tree around it and the hold delay
that its links may need, so a bank is gated only where its weighted
saving is at least three times its gates' cost (5.5 uW a gate). That
holds for a bank of at least four bits at zero duty, or sixteen bits at
up to 80% weighted duty. The rule judges each gate of the netlist. The
layout copies a gate whose flops spread, and each copy costs as much as a
gate, so whether the gates pay is then judged on the power in use of the
routed layout. In release 1.1 every gate with its copies saves more than
it costs, and 38 gates (478 bits) save less than three times (run r20f).

Two kinds of gate serve the banks, both ICGx2 in the netlist with SE on
scan_en, so every gate is open while the chains shift and follows its
enable in capture. The layout treats both alike: the scan stage copies a
gate whose flops spread, and the clock tree stage steps each gate up in
size until its edge is within the limit.

* Banks with a plain enable get gates that synthesis infers, for banks of
  at least 4 bits and with at most 16 flops behind one gate. These are the
  441 gates of release 1.0 (5,995 bits): the right-eye window and its
  shadow, the luma line assembly and write words, the estimator's stages,
  the steering values and the status word. Every one of them passes the
  rule above (run r20), so none was removed.
* Banks with a synchronous reset and an enable have gates instanced in
  their unit's RTL. Synthesis infers none for them, because every
  synchronous reset reads the reset synchronisers' test bypass, so the
  enable depends on the prst_n, ring_rst_n and test_mode ports, and on a
  clock that passes a group mux synthesis counts such an enable as untimed
  (run r12).

An instanced gate opens on every condition that changes its register in
release 1.0: the synchronous reset, functional clears (frame boundary,
line start, step) and each load. Behind the gate, D keeps release 1.0's
priority, reset and clear values first and the load value last, with no
hold branch, so the register takes exactly release 1.0's value on every
edge where the gate is open and holds it otherwise. One gate drives at most
16 flops, so that a gate meets the 60 ps clock edge at SS. A wider bank
takes one gate per 16 bits, and an array one gate per entry or per 16-bit
slice of an entry.

.. list-table::
   :header-rows: 1

   * - unit
     - banks behind instanced gates
     - bits
     - gates
   * - plane DMA
     - slot data, write stage, beat counts
     - 410
     - 27
   * - plane runs and rings
     - run queue entries, index ring slots
     - 2,848
     - 320
   * - plane position and fetch
     - range bounds, row flags, line counts
     - 864
     - 67
   * - palette
     - colour queue slots
     - 1,664
     - 104
   * - configuration
     - taken ring word, active bank, held status counts
     - 550
     - 35
   * - depth tracker
     - frame result, smoothed depths, offsets and status, default offsets
     - 488
     - 31
   * - estimator and luma lines
     - decision column and line, region bases, line ownership, early
       results, frame result flags, written-line counters
     - 145
     - 17
   * - video input
     - line counters, sync error and frame counts
     - 42
     - 4
   * - all
     -
     - 7,011
     - 605

These banks keep their multiplexers:

* banks under 8 bits behind one enable, which the instanced gates leave
  out although the rule above would take some of them;
* the blend and pack stages, the position stages, the video pipeline and
  the estimator's lanes, which load in nearly every workload cycle, and
  whose idle saving was not weighed against their gates in this release;
* the ring domain's banks (the register file, the status copy and the
  palette staging). ring_clk is 1/11 of pclk, so their gates would save
  about 0.05 mW, and the scan stage counts into group 3 only flops hung
  directly on the ring mux.

An ICG's enable must settle about 30 ps earlier than a hold
multiplexer's D input (ICGx2 ENA setup 58 to 71 ps at SS against 24 to
44 ps for SDFHx1 D), so every gate's enable slack is read with the
clock-gating checks in sign-off, in every mode at SS and FF.

The gates change the clock structure in three ways that the flow follows:

* Each gate and all its flops join one scan group, and the gate sits at a
  leaf of that group's tree. A gate that would overfill a group goes to
  the next one, and single flops fill the count, so the chains still
  differ by at most one flop.
* The trees balance through the gates: the gated flops' arrival counts in
  each tree's insertion delay and skew.
* OpenSTA drops an ICG's unconditioned rising CLK to GCLK arc while its
  conditioned falling arc is enabled, so with scan_en held at 1 the flops
  behind a gate would have no shift clock in that timer. The project's
  timing scripts read copies of the kit's sequential libraries without
  that condition, as the sign-off command does; the layout tool times the
  gates as the library means.

Release 1.1's RTL with instanced gates is proved sequentially equivalent
to release 1.0's RTL, with each gate read as the enable that it replaces,
by ``make equivalence-previous`` at commit 4ee5fae. Its three proofs are
release 1.0's RTL against its own netlist, that netlist against the new
RTL's netlist, and the new RTL against its netlist, so the new netlist
behaves as both RTLs. A gate that misses a clear fails it
(tests/cases/gate_missing_clear). The handshake change of release 1.2
(see RTL freeze) changes the function, so on later RTL the netlists proof
fails at the handshake registers.

Resets
------

prst_n resets the pclk domain and ring_rst_n the ring domain. Each goes
through a two-flop synchroniser on its own clock, on assertion as well as
on release, so that the block's ready and valid outputs change only on
clock edges and never inside a neighbour's setup window. The domain is in
reset from the second rising edge after its reset input falls to the
second rising edge after it rises. During that time every ready and valid
output of the domain is low, and every control register of the domain
(valid bits, counters, pointers, state) is cleared on each edge. The pclk
side's handshake flops are the exception: the ring reset clears them,
through a two-flop synchroniser on pclk, and a pclk reset leaves them to
finish the transfer in flight. Data registers that only follow an input or
a memory (the port capture registers of video and DMA data, for example)
carry no reset, since no output depends on them while their valid bit is
clear. In test_mode the reset synchronisers are bypassed and the reset
inputs act directly (still as synchronous resets).

Minimum lengths: prst_n low for at least 8 pclk cycles with pclk
running, and ring_rst_n low for at least 8 ring_clk cycles and 4 pclk
cycles with both clocks running. Each covers its domain's two synchroniser
stages and a clearing edge. The ring reset's pclk cycles cover the
synchroniser that takes it to the pclk side's handshake flops, which must
be cleared before the ring side starts a new transfer. The two resets may
overlap in any way.

A pclk reset alone:

* empties the video path, the estimator, the plane buffers (both marked
  empty) and the output buffers; pairs and beats accepted before the
  reset are lost;
* returns the estimator's region state, the tracker's ``s``, the pending
  and active configuration, SYNC_ERRORS and FRAME_COUNT to their reset
  values; palette and line memory contents are kept;
* leaves the ring registers as they were, so that they read back values
  that the pclk side no longer uses. Software writes the configuration
  again after a pclk reset alone;
* a write whose handshake is in progress when the reset enters is applied
  after the reset ends, to the reset pending copy. So may be a write whose
  handshake ended less than 3 pclk cycles before the reset entered. A write
  that the node accepts during the reset waits and is applied after it;
* a status word in flight still reaches the status registers, and a
  boundary waiting behind it is dropped. The word of the first boundary
  after the reset always follows;
* after it, the video source must start again with both eyes in step, and
  the DMA with line 0 of each plane of the next frame that enables it. A
  line or frame that the reset cut is not continued.

A ring reset alone:

* returns the ring registers, the palette staging and the status copy to
  their reset values, and ends the parser's packet. The held words of the
  two handshakes have no reset, so that a transfer cut by a reset on one
  side lands whole or not at all;
* leaves the pclk side's configuration as it was. Software writes the
  configuration again after a ring reset alone, or the ring registers read
  back defaults that the video path does not use;
* a write handshake in progress, and a status word in flight, may be
  applied or lost. A boundary during the reset sends its word once the
  reset has reached the pclk side and ended there;
* bytes keep flowing through the node with their usual delay, unchanged,
  and a packet whose first byte arrives in the first cycle after the reset
  ends is served.

After a pclk reset the block waits for a start of frame. A ring reset
alone does not disturb the frame in flight.

Test mode
---------

In test_mode the SRAM wrappers return the write data that they are given
in place of the memory's read data, so capture never sees an uninitialised
memory, and the reset synchronisers are bypassed. While scan_en is high
the memories are not enabled.

Scan structure
--------------

Every functional register is a scan flop (the kit's SDFH, which has QN
only, so each chain inverts at every stage). The flops of the shift clock
generator and of the two reset synchronisers stay non-scan and outside
every chain. There are 16 chains, four in each of four groups, with lengths
that differ by at most one. Groups are made by location after global
placement, and the ring domain falls in group 3. A clock gate joins the
group of its place with all its flops. Chains are stitched by location
inside their group, never end on a synchroniser's first stage, and never
start or end on a ring flop, whose scan input or output path would be a
crossing between ring_clk and pclk in func. Each scan port sits on the
south edge below its chain's end, clear of the keep-out.
Once the clock trees are built, and before hold repair, each chain is
stitched again in the order of its group's tree: the branches below each
tree node one after the other, the latest-clocked branch first (by early
arrival in shift), and each leaf's flops by location. Most scan links
between two leaves then run from a later-clocked flop to an earlier-clocked
one, so the skew between them is hold margin rather than a hold miss, and
consecutive leaves share most of their clock path. The order does not
hold for every link: each chain keeps its flops, its first and last flop
and its ports (so its group, length and end rules stay as above), and two
branches of one node can overlap in arrival. Hold repair after the tree
stage adds delay where such a link still misses. The link length grows by
a third to two thirds (runs r19 and r20).

The chain description (a hand-off view) lists each chain's group, ports,
length, cells in order and inversions, and the non-scan flops, in the
order of the stitched netlist after that step.

Shortest line and frame
-----------------------

The line length is fixed at 3840. The frame height must be at least 4 (so
that the estimator sees a line with blocks and the frame boundary comes
after it) and at most 4095.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - pclk period
     - 909 ps, less 30 ps setup uncertainty (10 ps hold), with 5% derates
       early and late on cells and nets and 10% on the SRAMs, whose views
       are typical only [#sram]_
   * - ring_clk
     - 10 ns, 300 ps uncertainty
   * - scan_clk, shift clocks
     - 1.25 ns with 40 ps, 5 ns with 150 ps
   * - video inputs
     - 365 ps after the mean clock arrival at the port registers
   * - DMA inputs and write-back ready
     - 455 ps
   * - every video, DMA and write-back output
     - 410 ps before the next edge
   * - ring ports
     - 5 ns against ring_clk
   * - scan_in and scan_out in func and capture
     - 455 ps in, 410 ps out, against pclk (scan_en low, chains still)
   * - every port in shift
     - 2 ns each way in the 5 ns shift period
   * - placed worst setup slack before routing
     - within 45 ps of zero (5% of the period), func at SS
   * - Vt mix
     - flops and clock buffers RVT, logic LVT, SLVT at most 25% of cells
   * - hold buffers
     - under 8% of cell area
   * - transitions
     - 60 ps on every clock tree pin, 250 ps elsewhere, at every corner
   * - clock-gating setup
     - an enable meets the gate's ENA setup (about 65 ps at SS) at the
       gate's CLK, one gate delay before the flops' clock
   * - shift stagger
     - consecutive groups at least 1.0 ns apart, each group within 80 ps,
       at SS and FF

The clock transition limit follows from the trees. Their BUFx12f cells
are sized by load, and each clock gate is sized for its own flops, so
that its output edge at SS stays within 48 ps before routing (the gates
of larger or wider banks step up from ICGx2 to ICGx8DC). We hold every
clock tree pin to 60 ps at every corner, which keeps the register clock
pins inside sign-off's 60 ps bar at the typical corner, where edges are
faster than at SS. Data edges are held to 250 ps, inside the
library's 320 ps tables, so that no delay is read off the end of a table.

A path from a video input register to the next register has the whole
period. An SRAM's read data (218 ps clock to output in the typical-only view,
before derating) is
registered within two gate levels of the macro pin. The crossings between
ring_clk and pclk carry held data qualified by a synchronised request, and
are bounded by a maximum delay of one pclk period.

Floorplan
---------

Data flows west to east. The video band and its pins lie on the west edge,
the three luma columns (two macros each) east of it, then the estimator
region, then the plane buffers in two back-to-back pairs under the DMA pins
on the north edge, the palettes south of them, and the blender and packer
against the write-back pins on the east edge. Ring, scan, clock and reset
pins are on the south edge. The shift clock generator and the group muxes
sit together south of the estimator.

* Macros stand unrotated (R0 or MY), at most two in a column. Each pin edge
  (all pins are on M4 along one tall side) faces a channel of at least
  12 um that holds the macro's own registers. Each macro has a 2 um halo.
* The southeast keep-out is a fifth of the die's width by a fifth of its
  height. It holds no cell and no metal on M1 to M4, rails included, and no
  pin lies on its edges.
* Pins are on M4 or M6 on the west and east edges and on M5 or M7 on the
  north and south edges. Signals use M1 to M7, and M8 and M9 carry power
  only.

The outline was derived as the smallest core of the planned shape at
which the synthesised cells fill 47% of what the macros, their halos and
the keep-out leave, by bisection on the netlist of the RTL freeze (commit
964cedc, see RTL freeze below). It is fixed since: the floorplan stage
builds a core of 4,547 sites by 732 rows (245.538 x 197.640 um) with
2.16 um to the die edge, a die of 249.858 x 201.960 um (50,461 um2), and
the utilisation follows the netlist. Pins, the keep-out and the bump array
are derived from that outline.

.. list-table::
   :header-rows: 1

   * - quantity
     - RTL freeze (964cedc, 48 candidates)
   * - synthesised standard-cell area
     - 12,525 um2
   * - area the cells need at 47%
     - 26,648 um2
   * - core
     - 245.538 x 197.640 um (48,528 um2)
   * - macros with halos, keep-out
     - the rest of the core
   * - die
     - 249.858 x 201.960 um

Power grid and IR drop
----------------------

M1 and M2 rails, straps on M5 to M9, and an M8/M9 mesh fed by bumps on a
50 um pitch, VDD and VSS alternating in a checkerboard. The SRAMs' M4
supply pins are joined from M5.

.. list-table::
   :header-rows: 1

   * - layer
     - straps (width, pitch for each net)
   * - M1, M2
     - cell rails, 18 nm
   * - M5
     - 0.12 um, 2.7 um
   * - M6
     - 0.288 um, 5.4 um
   * - M7
     - 0.544 um, 5.4 um
   * - M8, M9
     - 1.6 um, 6.4 um (power only)

The bump array is centred on the die, with as many columns and rows as
the outline holds at 50 um, so the outer bumps stand about half a pitch in
from the edges. Each 16 um bump pad joins every M9 strap of its net that it
covers, at five points over its height. The flow writes these feed points
from the outline and the routed straps, for sign-off and for the shift IR
script alike.

Static drop must stay within 3% per rail at 1.25 times the sustained
workload's power. Drop is linear in current, so at the workload's own power
the limit is 3 / 1.25 = 2.4%, which sign-off checks. We share it out as
about 1.2% from the bumps to M7, 0.8% from M7 to the rails and 0.4% margin.
The shift case (half the flops toggling at 200 MHz, the clock trees
running, 0.2 mW for each SRAM, an estimate) is held to 3% by the project's
own script.

SRAM power. The fakeram Liberty, a typical-only view, charges 1.345 pJ on
each clock edge, and
the wrappers gate the macro clock, so a macro takes 2.69 pJ per access,
2.96 mW at one access a cycle at 1.1 GHz. The estimates (2.0 mW per
256 x 128 and 3.0 mW per 256 x 32) are each macro's total, so sign-off adds
only the remainder over the workload's own accesses:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses per cycle, each
     - Liberty power, each (typical view)
     - estimate
     - added (power.macro_mw)
   * - 3 left luma lines
     - 1/48 writes + 1/16 reads = 0.083
     - 0.25 mW
     -
     -
   * - 3 right luma lines
     - 1/48 writes + 6/16 reads = 0.396
     - 1.17 mW
     -
     -
   * - 4 plane buffers
     - (1/16 writes + 1/8 reads) / 2 = 0.094
     - 0.28 mW
     -
     -
   * - all 10 256 x 128
     - 1.81 in total
     - 5.36 mW in total
     - 20.0 mW
     - 1.46 mW each
   * - 4 palettes (256 x 32)
     - one read per pixel = 0.99
     - 2.94 mW
     - 3.0 mW
     - 0.06 mW each

The access rates are those of the sustained workload at 0.99 pairs per
cycle. The sign-off power report gives the macros' Liberty power for the
same workload, which checks this table against the same typical-only
view. Every power figure here rests on that view or on the estimates
[#sram]_.

.. [#sram] Estimate. The SRAM views are typical only and serve every
   corner, with the SRAM delays derated 10%, and the SRAM power figures are
   estimates. Setup, hold, power and IR figures that rest on them are
   estimates until characterised SRAM views are available.

Power in use
------------

Sign-off gives the power of the whole workload run. The average power in
use (see Clock gating) also needs an idle interval, which the workload
ends with: after its last frame both video inputs and the DMA port are
idle while the ring reads status. ``make power-use`` runs the bench's
workload on the final netlist, traces a busy window (cycles 100,000 to
104,000, about one line of frame 2) and the idle window (cycles 198,500
to 200,300, which start 193 cycles after the last transfer), and reports
each window's power at the typical corner with the layout's parasitics,
split into SRAMs, clock network, registers and logic, with the SRAM
remainders added as sign-off adds them. It also gives each clock gate's
enable duty in both windows.

.. list-table::
   :header-rows: 1

   * - release 1.0 (run r18, mW)
     - total
     - clock network
     - registers
   * - workload, sign-off
     - 82.55
     - 17.51
     - 24.87
   * - busy window
     - 86.26
     - 17.76
     - 26.12
   * - idle window
     - 52.95
     - 15.83
     - 19.46
   * - in use, 0.54 x busy + 0.46 x idle
     - 70.93
     - 16.87
     - 23.06

The busy window draws more than sign-off's figure because the whole run
includes the start-up configuration and the idle end. Release 1.1 must
bring the power in use, measured this way, at least 3% below release
1.0's, to 68.80 mW or less, with sign-off's workload figure not above
82.5 mW. Release 1.1 draws 63.12 mW in use (78.18 mW in the busy window
and 45.45 mW idle) and 74.69 mW at the workload by sign-off (run r20f).
These are estimates [#sram]_.

Size
----

The first plan estimated about 50,000 placed instances. That estimate
allowed for the logic of the units and their registers, but not for what
each register costs in this library: ASAP7's flip-flops give QN only, so
every register that logic reads takes an inverter, and no flip-flop has
an enable pin, so every register with an enable that is not clock gated
takes a gate that feeds its own value back. Registers, their inverters and
their hold gates alone come to about 41,300 cells. CANDIDATES cannot bring
the count down to the estimate: 48 is its lowest accepted setting, and each
candidate costs about 300 cells between 48 and 64 and about 560 between 64
and 80 (synthesis at 48, 64 and 80, run r13).

We therefore plan on the measured size of the signed-off layout with the
clock gates (run r15, 48 candidates), read off the routed netlist by
scripts/size_breakdown.py. Taps, fill and decoupling cells are left out.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - registers (scan flops and the 14 non-scan flops)
     - 20,829
   * - inverters on a register's QN
     - 10,987
   * - gates that hold an enable's value (registers with a synchronous
       reset and an enable)
     - 9,485
   * - clock gates (441 inferred, 227 copies, 18 in the wrappers and the
       shift clock generator)
     - 686
   * - logic of the estimator (u_disparity)
     - 13,980
   * - logic of the planes (u_plane_fetch)
     - 8,831
   * - logic of the blender (u_blend)
     - 4,154
   * - logic of the other units and the top
     - 4,892
   * - clock tree buffers
     - 1,013
   * - hold buffers
     - 7,409
   * - repair and port buffers
     - 7,996
   * - all standard cells
     - 90,262, with 14 SRAM macros

The planned size is therefore about 90,000 placed standard cells and 14
macros at CANDIDATES = 48, within the 100,000 that the limits allow. The
logic of a unit counts the cells in the input cones of its registers,
each cell once, for the first register that reaches it.

RTL freeze
----------

The RTL is frozen at commit 964cedc, with CANDIDATES = 48 and the outline
above (die 249.858 x 201.960 um). Later RTL changes need a reason from a
report, a review finding or a failing test, and each is recorded with it in
runs/.

The register clock gates of runs r12 to r15 changed no RTL: synthesis
infers them from the enables as written, and the equivalence check proves
the netlist against the frozen text.

Release 1.1 lifts the freeze for one change: the clock gates instanced in
the RTL for the banks with a synchronous reset (see Clock gating), which
the requirements' clock gating asks for and which synthesis could not
infer (run r12). The function, the top's ports, the reset bypass and the
testbench stay as they were, and the new RTL is proved equivalent to
release 1.0's. The RTL is frozen again at commit 586e13a.

The sign-off RTL check then failed on that text (run r20f): its reader
takes an array whose entries are written under clocks of their own (the
index ring slots, run queue entries, colour slots, DMA slots and beat
counters, range bounds, region bases, early-result flags and smoothed
depths) as one memory with write ports on several clocks, which it cannot
map to registers. The freeze was lifted once more for that reason alone:
each such entry is now a register of its own generate block, and the array
is a set of wires read from them. Only register names change; the gates,
their enables and the function do not, and the RTL is proved equivalent to
release 1.0's again (run r21). The RTL is frozen again at commit
d9413e5.

Release 1.2 lifts the freeze for the handshakes between ring_clk and
pclk, which lost a configuration write when a pclk reset came late in its
handshake, and lost the status word of the first boundary after a pclk
reset that cut a status transfer (run r23). Only rtl/s3d_config.sv,
rtl/s3d_ring.sv and the top's connection of the ring reset to the pclk
side change, to the rules of Configuration and Resets above. The rest of
the RTL is the text that release 1.1 proved equivalent to release 1.0's.
The RTL is frozen again at commit 9674e8a.
