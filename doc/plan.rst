.. =============================================================================
.. plan.rst
.. Specification of the free-space boundary estimator
.. =============================================================================

==========================
ankerite-fse Specification
==========================

1 Design
========

ankerite-fse is the free-space boundary estimator of a four-camera surround-view
parking ECU's vision chip, built in IHP SG13G2 for a 120 MHz core clock. Each
stereo camera pair streams disparity samples in raster order. A lane scores every
sample as ground or obstacle against the road profile of its row and adds the two
costs into a cost image of 64 stixel columns by 64 distance bins. After the
frame's last sample the lane runs a Viterbi pass across the columns and a
traceback, which gives one record per column: the bin of the nearest obstacle
boundary and the image row that the road profile assigns to that bin. The top
collects the records in a result buffer and sends them on the east output
stream, one packet of 64 records per camera and frame.

The design has two levels. The lane ``fse_lane`` is hardened once and placed four
times as ``u_lane0`` (north-west), ``u_lane1`` (north-east), ``u_lane2``
(south-west) and ``u_lane3`` (south-east). Lane k serves camera k. The top
``fse_top`` holds the camera input slices, the road-profile table, the result
buffer, the AHB-Lite register file, the memory BIST controller and the JTAG TAP.
The ports, registers and stream rules seen from outside are given in the
Interface Specification. The chip-level connections are given in the Integration
Notes.

Software loads the likelihood tables, transition costs and frame geometry into
the lane registers, writes one road-profile entry per image row and camera, and
sets the camera's enable bit. From then on every complete frame yields one packet
of records without further software action.

2 Units
=======

2.1 Lane
--------

The lane contains the units listed below.

==================  ========================================  ==============================================================
Unit                Module                                    Function
==================  ========================================  ==============================================================
sample evaluator    ``fse_sample_eval``                       column and row counters, bin from disparity, residual against
                                                              the row's profile entry, ground and obstacle tables,
                                                              confidence weighting, read-modify-write of the bin's entry,
                                                              bin-to-row table
cost image          ``fse_cost_image``                        two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, access
                                                              arbitration between the evaluator, the forward pass and
                                                              the sweep
Viterbi pass        ``fse_viterbi``, ``STATE_UNITS`` x        path costs in flip-flops, predecessor window of four bins each
                    ``fse_state_unit``                        side, band-dependent transitions, jump from the previous
                                                              column's minimum, data cost, column minimum and its bin
traceback           ``fse_traceback``                         one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` of backpointers, the
                                                              walk from column 63 to column 0, the lane records
column sequencer    ``fse_col_seq``                           phases, frame accounting, profile requests, sweeps, stalls
lane top            ``fse_lane``                              port registers, register bus decode, own reset synchronizer,
                                                              BIST bus to the three SRAM wrappers
==================  ========================================  ==============================================================

2.2 Top
-------

The top contains the units listed below.

==================  ========================================  ==============================================================
Unit                Module                                    Function
==================  ========================================  ==============================================================
camera slice (x4)   ``fse_cam_slice``                         port registers at the west pins, skid buffer toward the lane
road profile        ``fse_road_profile``                      one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (256 rows by four
                                                              16-bit entries), one lane request served a cycle, the entry
                                                              returned on the shared reply bus
result buffer       ``fse_result_buf``                        one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` with a 64-word region
                                                              per camera, round-robin writes from the lanes, packets sent
                                                              through an output register at the east pins
register file       ``fse_ahb_bridge``, ``fse_ahb_regs``      AHB-Lite slave on ``hclk``, every register in the core
                                                              domain, reached by a toggle handshake
memory BIST         ``fse_mbist``                             March C- on all 14 SRAMs in parallel, sticky fail flags,
                                                              start from AHB or the TAP
JTAG TAP            ``fse_jtag_tap``                          IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS and a
                                                              BIST register
wrappers            ``fse_sram_*``, ``fse_clock_gate``,       SRAM macros with their BIST collar, ``sg13g2_slgcp_1`` clock
                    ``fse_sync``, ``fse_reset_sync``          gates, two-flop synchronizers, reset synchronizers
==================  ========================================  ==============================================================

Every SRAM, clock gate and synchronizer is reached through its wrapper. Every
SRAM read is registered directly at the macro's output pins inside the wrapper,
with no logic between ``A_DOUT`` and that register, because the 512x64 macro's
clock-to-output takes most of the period at the slow corner (6.76 ns on the
lane's worst path in R03). The wrapper
ties ``A_DLY`` to 1, as the SRAM datasheet of the kit recommends in its signal
list.

3 Data formats
==============

3.1 Camera sample
-----------------

A camera sample carries the disparity d (12 bits, unsigned, 1/16 pixel) and
the confidence c (4 bits). Their layout is given in section 3.2 of the Interface
Specification. From release 1.4 a sample with a confidence of 0 or 1 is
invalid and adds nothing to the cost image (section 16.2). In release 1.3 and
earlier a confidence of 0 alone marks an invalid sample.

3.2 Road-profile entry
----------------------

Each row y of each camera has one 16-bit profile entry E(y). It holds the
expected ground disparity g of the row (10 bits, 1/4 pixel) and the tolerance
shift t (3 bits), in the layout of the Interface Specification, section 5.5. The
table's 64-bit word of row y holds the entries of cameras 0 to 3 at bits
[16k+15:16k], and a lane's profile reply carries its own camera's entry.

3.3 Cost-image entry and word
-----------------------------

The entry of column col and bin b holds two saturating 8-bit sums, the ground
cost G in bits [7:0] and the obstacle cost O in bits [15:8]. Four entries form
one 64-bit word. Word w (0 to 1023) is ``col * 16 + (b >> 2)`` and holds bin
``4 * (w % 16) + j`` at bits [16j+15:16j] for j = 0 to 3. Bit 0 of w selects the
bank, and ``w[9:1]`` is the row within the bank. Writes use the bit mask, so a
sample's update writes only its own 16-bit field.

3.4 Backpointer code and word
-----------------------------

The backpointer of bin b in column c is a 4-bit code. Codes 0 to 8 name the
predecessor offset o = code - 4, and code 9 names the jump from the previous
column's minimum bin. Codes 10 to 15 are never written. The traceback SRAM holds
16 codes a word, four words a column, at word address ``c * 4 + (b >> 4)`` with
bin b's code at bits [4*(b%16)+3 : 4*(b%16)]. The bin of each column's minimum,
MINBIN[c], is kept in flip-flops (64 x 6 bits), since the traceback SRAM is full.

3.5 Lane record
---------------

The traceback produces one 21-bit record per column, laid out as follows.

==========  ===========  =======================================================
Bits        Name         Meaning
==========  ===========  =======================================================
[20:15]     column       stixel column c
[14:9]      bin          boundary bin b_c
[8:1]       row          ROW[b_c] when row_valid is 1, else 0
[0]         row_valid    VALID[b_c], set when a row of this frame maps to b_c
==========  ===========  =======================================================

The output record on the result stream is the lane record with the camera in
bits [31:30] and a per-camera frame count in bits [8:0]. Its layout is given in
the Interface Specification, section 4.2.

4 Scoring
=========

The evaluator scores each accepted sample of column ``col <= 63`` against the
entry E(y) of its row. The lane registers GROUND, OBSTACLE and BIN_SHIFT are
those of the Interface Specification, section 5.4. All operations are on
unsigned integers unless marked signed.

::

    dq = d >> 2                                   10 bits, 1/4 pixel
    s  = dq - g                                   signed, 11 bits
    a  = |s| >> t
    i  = min(a, 15)                               4 bits
    ig = i                                        ground index
    io = {s > 0, i}                               obstacle index, 5 bits
    LG = GROUND[ig]                               8 bits
    LO = OBSTACLE[io]                             8 bits
    v  = c > 1                                    valid sample, from release 1.4
    gc = v ? (LG * (c + 1)) >> 4 : 0              8 bits
    oc = v ? (LO * (c + 1)) >> 4 : 0              8 bits
    b  = 63 - min(63, d >> (4 + BIN_SHIFT))       bin, 0 is nearest
    G' = min(255, G + gc)                         entry (col, b) updated
    O' = min(255, O + oc)

A positive residual s means the sample is nearer than the road, so the obstacle
table has separate halves for s > 0 (OBSTACLE[16..31]) and s <= 0
(OBSTACLE[0..15]).

The valid flag v holds from release 1.4. In release 1.3 and earlier it is
``c != 0``, so a sample of confidence 1 adds ``(LG * 2) >> 4`` and
``(LO * 2) >> 4`` there. The weighting (c + 1) of a valid sample is the same
in every release.

When row y starts, its entry also fills the bin-to-row table. The bin of the
row's ground disparity is ``bg = 63 - min(63, g >> (2 + BIN_SHIFT))``, and the
table sets ROW[bg] = y and VALID[bg] = 1. A later row that maps to the same bin
overwrites it, so the last such row wins. Every VALID bit is cleared at each
frame start, so a record never shows a row of an earlier frame.

The evaluator reads the cost image on even cycles and writes on odd cycles. A
sample's write follows its read by three cycles (read data registered at the
pins, sum registered, then the next odd edge). The next sample's read falls
between them, so the evaluator holds one pending write and forwards it to that
sample when both hit the same bin.

5 Viterbi forward pass
======================

5.1 Data cost
-------------

A boundary at bin b of column c means the bins nearer than b are road and bin b
holds the obstacle. Its data cost is

::

    D[c][b] = O[c][b] + sum over k < b of G[c][k]

which is at most 255 + 63 * 255 = 16,320 and fits 14 bits. The forward pass forms
it as a running prefix sum while it reads the column in bin order.

5.2 Recursion and tie rules
---------------------------

The band of bin b is ``band(b) = b >> 4`` (0 to 3). The transition cost of a
predecessor at distance k (0 to 4) is TRANS[band(b)][k], and the cost of a jump
is JUMP[band(b)]. The pass starts from P[-1][j] = 0 for every j and m[-1] = 0,
then computes each column c = 0 to 63 as follows.

::

    for o = -4 .. +4, j = b + o, only 0 <= j <= 63:
        W[o] = P[c-1][j] + TRANS[band(b)][|o|]
    best = min over o of W[o]        ties go to the lowest (most negative) o
    code = o_best + 4                0 .. 8
    Jv   = m[c-1] + JUMP[band(b)]
    if Jv < best:                    strictly less
        best = Jv
        code = 9
    P[c][b]  = D[c][b] + (best - m[c-1])
    BP[c][b] = code
    m[c]      = min over b of P[c][b]
    MINBIN[c] = lowest b with P[c][b] = m[c]

5.3 Widths
----------

Every P[c-1][j] is at least m[c-1] and every transition cost is at least 0, so
``best - m[c-1]`` is never negative. The jump bounds it from above, since
``best <= Jv = m[c-1] + JUMP <= m[c-1] + 255``. The normalized increment
``best - m[c-1]`` therefore lies in 0 to 255, and

::

    0 <= P[c][b] <= 16,320 + 255 = 16,575 < 2^15

A path cost is 15 bits and never needs saturation. Window candidates and the jump
value reach at most 16,575 + 255 = 16,830, which also fits 15 bits. The
subtraction of m[c-1] must be applied to ``best`` before D is added, or the sum
needs a sixteenth bit.

6 Traceback
===========

The traceback starts once the last backpointer word is written. It walks from
column 63 down to column 0 and emits one lane record per column, in that order.

::

    b[63] = MINBIN[63]
    for c = 63 down to 1:
        emit record (c, b[c])
        code = BP[c][b[c]]
        b[c-1] = (code == 9) ? MINBIN[c-1] : b[c] + code - 4
    emit record (0, b[0])

The row fields come from the frame's bin-to-row table (section 4). A
column takes about three cycles, one word read and the code selection.

7 Lane operation
================

7.1 Phases
----------

The column sequencer steps the lane through the phases listed below.

==============  ================================================================
Phase           Activity
==============  ================================================================
sweep           both cost banks written to zero in parallel, 512 cycles
idle            no frame open, camera samples without ``tuser`` discarded
accumulate      samples scored into the cost image, rows counted
forward         64 columns of the Viterbi pass
traceback       64 records to the top
memory test     the BIST owns the SRAMs, samples discarded
==============  ================================================================

Between accumulate and forward, and before the sweep of a dropped frame, the
sequencer waits for the evaluator's last write. The lane is idle (``lane_idle``)
only in the idle phase, so not while a record waits for the top. With
``STATE_UNITS`` of 4 or fewer the forward pass clears each cost word one cycle
after reading it, so the lane is idle again as soon as the traceback ends. Above
4 the pass reads both banks in the same cycle, and the clear becomes a sweep of
both banks after the last column, which overlaps the traceback. The sequencer
also sweeps after every core reset, after every memory BIST run, and after a
frame that was cut short or dropped, so every entry is 0 at the start of every
frame.

7.2 Frame rules
---------------

Row y counts the ``tlast`` samples since the frame start (0 to 255), and x counts
the samples within the row from 0. The stixel column is
``col = x >> COL_SHIFT``. The frame rules are listed below in the order in which
they are met in normal operation.

1. A frame starts with an accepted sample that carries ``tuser`` = 1.
2. A sample with col > 63 is accepted and adds nothing, but it still counts in
   x, and its ``tlast`` still ends the row. An invalid sample likewise counts
   in x, for rows and for frame completion. From release 1.4 that is a sample
   with confidence 0 or 1, and in release 1.3 and earlier one with confidence
   0 alone (section 3.1).
3. The frame is complete at the accepted sample with ``tlast`` = 1 in row
   y = ROWS_M1. The frame closes there, and the forward pass starts.
4. A sample without ``tuser`` while no frame is open is accepted and discarded.
   This covers the time after a reset, surplus rows after a complete frame, and
   a disabled lane.
5. A sample with ``tuser`` that arrives during the forward pass, the traceback
   or a sweep is held (``tready`` low) until the lane is idle.
6. A sample with ``tuser`` while a frame is accumulating cuts the frame short.
   The partial frame gives no records, both banks are swept, and the ``tuser``
   sample is held until the sweep ends and then starts the new frame.
7. Clearing the camera's enable bit drops a frame that is accumulating and
   sweeps the banks. A forward pass or traceback in progress runs to its end.
   While disabled the lane accepts and discards every sample. Once enabled again
   it waits for the next ``tuser``.

The cases in which the camera port holds ``tready`` low are listed in the
Interface Specification, section 3.2.

7.3 Profile requests
--------------------

The lane needs row y's entry before it accepts the row's first sample. Row
y+1's entry is requested when row y's first sample is taken, so rows never stall
at the sustained rate. Row 0's entry is requested as soon as the lane sees a
``tuser`` sample waiting on its port, also while the previous frame's forward
pass or traceback still runs. The sample is held until the lane is idle and the
entry has arrived, about 8 cycles when the lane was idle already. A table
rewritten before the frame's ``tuser`` sample reaches the lane therefore applies
to the whole frame. The lane has one request outstanding at a time, and it
discards an entry fetched for a start that clearing its enable bit withdrew.

The top serves one lane request a cycle, round-robin over the lanes whose
``prof_req`` is high and not yet served. It reads the row's 64-bit word and
returns the lane's 16-bit field on the shared reply bus with that lane's number,
a full cycle between registers. It serves a lane again only after seeing its
``prof_req`` low. AHB accesses to the table take the SRAM ahead of the lanes.

7.4 Cost-image access
---------------------

The cost image is read and written by the evaluator (one read and one write per
sample), by the forward pass (reads, and clears at ``STATE_UNITS`` of 4 or
fewer) and by the sweep (writes of zero to both banks). These never overlap,
since each belongs to its own phase. The forward pass prefetches cost words ahead
of the state units, so the SRAM latency stays out of the column loop.

7.5 State units
---------------

The sizing parameter ``STATE_UNITS`` (U) sets how many bins the forward pass
issues a cycle. It is 4 in the design and accepted from 2 to 8. A column is
issued as ceil(64 / U) groups of U consecutive bins, the last one partial for
U = 3, 5, 6 and 7. Each group passes through about five pipeline stages: the
window and transition adds, a two-stage minimum over the nine candidates, the
jump compare with the data-cost add, and the path-cost write with the
column-minimum update. Path costs are updated in place (64 x 15 bits), since a
group's results are written only after every later group of the same column has
read them as predecessors.

The column loop closes at the jump compare, which is a group's fourth stage. The
column minimum is registered at the end of the sixth stage of the column's last
group (the group minimum with the path-cost write in the fifth, the merge into
the running minimum in the sixth). The first group of the next column can
therefore issue three cycles after the last group of the previous one, before
m[c-1] is known, and its compare still finds m[c-1] ready. The column period is

::

    period = ceil(64 / U) + 2

with one more cycle for each register stage that a deeper minimum tree or the
fan-out of m[c-1] to the units would add. From 5 units the pass needs more than
one cost word a cycle, so it reads both banks in every cycle and leaves the
clear to a 512-cycle sweep after the last column.

The column periods and spans below were measured by the forward-pass unit
bench (``tb/unit/fse_viterbi_run.sh``, 13 random cost images and transition
tables at each setting, all matching the reference model), with the forward
pass counted from its start to its last backpointer word. The lane drain was
measured by the lane unit bench (``tb/unit/fse_lane_run.sh``) at commit
63d9699, from the last accepted sample to the 64th record acknowledged, with
the records taken at once. That bench passes at every setting from 2 to 8.

====  ======  ========  ======  ========  =======  ==============
U     Groups  Column    Span    Forward   Clear    Lane drain
              period                               (unit bench)
====  ======  ========  ======  ========  =======  ==============
2     32      34        37      2,184     in pass  2,383
3     22      24        27      1,544     in pass  1,743
4     16      18        21      1,160     in pass  1,359
5     13      15        18      968       sweep    1,167
6     11      13        16      840       sweep    1,039
7     10      12        15      776       sweep    975
8     8       10        13      648       sweep    847
====  ======  ========  ======  ========  =======  ==============

The span runs from a column's first predecessor read to its registered minimum,
``ceil(64 / U) + 5`` cycles, which is 21 at four units against the 22 that the
specification allows. A single lane misses the 1,700-cycle drain limit at 2 and
3 units, so those values are accepted only as sizes. Above 4 the lane becomes
idle 512 cycles after the last column instead of after the traceback, which
lengthens the least gap between frames but not the drain. At four units the
top-level bench measured 1,623 cycles for the last of four synchronized
cameras (R05).

The lane's size follows the setting. The syntheses of R01 gave the counts below
(cells without buffers and SRAMs). Values 7 and 8 were not synthesized there.

====  ==========  ===========  ==================
U     Cells       Flip-flops   Area with SRAMs
====  ==========  ===========  ==================
2     15,961      4,030        715,257 um2
3     17,666      4,369        743,372 um2
4     17,574      4,631        755,956 um2
5     21,203      5,062        804,842 um2
6     22,570      5,385        831,694 um2
====  ==========  ===========  ==================

Two units come nearest the specification's estimate of about 16,000 cells, but
a single lane then drains in 2,383 cycles against the limit of 1,700. Three
units also miss the limit and need more cells than four, since three-bin groups
do not align with the four-bin cost words. Four units is therefore the setting
nearest the estimate that meets the drain limit, and the design keeps it. The
lane as built is compared with its estimate in section 10.1.

8 Lane ports
============

8.1 Port list
-------------

Every lane port is registered inside the lane, so a path across the lane's
boundary runs from a flip-flop to a flip-flop. The profile reply, the register
bus, the BIST bus and the test controls are shared by the four lanes, with a
lane number or strobe where needed. Camera streams, requests, read data,
records, status and scan are per lane. Edges after a strobe are counted from
the edge that samples it, which is the first. The ports are listed below.

===============  ====  =====  ========  =============================================
Port             Dir   Width  Sharing   Function
===============  ====  =====  ========  =============================================
clk              in    1      shared    core clock
rst_n            in    1      shared    core reset from the top's synchronizer,
                                        synchronized again in the lane
lane_id          in    2      tied      lane number, tied per instance
cam_tdata        in    16     per lane  sample from the top's camera slice
cam_tvalid       in    1      per lane
cam_tlast        in    1      per lane
cam_tuser        in    1      per lane
cam_tready       out   1      per lane  registered, the slice skid-buffers
prof_req         out   1      per lane  level, held with prof_row until the reply,
                                        low from the second edge after the reply
                                        strobe, for at least one cycle
prof_row         out   8      per lane  row of the requested entry
prof_rvalid      in    1      shared    one-cycle reply strobe, taken in any cycle
                                        in which the lane's prof_req is high, ignored
                                        when prof_rlane names another lane
prof_rlane       in    2      shared    lane the reply is for
prof_rdata       in    16     shared    entry E(y)
cfg_wr           in    1      shared    one-cycle write strobe
cfg_rd           in    1      shared    one-cycle read strobe
cfg_bcast        in    1      shared    write to every lane, ignored by reads
cfg_lane         in    2      shared    target lane
cfg_addr         in    7      shared    register index 0 to 73
cfg_wdata        in    8      shared    write data
cfg_rdata        out   8      per lane  valid from the third edge after the read
                                        strobe until the next read
cfg_enable       in    1      per lane  the camera's enable bit
lane_idle        out   1      per lane  see section 7.1
rec_valid        out   1      per lane  held with rec_data until acknowledged
rec_data         out   21     per lane  lane record (section 3.5)
rec_ack          in    1      per lane  one-cycle pulse, record taken
bist_en          in    1      shared    memory test mode, level
bist_addr        in    9      shared    BIST address
bist_wr          in    1      shared    BIST write, one operation a cycle
bist_rd          in    1      shared    BIST read
bist_data        in    1      shared    background bit, or expected bit of a read
bist_clr         in    1      shared    clears the sticky fail flags
bist_fail        out   3      per lane  sticky, [0] bank 0, [1] bank 1,
                                        [2] traceback SRAM
test_mode        in    1      shared    holds the lane's reset inactive
scan_en          in    1      shared    scan shift enable
scan_in          in    4      per lane  four scan chains
scan_out         out   4      per lane  tied low in the RTL, stitched in layout
===============  ====  =====  ========  =============================================

After ``rec_ack`` the lane may present its next record from the second edge
after the acknowledge, and the top ignores that lane's ``rec_valid`` in the cycle
after its acknowledge. The lane has 132 pins, of which 57 are shared, 73
are per lane and 2 are tied.

The lane raises ``cam_tready`` at most every other cycle, so it never takes
samples in consecutive cycles. Outside a frame it takes only a sample that it
has already seen waiting on its port, so the top's slice must hold
``cam_tvalid`` and the sample until the transfer, as AXI4-Stream requires. A
register write takes effect at the second edge after its ``cfg_wr`` strobe.
The lane synchronizes ``rst_n`` again, so a register access in the first two
cycles after its ``rst_n`` rises is lost. The lane never reads
``cam_tdata[5:4]`` or ``prof_rdata[5:3]``, because the scoring uses the
disparity in quarter pixels and the entry's reserved bits are ignored.

8.2 Port budgets
----------------

Each port path runs from a register in one block to a register in the other,
so its period is shared between the lane and the top. The top's side is the
longer one. Its longest wires run from the band to a north lane's pins, about
1.15 mm up the vertical channel and 0.3 mm along the band, and from a camera
slice at the west edge to the lane's pins next to the channel, about 1.5 mm.
The lane's side is a port register next to its pin. The estimates for the slow
corner are given below, for a path into the lane and a path out of it.

===========================================  ==========  ==========
Part of the path                             Into lane   Out of lane
===========================================  ==========  ==========
top register clock-to-output                 0.45
about 1.5 mm of wire in five repeated        1.2         1.2
segments
top register setup                                       0.15
skew between the lane's and the top's        0.7         0.7
registers (the flat skew limit)
top side in all                              2.35        2.05
lane port buffer, wire and register setup    0.7 to 1.0
lane register clock-to-output, buffer and                0.75
wire to the pin
setup uncertainty                            0.25        0.25
total needed                                 3.3 to 3.6  3.05
===========================================  ==========  ==========

About 3.4 ns of the 8.333 ns period is needed. The rest is shared about
equally, which rounds to 60% of the period for the top and 40% for the lane.
The lane is therefore constrained with an input delay and an output delay of
0.60 T on every port (5.0 ns in the functional mode, 24 ns in scan shift),
counted from the mean clock arrival at its registers, and with a minimum of
0 ns. The reset input is the exception, since the lane synchronizes it again,
and its path is bounded by one core period. The split is checked against the
top's placed paths and flat timing.

9 Clocks and resets
===================

9.1 Clocks
----------

The design has three clocks, all asynchronous to each other, listed below.

=======  =========  ============  ==============  ===============================
Clock    Frequency  Period        Shift period    Domain
=======  =========  ============  ==============  ===============================
clk      120 MHz    8.333 ns      40 ns           lanes and most of the top
hclk     80 MHz     12.5 ns       40 ns           AHB slave side of the bridge
tck      20 MHz     50 ns         40 ns           JTAG TAP
=======  =========  ============  ==============  ===============================

Each clock may run at any frequency up to its rated one.

The core clock enters at the south edge below the vertical channel and reaches
the lanes over a trunk of its own. A root buffer (``sg13g2_buf_16``) next to the
``clk`` pin drives repeaters of the same cell, at most 300 um apart, up the
channel's centre line to a fork halfway between the two rows of lane clock
pins. Equal branches run down and up from the fork to one ``sg13g2_buf_8`` tap
for each pair of lanes, two rows below its row of pins. The trunk's cells are
the only cells in the vertical channel. The tree builder clocks the top's own
registers and SRAMs, in clusters of 8 with a skew bound of 0.2 ns. The 124
registers of the camera 0 and 1 slices, at the mouth of the horizontal channel,
hang on a branch cell of their own there, so that the band's tree stays in the
band.

A lane's registers are clocked their own tree's insertion delay after the
lane's ``clk`` pin, which the lane's timing view gives as its shortest and
longest clock tree paths. Delay cells at the root of the earlier side bring the
top's mean register arrival to the lanes' pin arrival plus the middle of that
span, at the slow corner. In R07 the lanes' registers were 1.34 ns later than
the top's before this step, and three delay cells brought them within 0.03 ns.

The lane's own tree has 774 buffers in 9 levels, with a latency of 1.56 to
1.67 ns and a skew of 115 ps. It has no target of its own for the SRAMs and
clocks them within the spread of the registers (R29). The SRAM clocks of the
133 MHz grade are given in section 14.5. Across both levels the band rebuild
(commit a448147) gave an insertion delay of 2.225 ns and a skew of 0.293 ns at
the slow corner, from the flow's own extraction, against the flat limits of
5.1 ns and 0.7 ns. ``make flat-timing`` measures both over every register and
SRAM clock pin from the sign-off parasitics of both levels.

Register arrays with a shared enable (path costs by group, MINBIN, the
bin-to-row table and the register files) are clocked through
``sg13g2_slgcp_1`` gates, and so are the result buffer's output stage and the
AHB bridge's held address and data. Every gate takes ``scan_en`` on its test
enable.

9.2 Crossings
-------------

Every crossing is a two-flop synchronizer on a toggle, or on a level that is
quasi-static, and the data that it qualifies is held stable until the toggle has
been seen. The crossings are listed below.

=================  ==========  ================================================
Crossing           From, to    Signals
=================  ==========  ================================================
AHB request        hclk, clk   the bridge's request toggle as the core reads
                               it (``core_request``), with address, write flag
                               and write data held
AHB response       clk, hclk   answer toggle, with read data and the error
                               flag held
core ready         clk, hclk   ready flag of the register file (level)
BIST request       tck, clk    request toggle from Update-DR
BIST status        clk, tck    refused, done, busy and fail flags (levels)
core reset         clk, hclk   reset synchronizer on ``hclk``, and the bridge's
                               flip-flop copy ``core_up``
core reset         clk, tck    reset synchronizer on ``tck``
fabric reset       hclk, clk   reset synchronizer on ``clk``
TAP reset          tck, clk    reset synchronizer on ``clk``, and the BIST
                               controller's flip-flop copy ``tap_live``
=================  ==========  ================================================

The toggles are compared as levels. The core answers by copying the request
toggle, and the bridge ends the transfer when the answer it sees equals its own
request, so a request withdrawn by a reset is never answered twice.

Each side's toggle flip-flops are cleared by their own domain's reset and also
by the other domain's reset, which reaches them through a reset synchronizer on
their own clock. The synchronizer's output asserts at once and is released two
own-clock edges after the reset ends. The two toggles that the core reads, the
AHB bridge's ``core_request`` and the TAP's BIST request toggle, take it as an
asynchronous clear, so a core reset clears them at once, with no ``hclk`` or
``tck`` edge. ``core_request`` takes the next value of the bridge's own request
toggle at every ``hclk`` edge, and leaves its reset at an ``hclk`` edge while
``core_up`` is still low, so both restart clear. Every other toggle takes the
other domain's reset as a synchronous clear, the AHB bridge's and the BIST
controller's through one flip-flop copy (``core_up`` on ``hclk``, ``tap_live``
on ``clk``). That copy also blocks the end of a transfer or the judgement of a
TAP request. Only that flip-flop samples the asynchronous edge, and the
two-flop synchronizer through which the other side's cleared toggle arrives
leaves one cycle of margin. A core reset reaches
the bridge's copy at the first ``hclk`` edge after it asserts, so a transfer
that the core has answered can still end at that edge, with the answer's read
data and error flag, which the core reset leaves unchanged. A TAP reset reaches
the BIST controller's copy at the first ``clk`` edge after it asserts, so a
request can still be judged at that edge, and the core's copy of the TAP toggle
is held clear while the controller's copy is low. The AHB bridge's state machine
acts only on a further two-flop copy of the core's reset, so it never samples a
reset that changes close to its edge. The address and data holding registers
have no reset. Until both domains are out of reset the requesting side refuses
new requests, with an AHB ERROR response or, for the TAP, by ignoring the BIST
request and flagging it as refused.

A core reset clears ``core_request`` and the TAP's request toggle at the
core's synchronizers within 6 ns of ``rst_n`` falling at the slow corner
(section 18.4), and the core first samples them at its third ``clk`` edge after
``rst_n`` ends, at least two ``clk`` periods later. A pulse on ``rst_n`` of
3 ns, which covers the flip-flops' minimum reset pulse, therefore keeps a
request made before the reset from being taken after it, at any ``hclk`` and
``tck`` up to their rated frequencies and while either is stopped. A pulse on
``trst_n`` must last 3 ns, to meet the flip-flops' minimum reset pulse at both
ends of its net, and may otherwise have any length. The
core's copy of the TAP toggle is held clear up to the third ``clk`` edge after
``trst_n`` ends, so it restarts from the toggle that ``trst_n`` cleared in the
TAP, which must reach the core within three ``clk`` periods of ``trst_n``
asserting.

The AHB handshake also survives a fabric reset of any phase and length, from
release 1.1 (ECO 1). The register file keeps a ready flag, which its copy of
``hresetn`` clears at once and which is set at a ``clk`` edge where no access
runs. While the flag is clear the answer toggle is held clear and no access
starts, so an access that the reset caught finishes unanswered. The bridge
takes the first transfer after ``hresetn`` as usual but raises its request
only once its two-flop copy of the flag is set, and its copy restarts clear
with every ``hresetn``. By then the core's answer toggle has been clear for at
least two ``clk`` edges and its copy of the bridge's cleared request toggle has
settled, so no answer from before the reset can meet the new request. The
register file takes address and data from the held registers whenever a request
is pending and no access runs, whether or not the flag is set. In the few
``clk`` cycles after ``hresetn`` that capture can see the bridge's registers
change and go metastable, but nothing reads it before a start, which always
takes a fresh capture at its own edge. ``hresetn`` must be low for at least
3 ns, so that the cleared flag reaches the bridge's synchronizer before that
synchronizer leaves reset (Interface Specification, section 8). Release 1.0
had no ready flag and needed ``hresetn`` low across a rising edge of ``hclk``.

9.3 Resets
----------

The three resets are active low with asynchronous assertion. ``rst_n`` passes
through a reset synchronizer on ``clk`` in the top, and each lane synchronizes
it once more. ``hresetn`` reaches the AHB slave's flip-flops directly, because
the fabric releases it synchronously to ``hclk`` and a master may start a
transfer in the first cycle after it, so its release is timed as an ``hclk``
input. ``trst_n`` reaches the TAP directly, as IEEE 1149.1 defines it. In
``test_mode`` all three internal resets are held inactive.

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset asserted alone is listed below.

==========  ====================================================================
Reset       Effect when asserted alone
==========  ====================================================================
rst_n       Every core register returns to its default, the lanes drop any
            frame, the result buffer and its queued sets are emptied, the frame
            and set counters return to 0, and a BIST run stops. The camera ports
            hold ``tready`` low and ``res_tvalid`` is low. An AHB access during
            the reset, or in flight when it starts, ends with ERROR, but one
            that the core answered before the reset may still end with OKAY and
            its own data, ``ahb_hreadyout`` rising up to one ``hclk`` period
            after the reset asserts (section 9.2). A TAP BIST request is ignored and reads as refused in
            the TAP's MBIST register. The road-profile table keeps its contents,
            but a reset during a BIST run leaves it partly overwritten, so
            PROFILE_OVERWRITTEN is set by every core reset, as at power-up, and
            software clears it after loading the table. After release each lane
            sweeps its banks (512 cycles) before it accepts samples, and samples
            without ``tuser`` are then discarded until a frame starts.
hresetn     The AHB slave returns to its idle state with HREADYOUT high and
            OKAY. A transfer in flight is abandoned. A write that the core has
            already taken is still carried out, and any other has no effect.
            An access under way in the core ends without an answer. Core
            registers otherwise keep their values, and traffic on the camera
            and result streams continues. A transfer in the first ``hclk``
            cycle after release is taken and held with wait states until the
            core side is ready, then served normally.
trst_n      The TAP enters Test-Logic-Reset with IDCODE selected. A BIST run
            already started continues. A request that the core has not judged
            up to one ``clk`` period after the reset asserts is dropped, never
            replayed later. IDCODE can be read straight after release.
==========  ====================================================================

10 Floorplan
============

10.1 Sizes
----------

The cell counts of both levels are compared below with the specification's
estimates. They are the cells of each level's synthesized netlist without
SRAMs, buffers and tie cells, as sign-off counts them, in the netlists of the
release run R22. The total counts the lane four times.

=======  ============  ======  ==========  ==========
Level    Estimate      Built   Difference  Flip-flops
=======  ============  ======  ==========  ==========
lane     about 16,000  17,555  +9.7%       4,631
top      about 12,000  3,509   -71%        1,069
total    about 76,000  73,729  -3.0%       19,593
=======  ============  ======  ==========  ==========

Both levels hold the function of section 2 and nothing else. No logic was added
to bring the top nearer its estimate, and none was taken out of the lane.
``STATE_UNITS`` stays at 4, the setting nearest the estimate that meets the
drain limit (section 7.5).

The split of each level's cells over its units is given in the two tables
below. The netlists are flat, so every combinational cell was assigned to the
unit whose flip-flops, SRAM pins or output ports it drives, and shared equally
where it drives several units. Logic that drives only lane ports is assigned to
the unit that feeds it. Figures are rounded to tens, and the top's split is that
of R15's netlist (3,494 cells), before the BIST acceptance fix added one
flip-flop and 15 cells.

==============================  ======  ==========  =============================================
Lane unit                       Cells   Flip-flops  Content
==============================  ======  ==========  =============================================
state units (four)              8,540   1,100       window candidates, transition adds, minimum
                                                    tree and jump compare of each unit
forward pass, other             2,110   800         prefetch, data cost, column minimum and the
                                                    64 minimum bins
path costs                      1,000   960         64 costs of 15 bits, updated in place
sample evaluator                2,190   750         table lookups, read-modify-write and the
                                                    bin-to-row table
traceback                       1,340   110         backpointer selection, bin-to-row lookup and
                                                    the records
lane registers                  790     590         74 registers with a clock gate each
ports and register read-back    690     70          port registers and the 74-way read
                                                    multiplexer
column sequencer                450     110         phases, rows, profile requests
cost-image access               440     140         bank arbitration and the sweep
==============================  ======  ==========  =============================================

The lane is 9.7% over its estimate. Its flip-flops are 4,631 against the
first estimate of about 4,000, and most of the difference lies in the state
units' pipelines (1,100 against about 650). Its other cells are 12,924 against
about 12,000, more than half of them in the four state units, whose nine
candidates each take an adder and a place in the minimum tree.

=======================  ======  ==========  =============================================
Top unit                 Cells   Flip-flops  Content
=======================  ======  ==========  =============================================
result buffer            1,240   388         write arbitration, set queue, four-record
                                             output FIFO, frame and set counters
camera slices (four)     880     248         port registers and a two-sample skid buffer
                                             each, about 220 cells a camera
road-profile table       390     120         lane arbitration, access and reply registers,
                                             field selection
register file            330     97          decode, CTRL, status and read multiplexer
AHB bridge               200     91          AHB-Lite state machine, held address and
                                             data, read data
JTAG TAP                 270     83          state machine, instruction and data
                                             registers, status synchronizer
memory BIST              180     39          March C- sequencer, acceptance and status
other                    10      2           core reset synchronizer
=======================  ======  ==========  =============================================

The top holds 29% of its estimate because its function is small in cells. Both
of its tables are SRAMs. The 74 registers of each lane, about 790 cells, and
each lane's BIST collars are counted in the lanes. One BIST sequencer serves all
14 SRAMs, and the register file crosses to the core with a single handshake.
The lanes' excess of 6,220 cells (four times 1,555) makes up most of the top's
shortfall of 8,491, so the total stands 3.0% under its estimate of about
76,000.

The lane's outline is derived from its synthesis at four state units (R03),
which gave 364,149 um2 of standard cells with 4,631 flip-flops. The scan swap
makes each flip-flop 14.5 um2 larger. Utilization counts standard cells and
SRAMs over the placeable area, which is the lane's core less its hole, and for
the top its band. Channels and margins carry routing, repeaters, port registers
and power. The lane's derivation is given below.

================================  ================================================
Item                              Value
================================  ================================================
cell area at scan size            364,149 + 4,631 x 14.5 = 431,400 um2
SRAMs                             2 x 784.48 x 191.34 + 784.48 x 118.78
                                  = 393,385 um2
placeable area at 52%             (431,400 + 393,385) / 0.52 = 1,586,100 um2
core, with the hole and halo      1,586,100 + 220 x 220 = 1,634,500 um2
core                              3,127 sites x 288 rows, 1,500.96 x 1,088.64 um
lane outline                      1,510.56 x 1,096.20 um (1.378:1)
================================  ================================================

The core is the outline less ten sites (4.80 um) at each side and one row
(3.78 um) at top and bottom. The die holds two lanes and a 50 um channel in
each direction, the top's band along the south edge and 60 um margins, so a die
of 1.25:1 needs 2 W + 170 = 1.25 (2 H + 50 + 190 + 120) with the first band
estimate of 190 um, which is W = 1.25 H + 140 um. The outline was solved in
whole sites and rows from that and (W - 9.60) (H - 7.56) = 1,634,500 um2. The
band rebuild (commit a448147) filled the lane to 53.3% after placement and
repair.

The band is sized for 52% from the top's own cells and SRAMs, which the band
rebuild placed at 232,758 um2 and routed at 246,224 um2 over the core's width
of 3,071.04 um. At 52% these need 146 and 154 um. The band is 150 um, 50.5%
used at placement and 53.5% once routed. Both top SRAMs are 118.78 um tall,
which leaves 31.22 um of the band in front of their pins, the first 10 um of it
their halo.

The die is given below, in die coordinates.

========================  ================================================
Item                      Value
========================  ================================================
die                       3,191.04 x 2,512.825 um (1.270:1), 8.02 mm2
core                      (60.00, 60.48) to (3,131.04, 2,453.22) um
band                      y = 60.48 to 210.48 um, the core's full width
vertical channel          49.92 um, x = 1,570.56 to 1,620.48 um
horizontal channel        49.945 um, y = 1,306.68 to 1,356.625 um
TopMetal2 pitch           88.165 um
========================  ================================================

The die's width and height add up from its parts as below.

====================  ======================  ======================
Part                  Width, um               Height, um
====================  ======================  ======================
margins               60.00 + 60.00           60.48 + 60.00
lanes                 2 x 1,510.56            2 x 1,096.20
channel               49.92                   49.945
band                                          150.00
die                   3,191.04                2,512.825
====================  ======================  ======================

The die is 1.270:1 where the specification asks for about 1.25:1. With the
band of 190 um that the lane was solved for, the same lanes give a die 2,552.825
um tall, 1.2500:1. R09 cut the band to 150 um, since the top's cells and two
SRAMs fill only about 151 um of it at 52%, and kept the lane, so the die lost
40 um of height. A die of 1.25:1 with the 150 um band needs W = 1.25 H + 115.3 um.
Solved at the same core area, that is a lane of 3,096 sites by 291 rows
(1,495.68 x 1,107.54 um) and a die of 3,161.28 x 2,535.505 um, 1.247:1 and
8.015 mm2 against the present 8.019 mm2. Only the shape would change, so the
signed-off lane was kept, and the outline was frozen with the RTL at
3,191.04 x 2,512.825 um.

The vertical channel is snapped to the site grid. The horizontal channel is
narrowed from 50 um until the north lanes stand exactly 13 TopMetal2 pitches
above the south lanes, with the pitch on the 5 nm grid, so that the straps
cross every lane copy at the same points. The lanes are placed as below.

==========  ===========  ===========  ========================
Instance    Position     Orientation  Origin, um
==========  ===========  ===========  ========================
u_lane0     north-west   R0           (60.00, 1,356.625)
u_lane1     north-east   MY           (1,620.48, 1,356.625)
u_lane2     south-west   R0           (60.00, 210.48)
u_lane3     south-east   MY           (1,620.48, 210.48)
==========  ===========  ===========  ========================

10.2 Keep-out
-------------

The chip's process and thermal monitor needs a 200 x 200 um keep-out centred
40% of the die's width from its west edge and a third of its height down from
its north edge, at (1,276.42, 1,675.22) um. No arrangement of four equal lanes
with 50 um channels leaves top area there, since the point lies inside the
north-west lane, and a spine of top area through it would have to be about
0.2 W + 200 um wide, about 0.8 mm2 more than the top needs. Every lane
therefore carries a 200 x 200 um hole with a 10 um halo at the position that
lands on the keep-out in ``u_lane0``. In the other three lanes it is unused,
about 145,000 um2 in total.

The positions are listed below. The keep-out is widened outward to the 5 nm
grid. The lane takes the hole's position from its own arithmetic of the die
(3,191.12 x 2,512.40 um) and puts its centre on the 5 nm grid, because the
TopMetal1 straps cut at the hole take their ends from it.

===================================  ================================================
Item                                 Position, um
===================================  ================================================
keep-out, die coordinates            (1,176.415, 1,575.215) to (1,376.420, 1,775.220)
keep-out, ``u_lane0`` coordinates    (1,116.42, 218.59) to (1,316.42, 418.59)
hole centre, lane coordinates        (1,216.45, 318.735)
hole                                 (1,116.45, 218.735) to (1,316.45, 418.735)
hole with its halo                   (1,106.45, 208.735) to (1,326.45, 428.735)
===================================  ================================================

The keep-out lies inside the hole and its halo with at least 9.86 um to spare on
every side. The hole and its halo hold no cells or SRAMs, are a routing
obstruction on every layer from Metal1 to TopMetal1, and cut the lane's
TopMetal1 straps. Rows stop one row height clear of the halo. The top adds a
placement blockage and routing obstructions from Metal1 to TopMetal1 over the
keep-out itself, so only its TopMetal2 straps cross it.

10.3 Placement
--------------

The lanes form a 2 x 2 cluster. The west lanes are placed R0 and the east lanes
MY, so every lane's signal pins and clock pin sit on its south edge next to the
vertical channel. The south lanes connect straight into the band, and only the
north lanes' signals come down.

Inside a lane the three SRAMs stand in one column along the west edge of the
core, never rotated by 90 degrees, with 40 um halos. Cost bank 0 (R0, at
y = 899.64 um) lies along the north edge with its pins facing south. Cost bank
1 (MX, at y = 427.14 um) faces it across a cost band of 200 um, which holds the
evaluator's read-modify-write and the forward pass's prefetch. The traceback
SRAM (R0, at y = 264.60 um) lies back to back with bank 1 and faces the port
band of 220.82 um along the south edge, which holds the traceback walk, the
evaluator's front end, the column sequencer and the port registers. The logic
column east of the SRAMs spans the full height, holds the state units with the
cost band, and contains the hole. Every SRAM's pin edge faces a logic band. Both
banks face one band because the evaluator's read-modify-write reaches both,
and with their pins 500 um apart the lane missed setup by 0.69 ns on the global
routes (R02).

The top's SRAMs sit on the band's south side, mirrored (MX) so that their pins
face north into the band's logic, with 10 um halos. The road-profile table
stands at (485.76, 60.48) um and ends at x = 1,270.24 um, 300.32 um short of the
vertical channel, so that the band has its full height at the channel's foot,
where the wires of the whole band gather. The result buffer stands at
(2,584.32, 60.48) um and ends at x = 3,000.96 um, 130.08 um short of the core's
east end, which is one result port region and its halo. The ``res_`` port
registers then stand between the buffer and their pins at the band's full
height, since the rows above the buffer are too few for them.

The port registers of cameras 2 and 3 and of the result stream are held in
regions 120 um deep at their pin groups. The slices of cameras 0 and 1 are held
whole, with the logic that serves only them and the lanes' camera pins, in one
region 400 um deep at the mouth of the horizontal channel, where their pins
enter.

The vertical channel takes no cell but the clock trunk's. Its placement
blockage is cut round each trunk cell, because a repeater there would draw the
north lanes' wires down from TopMetal1 onto the channel's Metal2 and Metal4. The
horizontal channel is open to repeaters. During global placement it carries a
25% blockage outside its 400 um west mouth, which keeps the band's logic out,
and the blockage is removed before detailed placement, since the detailed
placer takes every blockage as full.

Over the lanes the top runs no TopMetal1 strap of its own within 350 um of the
vertical channel, apart from the widened pair beside the keep-out (section
11.1). The north lanes' pins span 320 um from the channel, and their wires come
down over the south lanes in this signal corridor.

The lane routes signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1.
The global router's capacity adjustments are listed below. The top's cells
stand only in the band and as a few buffers in the channels, and their pins are
reached on Metal2 and Metal3, so the top reserves a tenth of those two layers
and none of the others. Each value holds over the whole die, since the router
applies a region's adjustment to what the layer's has left (run record R16).

==========  ======  ======
Layer       Lane    Top
==========  ======  ======
Metal2      0.65    0.10
Metal3      0.50    0.10
Metal4      0.15    0.0
Metal5      0.15    0.0
TopMetal1           0.0
==========  ======  ======

10.4 Pins
---------

The lane's 132 pins lie on its south edge at a 1.92 um pitch, alternately on
Metal2 and Metal4, from x = 1,491.36 um (the clock) westward to 1,172.64 um in
lane coordinates, with a gap of 9.6 um between interfaces. From the channel end
they are ordered as follows: ``clk``, ``rst_n``, the camera stream, the profile
request and reply, the record port, the register bus with ``cfg_rdata``,
``cfg_enable``, ``lane_idle`` and ``lane_id``, the BIST bus with ``bist_fail``,
and then ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The top's pin
sides, spans and orders are given in the Integration Notes, section 3.

10.5 Wire count at each cut
---------------------------

The north lanes' signals reach the band through three cuts: the foot of the
vertical channel, the horizontal channel and TopMetal1 over each south lane.
From the lane ports of section 8.1, the wires that serve the north lanes are
listed below. A shared signal crosses each cut once and branches where the two
north lanes' pins face each other across the channel. The lane number is tied
next to the pins and crosses no cut.

==========================================  ======  ======================
Group                                       Wires   Route
==========================================  ======  ======================
shared profile reply (1 + 2 + 16)           19      vertical channel
shared register bus (3 + 2 + 7 + 8)         20      vertical channel
shared BIST bus (1 + 9 + 4)                 14      vertical channel
test_mode, scan_en, rst_n                   3       vertical channel
clk (double width and spacing)              3       vertical channel
camera stream, per north lane (16 + 4)      20      horizontal channel
other per-lane signals, per north lane      53      TopMetal1 over the
(9 + 8 + 1 + 1 + 23 + 3 + 8)                        south lane below
==========================================  ======  ======================

The per-lane group is the profile request (9), register read data (8), enable
(1), idle (1), record port (23), fail flags (3) and scan (8). The channel's foot
has 104 tracks on each of Metal2 and Metal4 at the 0.48 um pitch, 93 of each
after the adjustment. The horizontal channel has 118 tracks on each of Metal3
and Metal5 at 0.42 um, 83 and 101 after adjustment. TopMetal1 can carry a wire
only every 3.28 um (1.64 um width and spacing), although the flow's technology
LEF lists a pitch of 2.28 um. Over a south lane it is shared with the lane's 29
straps, the top's straps outside the corridor and the hole.

The top's global routes of run record R16 cross the cuts as below, against the
usable tracks as the cut report counts them. The TopMetal1 counts use the
2.28 um pitch, so they overstate that layer's room by about 1.44 times.

====================================  =========  ======  ======
Cut                                   Layer      Wires   Usable
====================================  =========  ======  ======
channel foot                          Metal2     58      93
channel foot                          Metal4     67      104
channel foot                          TopMetal1  1       31
horizontal channel, west              Metal3     29      107
horizontal channel, west              Metal5     25      118
TopMetal1 over ``u_lane2``            TopMetal1  24      525
TopMetal1 over ``u_lane3``            TopMetal1  20      540
====================================  =========  ======  ======

Of the 208 nets that reach the north lanes, the router sends most of the
per-lane wires down the channel rather than over the south lanes. The foot
therefore carries 125 wires on Metal2 and Metal4 where the count above plans
59, in 63% of its tracks, and about 22 rather than 53 cross each south lane.
The global route ends with no overflow and the detailed route with no marker
(run record R16).

11 Power grid and IR drop
=========================

11.1 Grid
---------

Signals route up to Metal5 in a lane and up to TopMetal1 at the top. TopMetal2
carries only power. The lane's grid is listed below.

==========  ====================================================================
Part        Lane grid
==========  ====================================================================
rails       Metal1, 0.44 um, along every row
straps      TopMetal1, 5 um, VDD at x = 55.28 + 100 k um (k = 0 to 14) and VSS
            at 105.28 + 100 k um (k = 0 to 13), over the full height and cut at
            the hole, which cuts three VSS and two VDD straps. They are
            symmetric about the lane's centre line (x = 755.28 um) and are the
            lane's supply pins.
vias        stacks from Metal1 to TopMetal1 at every crossing of a rail and a
            strap
SRAMs       Metal5 straps of 4 um at a 24 um pitch across the SRAMs' Metal4
            supply pins, joined up to TopMetal1
==========  ====================================================================

The lane's straps leave 45 um gaps, in which the top runs its own TopMetal1
straps and the north lanes' signals. The top's grid is listed below.

==========  ====================================================================
Part        Top grid
==========  ====================================================================
ring        in the margins, 23.5 um a rail, 5 um apart and 4 um from the core,
            TopMetal1 at the west and east and TopMetal2 at the north and south,
            VDD outside
rails       Metal1, 0.44 um, along the top's rows, joined to TopMetal1 by stacks
            two cuts wide, which leave the channels' Metal2 to Metal5 tracks
            mostly free
straps      TopMetal1, 6 um, over the core's full height in the middle of each
            free gap between the lanes' straps, at least 4 um clear of them,
            alternately VDD and VSS, none in the signal corridor within 350 um
            of the vertical channel
keep-out    TopMetal1, 12 um, in the two gaps on each side of the keep-out, one
            of each supply, clear of the keep-out and of ``u_lane0``'s hole.
            Straps that would cross the keep-out stop at it.
channel     two TopMetal1 trunks of 16 um, 5 um apart, VDD centred at
            x = 1,585.02 um and VSS at 1,606.02 um
TopMetal2   pairs of 16 um straps across the die at a pitch of 88.165 um, 28.08
            um apart, VDD a quarter pitch above each lane's south edge
vias        TopVia2 from TopMetal2 to the ring, the top's TopMetal1 straps and
            the lanes' TopMetal1 pins
SRAMs       Metal5 straps of 2 um at a 40 um pitch across the SRAMs' Metal4
            supply pins, joined up to TopMetal1, which cross each supply pin
            three times and leave Metal5 over the SRAMs to the band's wires
==========  ====================================================================

VDD and VSS each enter at six TopMetal2 taps on the ring, three on the north
edge and three on the south edge, above the widest TopMetal1 straps: the west
side of the ring, the vertical channel's trunk and the east side of the ring.
The VDD taps lie on the outer ring and the VSS taps on the inner one. Their
positions, which are the top's supply sources in sign-off, are listed in the
Integration Notes, section 5.

Every lane copy sits at the same offset to the TopMetal2 pitch, and the lane's
straps are symmetric about its centre line, so the top's TopMetal2 straps cross
the lane's TopMetal1 straps at the same points in all four copies, the mirrored
ones included. In lane coordinates the VDD rows lie at y = 22.04 + 88.165 k um
(k = 0 to 12) and the VSS rows at 66.12 + 88.165 k um (k = 0 to 11). The points
where a row crosses a strap of its own net are the lane's supply sources in
sign-off: 191 for VDD (15 straps by 13 rows, less 4 at the hole) and 159 for
VSS (14 straps by 12 rows, less 9 at the hole). The top's grid stage writes both
levels' sources, and ``make power-sources`` copies them into the sign-off
configuration.

11.2 IR budget
--------------

The grid is checked as a DC resistive mesh solved against average cell currents
(Redundancy-Aware Electromigration Checking for Mesh Power Grids, section 2.4),
and the drop at a cell is the tap voltage less the sum of current times
resistance along its supply path (Electromigration and IR (Current Times
Resistance) Drop, The idea). The drop is linear in the cell currents, so the
specification's limit of 2% per rail at 1.25 times the power-virus average power
is 2% / 1.25 = 1.6% at the power that sign-off measures. The drops of the two
levels add, and the budget is shared as below.

==============================================  ==============  ===============
Level                                           At 1.25 times   At the measured
                                                                power
==============================================  ==============  ===============
top, taps to the lane pins and top cells        1.625%          1.3%
lane, TopMetal2 crossings to the cells          0.375%          0.3%
total                                           2.0%            1.6%
==============================================  ==============  ===============

Sign-off models each lane at the top as a macro drawing its own run's power at
its pins, so the top's metal carries all the current from the taps to the
lanes. Under the power-virus workload each lane draws 27.23 mW and the whole
design 115.62 mW (R15), against a first estimate of 130 to 160 mW. At 116 mW
and 1.2 V each rail carries about 96 mA, 16 mA a tap. With TopMetal1
trunks only in the margins and the channel the top would drop 0.9 to 1.5% at
the estimated power, so the TopMetal1 straps over the lanes are needed; the
signal corridor leaves some of them out next to the channel.

The measured drops are listed below (typical corner, sign-off's static
analysis).

========  ====================  ====================  ========================
Rail      Lane, from its        Top, from its six     Sum at the measured power
          feed points (R15)     taps (R15)            (1.25 times the power)
========  ====================  ====================  ========================
VDD       0.035%                0.457%                0.492% (0.615%)
VSS       0.066%                0.414%                0.480% (0.600%)
========  ====================  ====================  ========================

``make ir-budget`` adds the worst drop per rail of the two levels from their
sign-off reports and holds the sum to 1.6% at the measured power.

The power-virus workload (section 13.3) must draw at least 1.3 times the
standard-cell power of the sustained workload. ``make power-ratio`` measures
both on the routed netlists at the typical corner, each averaged over its whole
bench run with the SRAMs left out: 63.30 mW against 46.66 mW, 1.356 times
(R15). The first virus, of six frames, reached 1.284 times: its register and
table setup, at less than half the streaming power, took a tenth of its run
(R14).

12 Test
=======

12.1 Scan
---------

The design is full scan, and chains never mix clock domains. In scan shift all
three clocks run at 25 MHz (40 ns) and ``scan_en`` selects the shift path. Clock
gates take ``scan_en`` on their test enable, and ``test_mode`` holds every
internal reset inactive. The chains are stitched by location after the first
global placement, so ``scan_out`` is tied low in the RTL. The chains as built
are listed below, with the spare flip-flops, at both grades, as ``make
scan-shift`` shifted them in the routed layouts of releases 1.4 and 1.5 (R42,
R45).

=========  ======  =====  ==============================  ====================  ==============
Level      Chains  Clock  Flip-flops                      Ports                 Shift cycles
=========  ======  =====  ==============================  ====================  ==============
lane k     4       clk    1,171, 1,172, 1,172 and 1,172   bits 4k to 4k + 3     as flip-flops
top        1       clk    908                             bit 16                908
top        1       hclk   97                              bit 17                97
top        1       tck    85                              bit 18                84
=========  ======  =====  ==============================  ====================  ==============

A lane divides its flip-flops into four chains of equal length, each
ordered by location. The top gives each clock one chain and puts the
falling-edge flip-flops first, so that each holds a bit of its own. The only
such flip-flop is the TAP's ``tdo`` register, at the head of the ``tck`` chain.
After each rising edge it holds the same bit as the next flip-flop, so that
chain shifts in one cycle fewer than it has flip-flops.

A chain never ends on a synchronizer's first stage. The top ends each chain on a
flip-flop whose data input comes from another flip-flop of the same clock
through buffers and inverters alone. The lane swaps the last two flip-flops of
a chain whose last one is a first stage. Loading one pattern takes 1,172 shift
cycles, 47 us at 25 MHz, set by the lane chains.

12.2 Memory BIST
----------------

The memory BIST runs March C- on all 14 SRAMs in parallel, in the functional
mode at 120 MHz, over addresses 0 to 511. The 256-word memories skip addresses
256 to 511. The sequence, one operation a cycle, is

::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

which is 10 x 512 = 5,120 cycles. The controller raises ``bist_en`` and leaves
the bus idle for two cycles before the march, keeps ``bist_en`` high for four
drain cycles after it, and waits two idle cycles after clearing it, so
BIST_BUSY is high for 5,129 cycles (43 us). Each lane then sweeps its cost banks
and is idle again about 516 cycles after ``bist_en`` falls at its port.

Each SRAM wrapper carries a small collar. It drives the macro's BIST pins from
the shared bus (address, read and write strobes and a background bit written to
every data bit) and compares the registered read data against the expected bit
two cycles after each read. A mismatch sets the wrapper's sticky fail flag,
which ``bist_clr`` clears. The SRAM datasheet of the kit forbids any access one
cycle before and after ``A_BIST_EN`` changes (Operation Tables), so ``A_BIST_EN``
is a register that follows ``bist_en``, ``A_MEN`` and ``A_BIST_MEN`` are forced
low in the cycle before and the cycle after it changes, and an assertion in
every wrapper checks the rule.

A run starts only while the engine is disabled and idle (every enable bit 0
for at least two cycles, every lane idle, the result buffer empty). A start at
any other time is refused and flagged. The enable bits must have been clear for
two cycles because each lane registers its enable at its port, so in the cycle
after they clear a lane can still take a frame start while its idle flag reads
idle. The run overwrites the road-profile table, so a status bit
(PROFILE_OVERWRITTEN) marks the table as overwritten from the start of the run
until software clears it. Every core reset also sets it (section 9.3).

The good SRAMs never fail, so an extra bench runs the BIST once over faulty
ones: the main bench with ``tb/fse_sram_fault.sv``, whose module, bound into the
kit's SRAM model, holds bit 0 of word 3 of every SRAM at 0 for one AHB-started
run (``+test=bist +sram_fault_run``). That run must end with BIST_FAILED and all
14 BIST_FAIL flags set, and the TAP-started run that follows over good SRAMs
must clear them at its start. The main bench itself never reaches into the
design.

13 Budgets
==========

13.1 Throughput
---------------

Each lane accepts at most one sample every two cycles. With the source always
valid it accepts exactly one every two cycles through a whole frame, row
boundaries included, because row y+1's profile entry is fetched while row y
streams and the evaluator's read and write fall on alternate cycles. The bench
prints ``FIGURE kilosample_cycles N`` for the worst lane, over a whole frame with
the source always valid, as ``1000 * (t_last - t_first) / (samples - 1)`` with
the times of the first and last accepted samples. The goal is at most 2,000.
The first passing runs of the top-level bench (R05) printed 1,998 for
``+test=sustained`` (frames of 1,024 samples) and 1,984 for ``+test=virus``
(frames of 128). Both lie two cycles a frame below one sample every two cycles,
because the times are taken at the pins, where the camera slice transfers a
frame's first sample only after the lane has taken it but later samples up to
two ahead of the lane. For the same reason the pins can transfer two samples in
consecutive cycles at the start of a row, and the rate of one sample every two
cycles holds at the pins on average only.

13.2 Drain
----------

The drain budget with four state units and all four cameras synchronized is
given below. The result buffer takes one write a cycle, so the four lanes' 256
records take at least 256 cycles, and writes go ahead of reads.

==========================================================  ==============
Step                                                        Cycles
==========================================================  ==============
last sample to forward start (measured)                     7
forward pass, 64 columns at 18 cycles (measured)            1,160
traceback and 256 record writes                             about 260
last camera's 64th record written                           about 1,427
wait behind three earlier packets of 64 records             192
output register to ``res_tdata``                            about 3
last camera's first record sent                             about 1,622
==========================================================  ==============

The lane starts its forward pass 7 cycles after its last sample, once the
evaluator's pipeline has drained, and its traceback takes 192 cycles (three a
column), both measured in the unit benches. The four lanes' records are written
in about 256 cycles, since the buffer takes one a cycle. The specification's
limit is 1,700 cycles from a frame's last sample to its 64th record in the
result buffer. The bench prints ``FIGURE drain_cycles N`` for the worst camera, from its
frame's last accepted sample to the first record of its packet on ``res_`` with
``res_tready`` held high. This includes the wait behind other cameras' packets,
so it bounds the specification's figure from above. The goal of at most 1,700
on the bench figure holds for a column period of at most 19 cycles at four
units, and the measured period is 18. The first passing runs of the top-level
bench printed 1,623 for both ``+test=sustained`` and ``+test=virus`` (R05),
against the 1,622 estimated above. A design that waits for each minimum before starting
the next column misses both.

13.3 Workloads
--------------

The bench's sustained run streams three frames of 16 rows by 64 samples to all
four cameras, with the source always valid and the frames synchronized. It
measures throughput and drain. The power-virus run streams sixteen
frame-synchronized frames of 2 rows by 64 samples, with data that flips path
costs and column minima every column, and its activity drives the power and IR
analysis. Each frame keeps the forward pass and traceback busy for about five
sixths of its time. The register and table setup ahead of the streams draws
less than half the streaming power, so the frame count sets how much the setup
dilutes the run's average (section 11.2).

13.4 Timing targets
-------------------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV and a setup
uncertainty of 3% of each period, and hold also at the fast corner with 50 ps of
uncertainty. The pin budgets are given in the Interface Specification, section
2.2, and the lane port budgets in section 8.2. Logic between registers is kept
to about 6.5 ns at the slow corner, about a 16-bit add and a compare.

The lane's worst setup path is the 512x64 read path, the macro's clock-to-output
of 6.76 ns straight into the capture register at its pins, followed by the
state units' data-cost, window compare and candidate paths about 0.1 to 0.3 ns
behind it (R06). A macro clocked later than its capture registers loses that
slack one for one. Release 1.1's tree clocks the SRAMs within the spread of the
registers (section 9.1), and the 133 MHz grade clocks them ahead of their
capture registers (section 14.5). The latest figures of each level are listed
below.

===============================================  ==========  ==========  ==============================
Run                                              Setup, ns   Hold, ns    Scope
===============================================  ==========  ==========  ==============================
lane, first whole sign-off (R08)                 +0.746      +0.058      band of 160 um
lane, band rebuild (commit a448147)              +0.976      +0.043      sign-off timing checks only
top, band rebuild (commit a448147)               +1.197      +0.140      sign-off timing and clock
                                                                         checks only
lane, whole sign-off (R10)                       +0.881      +0.027      SIGNOFF PASS
top, whole sign-off (R12)                        +0.793      +0.040      all but mutants
lane, ``make signoff`` from a clean checkout      +0.901      +0.047      SIGNOFF PASS
(R15)
top, ``make signoff`` from a clean checkout       +0.888      +0.139      SIGNOFF PASS
(R15)
both, flat across the hierarchy (R15)            +0.901      +0.047      own check, every mode and
                                                                         corner
===============================================  ==========  ==========  ==============================

The lane's worst hold in R06 and R10 was at the SRAMs' BIST pins at the fast
corner, whose clock pin the flow's hold repair then left out of its extra
uncertainty. From R15 on, both clock pins of each SRAM take it, with a margin
of 0.06 ns (R14).

14 Speed grade of 133 MHz
=========================

14.1 Grade
----------

Release 1.2 adds a faster grade of the same block. The grade is release 1.1's
function, the RTL with the patch of ECO 1, implemented afresh from synthesis at
both levels with ``clk`` at 7.5 ns (133.3 MHz). It is a drop-in replacement for
release 1.1, with the same die and lane outlines, pins, pin order, keep-out,
power grid and taps. Release 1.1 at 120 MHz stays as it is and builds
unchanged.

The grade has sign-off configurations of its own, ``signoff/fse_lane_133.toml``
and ``signoff/fse_top_133.toml``, and builds in ``build/fse_lane_133`` and
``build/fse_top_133``. Each configuration freezes the ports, pins, pin order and
outline against release 1.1's final DEF of the same level. Everything inside
the outline is implemented again.

14.2 Targets
------------

The grade's targets are listed below against release 1.1's. Only the core
period and its setup uncertainty change.

================================================  ========================  ==============
Target                                            120 MHz (release 1.1)     133 MHz grade
================================================  ========================  ==============
``clk`` period                                    8.333 ns                  7.5 ns
``clk`` setup uncertainty                         0.25 ns                   0.225 ns
``hclk``, ``tck`` and scan shift periods          12.5, 50 and 40 ns        unchanged
hold uncertainty                                  50 ps                     unchanged
core clock insertion delay, flat                  at most 5.1 ns            unchanged
core clock skew, flat                             at most 0.7 ns            unchanged
utilization, lane and top                         52%                       unchanged
channels between the lanes                        at most 50 um             unchanged
static IR drop per rail, at 1.25 times the        2%                        unchanged
power-virus power
power-virus power, against the sustained          at least 1.3 times        unchanged
workload
drain                                             at most 1,700 cycles      unchanged
samples                                           at most 2,000 cycles      unchanged
                                                  per 1,000
================================================  ========================  ==============

The setup uncertainty is 3% of the period, which is 0.225 ns at 7.5 ns. At
8.333 ns the product is 0.24999 ns, and the constraints keep release 1.1's
literal 0.25 ns.

14.3 Port budgets and bounds
----------------------------

The pin budgets of the Interface Specification, section 2.2, stay the same in
ns (camera streams 3.3 ns, result stream 4.6 ns, AHB-Lite 5.6 ns on ``hclk``).
The core therefore keeps less of the period behind the pins, as listed below.

==================  ======  ==========  ================  ================
Pins                Clock   Budget      Left to the core  Left to the core
                                        at 120 MHz        at 133 MHz
==================  ======  ==========  ================  ================
camera streams      clk     3.3 ns      5.033 ns          4.2 ns
result stream       clk     4.6 ns      3.733 ns          2.9 ns
AHB-Lite            hclk    5.6 ns      6.9 ns            6.9 ns
==================  ======  ==========  ================  ================

The lane's ports keep the rule of section 8.2, an input and an output delay of
60% of the period on every port. That is 4.5 ns at 7.5 ns, against 5.0 ns at
120 MHz, and 24 ns in scan shift as before. Every lane port stays registered
inside the lane.

The bounds below are a core period or a share of a period, and follow the
grade's period.

=================================================  ======================  ========  ========
Bound                                              Rule                    120 MHz   133 MHz
=================================================  ======================  ========  ========
maximum delay of every clock-domain crossing,      one core period         8.333 ns  7.5 ns
functional mode
``rst_n`` at both levels, functional mode          one core period         8.333 ns  7.5 ns
the lanes' reset inputs at the top, functional     one core period         8.333 ns  7.5 ns
mode
the lane's ``rst_n`` in scan shift                 one functional period   8.333 ns  7.5 ns
top scan ports of the core chains, functional      10% of the chain's      0.833 ns  0.75 ns
mode                                               clock
=================================================  ======================  ========  ========

The constraints take the core period and its setup uncertainty from the
environment variables ``CORE_PERIOD_NS`` and ``CORE_SETUP_UNCERTAINTY_NS``,
which the grade's sign-off configurations and builds set to 7.5 and 0.225 ns.
Where they are not set, the constraints use release 1.1's literal 8.333 and
0.25 ns, and release 1.1's timing is unchanged. The grade's design files give
the bench's ``+period_ns`` and the power workload the same 7.5 ns, and the
memory BIST on the routed netlists and ``make power-ratio`` run at it too.

14.4 SRAM read path
-------------------

The 512x64 macro's clock-to-output is 6.42 ns in its slow Liberty at a light
load, and 6.76 ns on the read path with the 5% late derate. R03 read +0.99 ns
on this path at 8.333 ns with ideal clocks, which leaves about 0.33 ns to the
capture side. The budget at both periods is given below, at the slow corner
with the macro and its capture registers clocked together.

=========================================  ================  ================
Part of the path                           8.333 ns          7.5 ns
=========================================  ================  ================
clock-to-output with the late derate       6.76 ns           6.76 ns
setup uncertainty                          0.25 ns           0.225 ns
capture side                               about 0.33 ns     about 0.33 ns
slack                                      +0.99 ns (R03)    about +0.18 ns
=========================================  ================  ================

The first run of the grade put the SRAM clock pins 0.10 ns behind their
capture registers, and the path read +0.13 ns (R31). The grade therefore clocks
its SRAMs ahead of their capture registers, within a share of the skew limit.

14.5 Clock skew
---------------

In release 1.1, R29's flat clock put every SRAM clock pin inside the 2.193 to
2.515 ns spread of all sinks (skew 0.322 ns), so the macros were at most
0.32 ns early.

The flat skew limit of 0.7 ns counts every sink, the SRAM clock pins included.
The grade shares it as below, and the flat figures of R32 (slow corner,
sign-off parasitics of both levels) stand beside each share.

==================================================  ==========  ==========
Share of the skew                                   Limit       R32
==================================================  ==========  ==========
spread of the registers of both levels              0.40 ns     0.240 ns
SRAM clock advance ahead of the earliest register   0.30 ns     0.110 ns
useful skew on the state units                      0 ns        none used
skew over every sink                                0.70 ns     0.350 ns
==================================================  ==========  ==========

The grade's lane clocks its SRAMs 0.25 ns ahead of the registers. The advance
is a setting of the grade's lane flow, given to the clock tree as a negative
latency on the SRAM clock pins, which the tree builds as skew. The arrivals at
the slow corner are listed below, at the lane alone and flat across both
levels.

==========================================  ======  ================  ====
Sinks                                       Scope   Arrival, ns       Run
==========================================  ======  ================  ====
SRAM clock pins                             lane    1.128 to 1.168    R31
capture registers of the read path          lane    1.348 to 1.394    R31
top registers                               flat    2.196 to 2.436    R32
lane registers                              flat    2.262 to 2.373    R32
SRAM clock pins                             flat    2.086 to 2.200    R32
==========================================  ======  ================  ====

Flat, the insertion delay is 2.436 ns and the skew 0.350 ns at the slow corner,
and 1.073 ns and 0.230 ns at the fast corner (R32), against the limits of
5.1 ns and 0.7 ns. ``make flat-timing`` measures insertion and skew over every
sink, lists each group's spread, and holds the insertion delay, the skew, the
registers' spread and the SRAMs' lead on the earliest register to the limits
above.

An SRAM clocked early loses the same time at its inputs, and the slow Liberty
gives ``A_MEN`` a setup of up to 0.97 ns. The inputs are therefore checked at
the chosen advance. At the lane's sign-off layout they keep the setup slack
below (R31).

==============  ============
SRAM input      Setup slack
==============  ============
``A_MEN``       +2.62 ns
``A_BIST_MEN``  +2.20 ns
``A_DIN``       +2.72 ns
``A_ADDR``      +3.72 ns
==============  ============

14.6 State units
----------------

At 120 MHz the worst flat path, from ``issue_step`` to ``candidate`` inside
``u_viterbi``, had +0.863 ns fill-free and +0.591 ns with metal fill (R27).
Fill cost the lane's state units about 0.27 ns, and on that layout at 7.5 ns
the path would keep about +0.06 ns fill-free and -0.21 ns with fill. The
sign-off timing is fill-free, so the grade's lane flow repairs setup to margins
that are wider by about the fill's cost, as listed below.

======================  ==========  ==========
Stage                   120 MHz     133 MHz
======================  ==========  ==========
placement               0.3 ns      0.6 ns
after the clock tree    0.2 ns      0.5 ns
global route            0.1 ns      0.4 ns
======================  ==========  ==========

The cost-image banks and the traceback SRAM keep R03's arrangement
(section 10.3). R02's cluster of the state units between the banks and the
traceback SRAM failed at global route. The slacks of the state units and of
the read path on the grade's layouts are listed below, at the slow corner.

============================================  ================================  ==========  ====
Path                                          Scope                             Slack       Run
============================================  ================================  ==========  ====
``issue_step`` to ``candidate``               lane, final stage, fill-free      +0.50 ns    R31
``issue_step[1]`` to ``candidate[4][14]``,    flat, with both levels' fill      +0.239 ns   R32
third state unit of ``u_viterbi``
512x64 read path                              flat, with both levels' fill      +0.268 ns   R32
============================================  ================================  ==========  ====

14.7 Timing with fill
---------------------

The grade's own target is a flat setup and hold slack of at least zero with
both levels' metal fill, in both modes at the slow and fast corners.
``make fill-timing`` measures it on the grade's builds, and the figures of R32
are listed below.

===============================================  ==========  ==========
Check                                            No fill     Fill
===============================================  ==========  ==========
setup, flat, slow corner                         +0.276 ns   +0.239 ns
hold, flat, fast corner                          +0.032 ns   +0.039 ns
setup, top on the lane's views, slow corner      +0.624 ns   +0.513 ns
===============================================  ==========  ==========

14.8 Cycles and power
---------------------

The RTL is unchanged, so the cycle budgets of section 13 hold in cycles. The
column step is that of section 7.5, and the bench at ``+period_ns=7.5``
measures a drain of 1,623 cycles against 1,700 and 1,998 cycles per 1,000
samples against 2,000. Dynamic power rises with the clock, by about 11%
(8.333 / 7.5).

15 Spare cells
==============

15.1 Release
------------

Releases 1.1 and 1.2 hold no spare cell, so any change to their logic needs a
new set of base-layer masks. Release 1.3 is the next base revision of both
grades. It is release 1.1's function, the RTL with the patch of ECO 1,
implemented afresh from synthesis at 120 MHz and at 133 MHz with spare cells
placed in both levels, so that a later fix can be made on the metal and via
layers alone. Both revisions are drop-in replacements for release 1.1, with its
outlines, pins, pin order, keep-out, power grid and taps, and the function is
unchanged.

Every target of release 1.1 holds at the 120 MHz revision and every target of
release 1.2 at the 133 MHz revision, the flat timing with fill, the skew shares,
IR drop, power ratio, scan shift, the four-state check and the BIST on the
routed netlists included. Releases 1.1 and 1.2 build unchanged. The revision's
configurations and build folders are listed below.

======  ====================================  ========================================
Level   120 MHz                               133 MHz
======  ====================================  ========================================
lane    ``signoff/fse_lane_spare.toml``,      ``signoff/fse_lane_spare_133.toml``,
        ``build/fse_lane_spare``              ``build/fse_lane_spare_133``
top     ``signoff/fse_top_spare.toml``,       ``signoff/fse_top_spare_133.toml``,
        ``build/fse_top_spare``               ``build/fse_top_spare_133``
======  ====================================  ========================================

Each configuration includes the locked limits of its own name, which are release
1.1's at 120 MHz and release 1.2's at 133 MHz. Its ``[frozen]`` table keeps the
ports, pins, pin order and outline of release 1.1's final DEF of the same level
and nothing else, since everything inside the outline is implemented again.
``make spare`` and ``make spare-133`` build the two pairs. Each level's flow has
one stage more than release 1.1's, the spare stage, between the floorplan and
the scan swap.

15.2 Cluster
------------

A cluster holds the cells that a small logic fix needs: two flip-flops with
asynchronous reset, inverters, a buffer, NAND, NOR, XOR, multiplexer and
AND-OR-invert gates, and tie cells of its own. Every cell of cluster k is named
``spare_c<k>_<role>``. The cells are listed below with their widths in the kit's
LEF, at a row height of 3.78 um.

================  ======================================  =====  =====  ==========
Roles             Cell                                    Drive  Row    Width, um
================  ======================================  =====  =====  ==========
flop0, flop1      ``sg13g2_dfrbp_1``,                     X1     lower  18.24 each
                  ``sg13g2_sdfrbp_1`` after the scan
                  swap
tiehi             ``sg13g2_tiehi``                               lower  1.92
tielo0            ``sg13g2_tielo``                               lower  1.92
inv0, inv1        ``sg13g2_inv_2``                        X2     upper  1.92 each
buf0              ``sg13g2_buf_4``                        X4     upper  3.84
nand2_0, nand2_1  ``sg13g2_nand2_1``                      X1     upper  1.92 each
nor2_0, nor2_1    ``sg13g2_nor2_1``                       X1     upper  1.92 each
nand3_0           ``sg13g2_nand3_1``                      X1     upper  2.40
xor2_0            ``sg13g2_xor2_1``                       X1     upper  3.84
mux2_0            ``sg13g2_mux2_1``                       X1     upper  4.80
a21oi_0           ``sg13g2_a21oi_1``                      X1     upper  2.40
o21ai_0           ``sg13g2_o21ai_1``                      X1     upper  2.40
tielo1 to tielo3  ``sg13g2_tielo``                               upper  1.92 each
================  ======================================  =====  =====  ==========

The cells abut in two rows. The lower row holds ``flop0``, ``tiehi``, ``tielo0``
and ``flop1`` in that order and is 40.32 um long. The upper row holds the other
fifteen cells, each tie near the gates it holds, and is 36.96 um long. A cluster
therefore takes 40.32 x 7.56 um, and its 19 cells take 292.12 um2 after the scan
swap (259.46 um2 as placed, with the plain flip-flops). The flip-flops are
placed at the width of their scan twins, so the swap moves no cell.

The library's fanout limit of 8 (``default_max_fanout`` in its Liberty) holds
for tie outputs too. A cluster ties 27 inputs low and 2 high, so it has four
``tielo`` cells with at most 8 loads each, connected as below.

========  ==================  ==============================================  =====
Tie       Net                 Inputs                                          Loads
========  ==================  ==============================================  =====
tiehi     ``spare_c<k>_hi``   RESET_B of flop0 and flop1                      2
tielo0    ``spare_c<k>_lo0``  D of flop0 and flop1, A of inv0, inv1 and       8
                              buf0, A, B and C of nand3_0
tielo1    ``spare_c<k>_lo1``  A and B of nand2_0, nand2_1, nor2_0 and nor2_1  8
tielo2    ``spare_c<k>_lo2``  A and B of xor2_0, A0, A1 and S of mux2_0, A1,  8
                              A2 and B1 of a21oi_0
tielo3    ``spare_c<k>_lo3``  A1, A2 and B1 of o21ai_0                        3
========  ==================  ==============================================  =====

15.3 Gate group
---------------

The state units' paths keep the least margin in the design, +0.239 ns with both
levels' fill at 133 MHz (R32, section 14.6), and a gate taken from a cluster up
to 200 um away would cost more than that (section 15.5). The state units
therefore get gate groups of their own, each one row of six cells without
flip-flops, all at two or four times drive. Every cell of group k is named
``spare_g<k>_<role>``. The cells are listed below.

========  ==================  =====  ==========
Role      Cell                Drive  Width, um
========  ==================  =====  ==========
inv0      ``sg13g2_inv_2``    X2     1.92
nand2_0   ``sg13g2_nand2_2``  X2     2.88
tielo0    ``sg13g2_tielo``           1.92
nor2_0    ``sg13g2_nor2_2``   X2     2.88
inv1      ``sg13g2_inv_4``    X4     2.88
buf0      ``sg13g2_buf_4``    X4     3.84
========  ==================  =====  ==========

The cells abut in the order listed. A group takes 16.32 x 3.78 um and 61.69 um2,
and its ``tielo`` holds all seven inputs on the net ``spare_g<k>_lo0``.

15.4 Spare area
---------------

The spares of each level take 1 to 3% of the area of its functional standard
cells at placement, with the spares and tap cells left out. Fewer would leave
too few gates for a fix, and more would move the utilization away from its
target. The placed layouts of R29 and R34 give the limits below.

=====  ==================  ====================  ==================================
Level  Functional cells    1 to 3%               Clusters of 292.12 um2
=====  ==================  ====================  ==================================
lane   about 447,000 um2   4,470 to 13,410 um2   16 to 45, less one for every 4.7
                                                 gate groups
top    about 103,000 um2   1,030 to 3,090 um2    4 to 10
=====  ==================  ====================  ==================================

The utilization target of 52% (section 10.1) counts the function's cells alone,
and the floorplan check reports the utilization with the spares beside it. The
cell counts of section 10.1 and the ``cells`` ceiling are likewise the
function's alone, and the spares never bring a count nearer its estimate. The
spare stage prints its own share against the synthesized cells, before the scan
swap and repair, which reads higher than the share at placement
(3.36% of the 120 MHz lane's 362,871 um2 of synthesized cells, R36). The limits hold at placement.
The spares as placed are listed below, with the utilization of section 10.1 at
placement, by the floorplan check (R36; the release run R38 rebuilt the same
layouts).

=============  ==========  ==========  =================  ==========  =============  =============
Level          Clusters    Gate        Spare area         Share       Utilization,   Utilization,
                           groups                                     function       with spares
=============  ==========  ==========  =================  ==========  =============  =============
lane, 120 MHz  28          65          12,189 um2         2.70%       53.2%          54.0%
lane, 133 MHz  28          65          12,189 um2         2.70%       53.3%          54.1%
top, 120 MHz   9           none        2,629 um2          2.54%       50.6%          51.1%
top, 133 MHz   9           none        2,629 um2          2.53%       50.7%          51.2%
=============  ==========  ==========  =================  ==========  =============  =============

15.5 Coverage
-------------

Every functional flip-flop has its centre within 200 um in the lane and 300 um
at the top, Manhattan, of the bounding box of the nearest cluster. Every
state-unit flip-flop (an instance within ``u_viterbi.g_unit[*]``) also has its
centre within 80 um of the nearest gate group. A fix's wire to its spare grows
with this distance and the number of spares falls with it, so each distance is
set from its level's geometry.

The lane is 1,510.56 x 1,096.20 um. Its SRAMs and their 40 um halos fill the
core's west 829.28 um apart from the two bands between them, so its logic lies
in the three areas below, in lane coordinates.

=============  ============================================  ==================
Area           Extent, um                                    Size, um
=============  ============================================  ==================
logic column   x 829.28 to 1,505.76 over the core's full     676.48 x 1,088.64
               height, round the hole and its halo
cost band      x 4.80 to 829.28, y 658.48 to 859.64          824.48 x 201.16
port band      x 4.80 to 829.28, y 3.78 to 224.60            824.48 x 220.82
=============  ============================================  ==================

Both bands are about 200 um high. A cluster on a band's centre line is about
95 um (cost band) and 105 um (port band) from the registers in the band's outer
rows, so a reach of 200 um leaves it about 100 um along the band on each side,
and four clusters on the centre line serve each band. A much smaller reach would
need a second line in each band. In the logic column a cluster reaches a diamond
of at most 2 x 200 x 200 = 80,000 um2, so its 688,000 um2 of rows round the hole
need at least nine clusters, and more at its edges. The lane thus needs about 20
clusters, which the limits of section 15.4 allow beside the gate groups. At
200 um a fix draws up to about 400 um of wire, about 74 fF with its load, on
which an X1 NAND2 takes about 0.6 ns more than next to its path (Design Review,
SP-2) and the cluster's X4 buffer about 0.12 ns more.

The top's cells stand in the band, 150 um high along the core's 3,071.04 um, and
in the region of 400 x 49.945 um at the horizontal channel's west mouth,
1,096.2 um above the band. A cluster at the band's mid-height is about 69 um
from the registers in its outer rows. At 300 um it then reaches about 230 um
along the band on each side, so about seven clusters serve the band and one the
mouth. Three of the band's clusters stand where the AHB bridge, the register
file and the TAP are, which takes one more (section 15.7), so the top holds
nine of the ten that its limit allows. At 200 um the band would
need eleven and the top twelve, over that limit. A fix at the full reach drives
about 600 um of wire, about 110 fF, which the cluster's X4 buffer drives in
about 0.18 ns more than a short one. The slices of cameras 0 and 1, with their
124 registers, stand at the mouth out of reach of any cluster in the band, so
the mouth takes a cluster of its own and is the one channel site that does
(Design Review, SP-4).

The gate groups' distance is set by the state units' margin. A fix from a gate
80 um away draws about 160 um of wire, about 31 fF with its load. An X1 NAND2
then adds about 0.24 ns, its slower edge at the next cell included, which is the
whole margin. At the same distance the groups' X2 NAND2 and NOR2 add about 0.13
and 0.16 ns, and their X4 inverter and buffer about 0.05 ns. The groups
therefore hold X2 and X4 cells only, and one stands within 80 um of every
state-unit flip-flop. The delays of this section are estimates from the slow
Liberty for an input slew of 0.1 ns and a wire of 0.18 fF/um, as in finding
SP-2 (400 um and its load about 74 fF).

The spare stage samples the rows of each region at points a step apart along
every second row, and chooses sites that reach every sample within a distance
somewhat below the rule's. A register lies at most half a step along its row
and one row across from a sample, so the stage's reach plus that offset stays
within the rule, as listed below. Rows where no spare may stand but registers
can, under the lane's signal pins and in the band at the foot of the vertical
channel, are sampled like any other (R36).

================  ========  ==================================  =========  ==========  =======
Spares            Rule, um  Samples                             Reach, um  Offset, um  Sum, um
================  ========  ==================================  =========  ==========  =======
lane clusters     200       every 10 um along every second row  191        5 + 3.78    199.78
lane gate groups  80        every 8 um along every second row   72         4 + 3.78    79.78
top clusters      300       every 10 um along every second row  290        5 + 3.78    298.78
================  ========  ==================================  =========  ==========  =======

The floorplan check measures every register's distance on the placed layout.
The worst distances that it measured are listed below (R36).

=============  ================================  ========================================
Level          Worst flip-flop, from a cluster   Worst state-unit flip-flop, from a group
=============  ================================  ========================================
lane, 120 MHz  196.8 um                          73.6 um
lane, 133 MHz  197.4 um                          74.8 um
top, 120 MHz   283.5 um                          no groups
top, 133 MHz   283.5 um                          no groups
=============  ================================  ========================================

15.6 Connection
---------------

Spares join the netlist in the spare stage, before the scan swap, so every later
stage handles their flip-flops like the function's. Each spare flip-flop is
placed as a plain ``sg13g2_dfrbp_1`` with its clock pin on the clock net listed
below for its cluster.

=====  ==============================================  =====
Level  Clusters                                        Clock
=====  ==============================================  =====
lane   every cluster                                   clk
top    the AHB bridge's and the register file's, both  hclk
       anchored (section 15.7)
top    the TAP's, anchored                             tck
top    every other cluster, the mouth's included       clk
=====  ==============================================  =====

The scan swap then makes each spare flip-flop an ``sg13g2_sdfrbp_1`` of the same
name and place, with ``scan_en`` on its scan enable. The stitch puts it on a
chain of its own clock, its Q driving the next flip-flop's scan input or a
``scan_out`` port, and the clock tree takes its clock pin as an ordinary sink. A
fix like ECO 1, with two flip-flops on ``hclk`` in the AHB bridge and one on
``clk`` in the register file, can therefore take them from the bridge's cluster
and from a ``clk`` cluster near the register file with no clock or scan rewiring
(Design Review, SP-3).

Every other input is tied within the cluster. Each flip-flop's RESET_B is held
high by the cluster's ``tiehi``, and every data and logic input, the flip-flops'
D included, is held low by one of its ``tielo`` cells (section 15.2). Outputs
are left open, apart from the flip-flops' Q, so no spare drives a functional
net.

Spares are fixed at their sites from the spare stage on. From the scan stitch
on, every spare cell and every tie net is marked don't-touch, so that no repair,
resize, buffering or tie sharing changes them. The clock tree stage alone
releases the flip-flops while it connects their clock pins to its leaves, and
marks them again once the tree is built. At the top, the flip-flops of the
cluster at the horizontal channel's mouth hang on the mouth branch of section
9.1 with the registers of the camera 0 and 1 slices, so that the band's tree
stays in the band.

15.7 Placement
--------------

The spare stage finds the SRAMs, the hole, the pins, the lanes and the channels
by query, chooses the sites and places every cluster and group before any
functional cell is placed, so the placer works round them. The regions follow
the data flow as below.

=====  ========================  ========  ================================================
Level  Region                    Spares    Logic in the region
=====  ========================  ========  ================================================
lane   logic column              clusters  state units, path costs, the rest of the forward
                                           pass, round the hole
lane   cost band                 clusters  the evaluator's read-modify-write, the forward
                                           pass's prefetch
lane   port band                 clusters  the traceback walk, the evaluator's front end,
                                           the column sequencer, the port registers
lane   state units' area         groups    the state units, across the logic column and the
                                           cost band's east end
top    band                      clusters  the AHB bridge and register file at the south
                                           pins, the BIST, the TAP, the result buffer's
                                           control, the profile access at the vertical
                                           channel's foot
top    horizontal channel's      clusters  the slices of cameras 0 and 1
       west mouth
=====  ========================  ========  ================================================

The state units' area runs from 270 um west of bank 1's east edge to 130 um
short of the core's east edge, and from 140 um below bank 1 to 70 um below the
north edge of bank 0, which is (519.28, 287.14) to (1,375.76, 1,020.98) um in
lane coordinates. The state-unit flip-flops of both grades' releases and of the
first spare layouts lay within x 525 to 1,364 um and y 312 to 1,009 um (R36).

No spare stands in the areas listed below. The floorplan check holds the same
areas without the stage's 10 um margins at the pins and the channel.

=====  ==========================================================================
Level  Keep-out
=====  ==========================================================================
lane   the hole with its 10 um halo
lane   every SRAM with its 40 um halo
lane   the strip under the signal pins, 10 um beyond the outer pins and 15 um up
       from the south edge, kept for the routes to the pins
top    the chip keep-out
top    every SRAM grown by 10 um at its sides and top, down to the core's south
       edge
top    the vertical channel with 10 um on each side, from the core's south edge
       to its north edge, the clock trunk's column at the channel's foot included
top    the horizontal channel beyond the first 400 um of its west mouth
=====  ==========================================================================

A site is a place on the site grid, every 9.6 um along a row, where the
footprint lies on whole rows in their own orientations, clear of every keep-out
and at least 4.8 um from another spare. At the top the stage first takes the
anchored sites below, each the free site nearest its anchor at the band's
mid-height.

==========  =====  ============================================================
Cluster     Clock  Anchor
==========  =====  ============================================================
bridge      hclk   the middle of the span of the AHB pins (``ahb_*``,
                   ``hclk``, ``hresetn``)
registers   hclk   40 um east of the road-profile SRAM's halo, at the register
                   file
tap         tck    40 um east of the clock trunk's column at the channel's foot
==========  =====  ============================================================

In the lane the stage then takes the site that reaches the most samples not yet
reached (section 15.5), until every sample of the region is reached. The top's
band and mouth are strips, which it sweeps from the west: of the sites that
reach the westmost sample not yet reached, it takes the one that leaves the
next such sample furthest east. At both levels it then drops any site that
later ones have made redundant, apart from the anchored ones. The clusters
that this cover adds take ``clk``. It gives few sites, though not a proven
least number (R36).

15.8 Metal-only fix
-------------------

A fix takes each cell it needs from the nearest cluster, or on a state-unit path
from the nearest gate group, by function and drive. A flip-flop comes from a
cluster on the clock of the logic that it joins. The spare-cell list of each
level gives every spare's cell, place, clock and ties (Integration Notes,
section 12).

A fix can change signal wires and vias from Metal1 up to the level's top signal
layer, Metal5 in the lane and TopMetal1 at the top, with the metal fill of the
changed layers drawn again. ECO 2 changes Metal1 to Metal4 and Via1 to Via3
alone and holds every layer above them, so fewer masks change (section 16.5).
The layers below Metal1 (wells, implants, Activ, GatPoly and Cont) stay as
released with every cell at its place, and so do TopMetal2 and the power grid.
No cell can be added or resized, so a stronger drive than one spare gives comes
from a stronger spare, such as a cluster's X4 buffer.

Each input that the fix uses is cut from its tie next to the pin. The tie nets
are short and run inside their cluster or group on the lowest layers
(Metal1 to Metal3; in the 120 MHz lane 155 of 205 tie nets reach Metal3, R36),
so the cut is a short piece of low metal. The flow routes signals on Metal2
and above, with Metal2 upright and Metal3 across, so a tie that holds gates
along its row takes a Metal3 segment, and the router has no layer limit for
single nets. The input is then connected to its new driver, the inputs that the
fix does not use stay tied, and a tie that loses every load stays in place.
ECO 2 routes the wiring of every changed net below Metal5 again, tie nets
included, in a separate session that holds the other wires and is capped at
Metal4 (section 16.6).

A spare flip-flop's clock pin is already on a leaf of its clock's tree, so the
tree and its skew stay as released. Its D is cut from its ``tielo`` and takes
the fix's data. Its RESET_B is held high by the cluster's ``tiehi`` until a fix
that needs a reset value cuts it and connects it to the reset of its domain. Its
scan path stays as stitched, so its chain keeps its order and length, and Q
takes the fix's loads beside the chain.

The fix is an ECO on the released database of its level and is signed off with a
configuration of its own. Its ``[frozen]`` table keeps the base layers (the same
cells in the same places, fill cells included), the clock tree, the ports, the
pins, the pin order and the outline against the released layout. Where a kept
item would count the new connections of the spares that the fix uses, the table
names them (``spare_*``) among its exceptions with a reason. The names of
section 15.2 are fixed for this purpose.

15.9 Checks
-----------

The checks that see the spares are listed below.

======================================  ==========================================================
Check                                   What it sees
======================================  ==========================================================
sign-off's equivalence checks, and the  the function with ``scan_en`` held at 0, in which no spare
equivalence proof in CI                 reaches an output or a functional register, so the spares
                                        are cells that drive nothing
sign-off's netlist and electrical       cells that drive nothing in the functional mode, with tied
checks                                  inputs, and ties of at most 8 loads
scan shift (``make scan-shift`` on      the spare flip-flops, which shift in the chains of their
each spare build)                       clocks like any other
floorplan check                         the spare rules below, on the placed layout
(``make spare-floorplan``)
flat timing (``make flat-timing``)      the spare flip-flops as clock sinks, counted in the
                                        insertion delay, the skew and the registers' spread
IR drop and power                       the leakage of every spare and the clock power of the
                                        flip-flops
======================================  ==========================================================

Any allowance that a sign-off check needs for the spares names ``spare_*`` with
its reason. If a sign-off check counts the spares against a bar, their
connection is changed, or the item stands with a ``tool:`` reason where the
command is wrong. No check is worked round. Release 1.3's configurations hold
no such allowance (R37).

The floorplan check holds a placed layout with spares to the rules below. It
reads the layout after placement and before the clock tree.

==========  ======================================================================
Rule        Held
==========  ======================================================================
names       every cell named ``spare_*`` is ``spare_c<k>_<role>`` or
            ``spare_g<k>_<role>`` with a role of section 15.2 or 15.3
content     each cluster holds exactly its 19 roles on their cells, a flip-flop as
            either its plain cell or its scan twin, and each group its 6
ties        every tied input is on a tie net of its own cluster or group, RESET_B
            on the ``tiehi`` and every other input on a ``tielo``, with at most 8
            loads a tie
outputs     no spare output is loaded, apart from a flip-flop's Q, which drives
            only scan inputs and ``scan_out`` ports
placement   every spare is fixed
area        the spares take 1 to 3% of the function's standard cells (section
            15.4), and the utilization is printed with and without them
coverage    the distances of section 15.5, with the worst flip-flop and its
            distance printed
keep-outs   no spare overlaps a keep-out of section 15.7
clocks      both flip-flops of a cluster trace to one clock port, have ``scan_en``
            on their scan enable, and stand on a chain of that clock
==========  ======================================================================

The check must fail on a top layout with a cluster moved into the vertical
channel (keep-outs) and on one with a cluster's NAND3 removed (content).
``scripts/spare_faults.py`` writes both layouts from a placed top and runs the
check on them. Both fail on their rule (R36). The spare flip-flops are in
the scan chains of section 12.1.

The lane's clusters add 56 flip-flops to the function's 4,631, about 1% more
clock sinks, and the top's 18 to its 1,072, and the combinational spares hold
still on their ties. Their own share of the power is therefore about 1%. Each
level was implemented afresh, though, and its tree and repairs differ from the
release's, so the power under the virus moved by up to 3% (27.83 and 118.14 mW
against 27.09 and 115.16 mW at 120 MHz, 30.70 and 130.62 mW against 30.59 and
129.94 mW at 133 MHz) and the IR drop at 1.25 times by up to 0.05 points of
VDD (R37).

16 Metal-only ECO 2
===================

16.1 Release
------------

Release 1.4 is release 1.3 at both grades with one metal-only fix, ECO 2. It
changes the rule by which the lane's sample evaluator takes a sample as valid,
and the value of the top's ID register. Both changes are made with release
1.3's spare cells on metal and via layers alone, so the base-layer masks of
both grades stay as released. Every cell keeps its type and place, and the
clock tree, the scan chains, the pins, the outline and the power grid are
release 1.3's.

Every target of release 1.3 holds at each grade: SIGNOFF PASS at the four ECO
levels, and the project's own checks of flat timing without and with fill, the
skew shares, IR drop, power ratio, scan shift, the four-state check and the
BIST on the routed netlists. The configurations and build folders of the ECO
levels are listed below.

======  ======================================  ==========================================
Level   120 MHz                                 133 MHz
======  ======================================  ==========================================
lane    ``signoff/fse_lane_eco2.toml``,         ``signoff/fse_lane_eco2_133.toml``,
        ``build/fse_lane_eco2``                 ``build/fse_lane_eco2_133``
top     ``signoff/fse_top_eco2.toml``,          ``signoff/fse_top_eco2_133.toml``,
        ``build/fse_top_eco2``                  ``build/fse_top_eco2_133``
======  ======================================  ==========================================

Each configuration includes the locked limits of its own name, which hold
release 1.3's limits of the same grade. Each level starts from release 1.3's
routed final database of the same level and grade, which make builds from
synthesis, and each ECO top takes the ECO lane of its grade. ``make eco2-120``
and ``make eco2-133`` build the two levels of a grade, and ``make eco2``
builds all four. Releases 1.1 to 1.3 must stay buildable with final DEFs
identical to R34's and R38's, which R43 checks.

ECO 2's changes to the RTL, the model and the benches are separate patches in
``eco/eco2/`` (``rtl.patch``, ``model.patch`` and ``tb.patch``).
``make eco2-src`` copies the RTL and benches of ECO 1's patched copy
(``build/eco/src``) and ``model/`` into ``build/eco2/src``, and applies ECO
2's patches there. ECO 1's rule names its three patches, so no patch of
ECO 2 reaches releases 1.1 to 1.3 (Design Review, EC-1). ``rtl/``, ECO 1's
patches, ``tb/`` and ``tests/cases/`` stay as they are.

16.2 Changes
------------

The two changes are listed below.

======  ==================  ============================================  ======================================
Level   Unit                RTL, from release 1.3 to release 1.4          Seen from outside
======  ==================  ============================================  ======================================
lane    sample evaluator    first-stage valid ``confidence != 0``         a sample of confidence 1 adds no cost
                            becomes ``confidence > 1``                    (Interface Specification, section 3.2)
top     register file       ``ID_VALUE`` takes revision 2 in bits [7:0]   ID reads release 1.4's value
                                                                          (Interface Specification, section 5.2)
======  ==================  ============================================  ======================================

The vehicle's stereo matcher gives confidence 1 to the samples that it
interpolates across occlusions, and these add ground cost at obstacle edges.
From release 1.4 such a sample is therefore invalid, under the rules of
sections 3.1, 4 and 7.2, and the weighting (c + 1) of a valid sample is
unchanged. All four lanes take the change, since they are one hardened block.
The new ID lets software tell the new rule from that of releases 1.0 to 1.3.

16.3 Changed cones
------------------

ECO 2's RTL is synthesized at the level's period, and that netlist is the ECO
level's ``files.synth``. ``scripts/eco2_cones.py`` compares it with release
1.3's synthesis of the same level and grade. Every input of a register, macro
or clock gate whose fan-in cone differs in structure between the two is a
candidate. Most candidates differ only in their reset logic or in names, so
each one is decided by an SMT solver (z3), which compares the cone of that
input in the released layout with ECO 2's synthesis. The candidates and the
inputs that change are listed below.

==============  ==================================  ==========================================
Level           Candidates                          Changed inputs
==============  ==================================  ==========================================
lane, 120 MHz   3,104                               ``u_sample_eval.s1_valid/D``
top, 120 MHz    578                                 ``u_ahb_regs.answer_rdata[0]/D`` and
                                                    ``u_ahb_regs.answer_rdata[1]/D``
lane, 133 MHz   2,258                               ``u_sample_eval.s1_valid/D``        
top, 133 MHz    605                                 ``u_ahb_regs.answer_rdata[0]/D`` and
                                                    ``u_ahb_regs.answer_rdata[1]/D``
==============  ==================================  ==========================================

16.4 Mends and spares
---------------------

Each changed cone is mended at one gate input of the released layout. The
search tries the edits below in order of cost:

1. the input tied to a constant by a spare tie cell,
2. the input moved to a net that the layout already has,
3. the input driven by a small function of the cone's nets, on up to three
   spare cells (NAND2, NOR2, XOR2 and inverters).

The spares are chosen nearest the gate input among the free spares of the
clusters and gate groups, and among edits of equal cell count the nearest
spares win. Every input that the edit reaches is then proved by the solver
against ECO 2's synthesis. A counterexample is added to the search's patterns,
and the search is repeated.

In the 120 MHz lane the evaluator's test ``confidence != 0`` is the inverse of
the released NOR4 ``_25880_`` of the four confidence bits. Its input A carries
bit 0. With A tied low the gate sees bits 3 to 1 alone, so the valid is true
when these are not all zero, which is ``confidence > 1``. The tie is
``spare_c2_tielo3``, and no logic spare is used.

At the top each changed bit of the read data is mended at one gate input by a
function on spares of cluster 1, the cluster by the register file. The
functions that drive the gate inputs are given below.

::

    120 MHz  _4678_ (NAND3) input B      nand2(inv(_2086_), nor2(_2074_, _2072_))     answer_rdata[0]
    120 MHz  _4682_ (inverter) input A   xor2(inv(_2097_), nand2(_2084_, _2072_))     answer_rdata[1]
    133 MHz  _4701_ (NOR2B) input A      xor2(_2124_, _0498_)                         answer_rdata[0]
    133 MHz  _4719_ (A221OI) input C1    nand2(inv(_2142_), nand2(_0499_, _0498_))    answer_rdata[1]

Each gate of a function takes the nearest free spare to the spare or gate
that it drives. In the 133 MHz lane the same NOR4 input is tied, at gate
``_27404_``. The spares used and their distances from the gate input are
listed below.

=============  ==================  ==============================================  ==================
Level          Gate input          Spares                                          Distance, um
=============  ==================  ==============================================  ==================
lane, 120 MHz  ``_25880_`` A       ``spare_c2_tielo3``                             99.1
top, 120 MHz   ``_4678_`` B        ``spare_c1_nand2_1``, ``spare_c1_inv1``,        77.2, 89.2, 75.2
                                   ``spare_c1_nor2_0``
top, 120 MHz   ``_4682_`` A        ``spare_c1_xor2_0``, ``spare_c1_inv0``,         124.1, 144.7, 134.6
                                   ``spare_c1_nand2_0``
lane, 133 MHz  ``_27404_`` A       ``spare_c2_tielo3``                             82.0
top, 133 MHz   ``_4701_`` A        ``spare_c1_xor2_0``                             119.8
top, 133 MHz   ``_4719_`` C1       ``spare_c1_nand2_1``, ``spare_c1_inv1``,        198.6, 210.6, 202.4
                                   ``spare_c1_nand2_0``
=============  ==================  ==============================================  ==================

No released gate is left without a load at any level, so no released gate
becomes a spare. Both grades take the same patch of the RTL,
and their edits differ with each grade's layout.

16.5 Layers and masks
---------------------

Each ECO configuration's ``[frozen]`` table holds the layout to release 1.3's
final DEF of the same level and grade. It keeps the ports, pins, pin order,
outline, base layers and clock tree, and every shape on the held layers above
Metal4 (Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2). It names no
exception for the spares. The goals beside it are listed below.

=================  ============================================================
Goal               Limit
=================  ============================================================
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      the number of nets that the patch changes (section 16.6)
=================  ============================================================

The masks that change are therefore at most those of Metal1 to Metal4 and
Via1 to Via3, at each level and in the merged chip GDS of each grade. The
metal fill is drawn again over the whole layout from release 1.3's fill plan,
so the fill moves only on the changed layers, where their wires changed. The
mask list (``scripts/mask_list.py``) counts, for each GDS layer, the shapes
that differ between release 1.3's and release 1.4's merged chip GDS of the
grade, and fails on any change to a base layer or a held layer. Its counts are
given in the Integration Notes, section 13.2.

16.6 ECO stage
--------------

The ECO stage is one set of scripts for both levels and grades, driven by
``eco2.mk``. Its steps after ECO 2's synthesis are listed below.

====  ==========================  ===============================================================
Step  Script                      Work
====  ==========================  ===============================================================
1     ``scripts/eco2_cones.py``   candidates, proofs and mends of sections 16.3 and 16.4, written
                                  as an edit list and the report ``eco2_cones.json``
2     ``flow/eco2/netlist.tcl``   the edits made on release 1.3's final database, written as the
                                  patched DEF
3     ``flow/eco2/route.tcl``     the changed nets routed in a scratch session
4     ``scripts/eco2_splice.py``  the changed nets' new wiring and their statements on the held
                                  layers put into the patched DEF, with the report
                                  ``eco2_nets.json``
5     ``flow/eco2/load.tcl``      the spliced DEF read back as the level's stage before its final
                                  one, ``11_fill`` in the lane and ``10_filler`` at the top
====  ==========================  ===============================================================

The level's final stage, the GDS merge, the metal fill and the views then
follow as in release 1.3.

Release 1.3 holds every spare cell and tie net don't-touch from the scan stitch
on (section 15.6). The netlist step frees only the spares that the edits use,
the tie cells used and the tie nets whose pins change, and the other spares
stay held (Design Review, EC-4). It cuts each used spare input from its tie
and connects the patch. It stops if a changed net has other than one driver or
a spare input is left open.

On a routed database the router moves neighbouring wires and clock trunks
whatever their wire type, and it cannot lower the top routing layer there
(Design Review, EC-3). The route step therefore reads the patched DEF into a
separate session and makes every other net special wiring with its shapes
unchanged. Each changed net keeps its shapes on the held layers, and a pin
over the Metal4 enclosure of each of its held Via4 joins the new wiring to
them. The rest of the net is routed again with the routing capped at Metal4.
The stage stops unless the router leaves no marker and the antenna check finds
no fault. An antenna diode would be a new cell, so the flow's antenna repair is
not run. The stage has no jumper step of its own: a broken rule stops it, and
would be mended by a jumper on Metal2 to Metal4 next to the gate. No changed
net broke the rule at any level.

The lane's changed nets at 120 MHz are listed below. Its final DEF differs from
release 1.3's in these two nets alone.

==============================  =================================  ==========================  ==============
Net                             Change                             Layers                      Length, um
==============================  =================================  ==========================  ==============
``u_col_seq.sample_data[0]``    loses the load of ``_25880_`` A    Metal5 and two Via4 held,   316.8 to 436.2
                                                                   Metal1 to Metal4 routed
                                                                   again
``spare_c2_lo3``                gains ``_25880_`` A as a load      Metal1 to Metal4 routed     2.8 to 102.4
                                                                   again
==============================  =================================  ==========================  ==============

At 120 MHz the top's edits route 14 nets again, all on Metal1 to Metal4.
At 133 MHz the lane routes 2 nets again and the top 11. The 133 MHz lane's
``u_col_seq.sample_data[0]`` has no shape above Metal4, so it is routed again
whole.

16.7 Timing
-----------

No cell is added or resized and the clock tree is not touched, so a changed
path's slack follows from the spare's drive and its distance. The flat timing
of both levels, without and with both levels' metal fill, times the inputs
that the changed nets reach in release 1.3 and in release 1.4, and the paths
through the patch's own gates in release 1.4 (``make eco2-before``, ``make
eco2-fill-timing``, ``make eco2-path-table``). The worst slack into the
changed registers, over every lane for ``s1_valid``, is listed below, setup at
the slow corner and hold at the fast corner (R41).

=======  =====  =====  =====================  =====================  =====================  ===========
Grade    Check  Fill   ``s1_valid``           ``answer_rdata[0]``    ``answer_rdata[1]``    Through the
                       1.3 to 1.4, ns         1.3 to 1.4, ns         1.3 to 1.4, ns         patch, ns
=======  =====  =====  =====================  =====================  =====================  ===========
120 MHz  setup  none   +3.941 to +3.940       +3.628 to +3.634       +3.526 to +3.526       +3.873
120 MHz  setup  both   +3.552 to +3.552       +3.504 to +3.509       +3.402 to +3.403       +3.769
120 MHz  hold   none   +0.358 to +0.358       +0.265 to +0.264       +0.281 to +0.281       +0.453
120 MHz  hold   both   +0.418 to +0.417       +0.270 to +0.269       +0.320 to +0.326       +0.484
133 MHz  setup  none   +3.185 to +3.184       +3.927 to +3.882       +3.994 to +3.393       +3.393
133 MHz  setup  both   +2.843 to +2.842       +3.708 to +3.658       +3.650 to +3.159       +3.159
133 MHz  hold   none   +0.340 to +0.340       +0.243 to +0.243       +0.312 to +0.345       +0.405
133 MHz  hold   both   +0.377 to +0.377       +0.253 to +0.252       +0.322 to +0.380       +0.453
=======  =====  =====  =====================  =====================  =====================  ===========

The 133 MHz top's ``answer_rdata[1]`` loses 0.6 ns, since its patch of three
spares stands about 200 um from the gate that it drives, and keeps more than
3 ns. Every other changed path moves by less than 0.05 ns. The worst slack of
every input that the changed nets reach is +2.370 ns (120 MHz) and +1.947 ns
(133 MHz) for setup with fill, and +0.200 ns and +0.204 ns for hold, and the
levels' worst slack is release 1.3's.

16.8 Test
---------

ECO 2's cases stand in ``build/eco2/cases``, since the locked ``tests/cases``
holds release 1.3's records (Design Review, EC-2). ``make eco2-cases`` writes
them with ECO 2's model (``gen_cases.py --out``), the ECO levels' design files
name the folder as the bench's data, and ECO 2's bench takes it as its
default case folder. A ``+cases=`` argument would rename every run, and the
locked power workload names the run ``test=virus``.

Every earlier case is written again, with its stimulus byte for byte that of
``tests/cases`` and its records from the new rule. Of the earlier cases'
expect files, 22 change: random1/p2, random2/p1, random2/p2, and reset_core p4
to p21 and p23.
The profile case holds confidence 1 samples too, but its records do not
change.

The new cases are phases p3 and p4 of the random1 run, since the bench allows
twelve runs at most. Each camera holds one case, as listed below.

=====  ======  ====================================================================
Phase  Camera  Confidence 1 samples
=====  ======  ====================================================================
p3     0       alone in a bin
p3     1       in a bin with valid samples
p3     2       at every row's ``tlast``
p3     3       in the frame's last row
p4     0       consecutive samples on one entry, which meet the pending write that
               the evaluator forwards, at COL_SHIFT 3
p4     1       the same at COL_SHIFT 2
p4     2       a whole frame of them, then a mixed frame
p4     3       a whole frame of them at COL_SHIFT 1
=====  ======  ====================================================================

The generator stops if a camera's records in either phase are those of release
1.3's rule, so each new case tells the two rules apart. The new cases must
fail on release 1.3's routed netlists and pass on release 1.4's, and R41 runs
them on both.

The main bench, the four-state check's bench and the ECO 1 unit bench of the
AHB handshake (``tb/unit/fse_ahb_reset_tb.sv``) read ID at release 1.4's value.
A new unit bench of the evaluator, ``tb/unit/fse_sample_eval_tb.sv``, checks
every cost-image access against release 1.3's or release 1.4's rule, chosen by
``+rule=``. ``make eco2-unit`` runs it on ECO 2's RTL under release 1.4's rule,
and on release 1.3's RTL, which must pass release 1.3's rule and fail release
1.4's on an access check.

Coverage and mutants run on ECO 2's RTL with its bench. CI runs them on the ECO
levels' configurations in place of release 1.3's, which R38 signed off, so that
it stays within 20 minutes (Design Review, EC-5).

16.9 Checks
-----------

The checks that see the change are listed below.

=====================================  ==============================================================
Check                                  What it sees
=====================================  ==============================================================
sign-off's bench and gate simulation   ECO 2's cases on ECO 2's RTL, on its synthesized netlist
                                       (``files.synth``) and on the final netlist
sign-off's coverage and mutants        ECO 2's RTL with ECO 2's bench
sign-off's equivalence                 the final netlist against ECO 2's synthesis
sign-off's ``frozen`` check            ports, pins, pin order, outline, base layers, clock tree and
                                       held layers against release 1.3's final DEF
sign-off's goals                       cells added, removed, resized and moved, and nets rerouted
mask list                              the changed shapes of each GDS layer between release 1.3's
                                       and release 1.4's merged chip GDS, none allowed on a base or
                                       held layer
own checks of release 1.3              flat timing without and with fill, skew shares, IR drop,
                                       power ratio, scan shift, the four-state check and the BIST
                                       on the routed netlists of release 1.4
``make eco2-unit``                     the evaluator's cost-image accesses under each rule
=====================================  ==============================================================

17 Metal-only ECO 3
===================

17.1 Release
------------

Release 1.5 is release 1.4 at both grades with one metal-only fix of the top,
ECO 3. It changes how the AHB bridge and the BIST controller take the other
domain's reset (section 9.2). The fix is made with release 1.3's spare cells on
metal and via layers alone, so the base-layer masks of both grades stay as
released. The lanes are release 1.4's ``fse_lane_eco2`` and
``fse_lane_eco2_133``, unchanged. Every cell of the top keeps its type and
place, and the clock tree, the scan chains, the pins, the outline and the power
grid are release 1.4's.

Release 1.5 must meet every target of release 1.4 at each grade. The
configurations and build folders of the two tops are listed below.

=======  ==================================  ==============================
Grade    Configuration                       Build folder
=======  ==================================  ==============================
120 MHz  ``signoff/fse_top_eco3.toml``       ``build/fse_top_eco3``
133 MHz  ``signoff/fse_top_eco3_133.toml``   ``build/fse_top_eco3_133``
=======  ==================================  ==============================

Each configuration includes the locked limits of its own name, which equal
release 1.4's top limits of the same grade. Each top starts from release 1.4's
routed top of the same grade (``build/fse_top_eco2``,
``build/fse_top_eco2_133``), which make builds from synthesis, and takes
release 1.4's lane of that grade with that lane's own sign-off run.
``make eco3`` builds both tops. ``make signoff-1.5`` builds releases 1.3 and
1.4 as the start, makes ECO 3 at both grades, signs off release 1.4's lanes and the
two tops, and runs the own checks of section 17.8.
Release 1.4's four levels rebuild with final DEFs identical to R42's (R45).

ECO 3's changes to the RTL and the main bench are patches in ``eco/eco3/``
(``rtl.patch`` and ``tb.patch``). ``make eco3-src`` copies the RTL, benches and
model of ECO 2's copy (``build/eco2/src``) into ``build/eco3/src`` and applies
ECO 3's patches there, so releases 1.1 to 1.4 build from their own sources. The
bench reads ECO 2's cases (section 16.8), whose records ECO 3 does not change.

17.2 Changes
------------

Release 1.4 has two faults where one domain's reset meets the other domain's
logic. Both depend on path delays, so neither shows in zero-delay simulation.

In the AHB bridge, ``done`` takes ``core_reset_n``, the output of the
core-reset synchronizer on ``hclk``, which asserts at once. ``done`` drives the
state, ``ahb_hreadyout``, ``ahb_hresp`` and the enable of the 32 read-data
flip-flops in one cycle, so a core reset just before an ``hclk`` edge can reach
them at different times and end a read with OKAY and stale or torn data. The
BIST controller's ``tap_start`` takes ``tap_reset_n`` in the same way.

The core's copy of the TAP's request toggle (``u_tap_request``) is reset by
``rst_n`` alone. A ``trst_n`` pulse that ends before the cleared toggle reaches
the core lets the copy restart from the toggle that was served, and the request
is judged a second time.

The changes are listed below.

==============  ==========================================================  ===============================================
Unit            RTL, from release 1.4 to release 1.5                        Seen from outside
==============  ==========================================================  ===============================================
AHB bridge      ``core_up``, a flip-flop copy of ``core_reset_n``, takes    a transfer that the core answered before a core
                its place in ``done`` and in the request toggle's clear     reset may end with OKAY, and ``rst_n`` must
                                                                            last three ``hclk`` periods (Interface
                                                                            Specification, sections 5.1 and 8)
register file   ``answer_error`` has no core reset                          none
memory BIST     ``tap_live``, a flip-flop copy of ``tap_reset_n``, takes    a TAP request may still be judged up to one
                its place in ``tap_start`` and in the taken toggle's        ``clk`` period after ``trst_n`` asserts, and a
                clear, and ``u_tap_request`` is held clear while            pulse of 3 ns or more replays no request
                ``tap_live`` is low                                         (Interface Specification, section 8)
``fse_sync``    a synchronous ``clear`` input, tied low in every other      none
                instance
==============  ==========================================================  ===============================================

The bridge can end a transfer in the ``hclk`` cycle after a core reset asserts
and takes the answer's error flag then, so the flag keeps its value through the
reset. It is cleared only while the register file's ready flag is clear. The
copy of the TAP toggle is held clear through the synchronous clear of its
``fse_sync``, so after a TAP reset it restarts from the TAP's cleared toggle.

17.3 Changed cones
------------------

ECO 3's RTL is synthesized at each grade's period, and ECO 2's stage (section
16.6) runs on release 1.4's routed top. Its cone search takes three additions
(``--new-registers`` and ``--inverted-gates`` of ``scripts/eco2_cones.py``):

1. Each register that only ECO 3's RTL has takes the nearest free spare
   flip-flop on its clock, measured from the registers that its inputs read.
   Its D and RESET_B are then changed inputs, and its Q is an operand of every
   function that the search tries.
2. A changed input may be mended at the register's own pin, with the layout's
   nets near the leaves of its new cone as operands.
3. A function may be the complement of a two-input gate, made of that gate and
   an inverter.

The new registers are ``core_up`` and ``tap_live``. The counts of the search
are listed below (R45). The inputs proved are those that the patch reaches,
each proved by the solver against ECO 3's synthesis.

=======  ==========  ==============  ==============
Grade    Candidates  Changed inputs  Inputs proved
=======  ==========  ==============  ==============
120 MHz  593         50              52
133 MHz  545         50              52
=======  ==========  ==============  ==============

The changed inputs are the same at both grades. In the bridge they are the D
pins of the 32 ``ahb_hrdata`` flip-flops, ``ahb_hreadyout``, ``ahb_hresp``,
``request`` and ``state[1:0]``. In the BIST controller they are the D pins of
``bist_clr``, ``done``, ``profile_overwritten``, ``refused``, ``state[0]``,
``tap_taken`` and both stages of ``u_tap_request``. The others are RESET_B of
``answer_error``, and D and RESET_B of ``core_up`` and ``tap_live``.

17.4 Mends and spares
---------------------

Each grade takes 11 edits, listed below by the register or signal that they
serve (R45). The request toggle's clear and ``done`` take ``core_up``, and the
taken toggle's clear and ``tap_start`` take ``tap_live``. A distance is that of
a tie from the pin that it holds, and of a flip-flop from the registers that
its inputs read.

============================  ==============================================  ==============================================
Change                        120 MHz                                         133 MHz
============================  ==============================================  ==============================================
``core_up``                   ``spare_c1_flop0`` (``hclk``, 69.8 um), its D   ``spare_c0_flop1`` (``hclk``, 82.5 um), its D
                              from ``spare_c1_nor2_1`` with one input tied    from ``spare_c0_nor2_1`` in the same way, its
                              low, its RESET_B on the bridge's own reset      RESET_B on the bridge's own reset
``done``, ``request``         two gate inputs driven by functions of          the same two gate inputs, driven through
                              ``core_up`` on ``spare_c0_xor2_0`` and          ``spare_c0_inv1`` and ``spare_c0_inv0``
                              ``spare_c0_nor2_1``
``answer_error``              RESET_B tied high by ``spare_c1_tiehi``         the same, 127.5 um
                              (140.5 um)
``tap_live``                  ``spare_c5_flop0`` (``clk``, 625.6 um), its D   ``spare_c5_flop0`` (``clk``, 635.8 um), its D
                              on ``tap_reset_n``, its RESET_B on the core     through ``spare_c5_inv1``, its RESET_B on the
                              reset                                           core reset
``tap_start``, ``tap_taken``  two gate inputs moved to ``tap_live``           two gate inputs driven by functions of
                                                                              ``tap_live`` on ``spare_c1_nor2_0`` and
                                                                              ``spare_c1_nor2_1``
``u_tap_request``             each stage's D from a NAND2 of its data and     the same, on ``spare_c2_nand2_0`` and
                              ``tap_live`` and an inverter, on                ``spare_c2_inv0``, and ``spare_c2_nand2_1`` and
                              ``spare_c2_nand2_0`` and ``spare_c2_inv0``,     ``spare_c1_inv0``
                              and ``spare_c2_nand2_1`` and ``spare_c2_inv1``
============================  ==============================================  ==============================================

No released gate is left without a load at either grade. Both grades take the
same patch of the RTL, and their edits differ with each grade's layout and with
the spares that ECO 2 has taken.

17.5 Layers and masks
---------------------

Each configuration's ``[frozen]`` table holds the top to release 1.4's final
DEF of the same grade. It keeps the items and held layers of section 16.5 and
names no exception for the spares. The goals are those of section 16.5, with
``nets_rerouted`` at most 28 at 120 MHz and 31 at 133 MHz, the nets that each
grade's patch changes. They are routed again on Metal1 to Metal4 with no router
marker and no antenna fault (R45).

The masks that change are therefore at most those of Metal1 to Metal4 and Via1
to Via3 of the top. The mask list (``make eco3-masks``) compares release 1.4's
and release 1.5's merged chip GDS of each grade and shows changes on those
layers alone (R45). The lanes' GDS are release 1.4's files.

17.6 Timing
-----------

No cell is added or resized and the clock tree is not touched. The cluster by
the BIST controller is the TAP's, on ``tck``, so ``tap_live`` takes the nearest
free ``clk`` spare flip-flop, ``spare_c5_flop0``, about 630 um from the BIST
controller. It drives about 760 um of wire at 120 MHz and 850 um at 133 MHz
(R45). The top's worst slack in its sign-off run, setup at the slow corner and
hold at the fast corner, is listed below against release 1.4's (R42, R45).

=======  =================  =================  =================  =================
Grade    Setup, 1.4, ns     Setup, 1.5, ns     Hold, 1.4, ns      Hold, 1.5, ns
=======  =================  =================  =================  =================
120 MHz  +1.077             +1.075             +0.040             +0.040
133 MHz  +0.712             +0.711             +0.052             +0.052
=======  =================  =================  =================  =================

The flat timing with fill of the inputs that the changed nets reach passes in
release 1.4 and in release 1.5 (``make eco3-before``, ``make eco3-fill-timing``,
R47). The table of the changed paths before and after (``make
eco3-path-table``) gives, with fill, setup from +2.618 to +2.621 ns and hold
from +0.177 to +0.217 ns at 120 MHz, and setup +2.627 ns and hold from +0.181
to +0.197 ns at 133 MHz, on the inputs that the patch changes. The spare
flip-flops that ECO 3 takes had no path before it and read "new", and the
register file's error flag, whose reset pin is tied, has none after it
(R47).

17.7 Test
---------

ECO 3's bench is ECO 2's with one change, in the ``reset_tap`` run. That run
asserts ``trst_n`` at steps after the ``tck`` edge that sends a BIST start, with
every lane idle and disabled. A request judged before the TAP reset runs on,
one not judged is dropped for good, and the run must see both. The core judges
the request one to two ``clk`` cycles after that edge, and a TAP reset blocks a
judgement from the ``clk`` edge after it asserts. The steps therefore start at
3 ns and take nine steps of 3 ns, up to 27 ns. At 120 MHz the steps at 3, 6 and
9 ns drop the request and those from 12 ns let it run on, and the bench passes
its 17 runs (R45).

Zero-delay simulation cannot place a reset between the flip-flops of one
cone, so two unit benches make the path delays explicit (``make eco3-unit``).
The AHB bridge and the BIST controller are synthesized flat from each RTL, and
a delay element before the data pin of each flip-flop of a named group lets
the fall of a reset synchronizer's output reach one group 0.4 ns later than the
others. The benches and their runs are listed below. Each run passes only on
its own result line, and the target fails unless every run passes on ECO 3's
RTL and the named runs fail on release 1.4's with the fault in their logs.

====================  ==========================================================  ====================================
Bench                 Runs                                                        Release 1.4
====================  ==========================================================  ====================================
``fse_ahb_edge``      reads of 0x0004 then 0x0008, 0x0014 then 0x0000 and         OKAY with the previous read's data,
                      0x0000 then 0x0014, with ``rst_n`` falling 150 to 250 ps    a torn word, an OKAY from IDLE, or
                      before the edge at which the read ends and at 378 offsets   a response with no transfer open
                      from -18.8 to +18.9 ns, with the state, response and
                      read-data flops delayed in eight combinations
``fse_mbist_trst``    a TAP request judged with ``trst_n`` falling 150 to         a run that does not clear the table
(netlist)             250 ps before the judging edge and at 240 offsets from      or set PROFILE_OVERWRITTEN, or a
                      -6.0 to +17.9 ns, with the state, clear, flag and taken     table cleared with no run
                      flops delayed in turn
``fse_mbist_trst``    after a TAP-started run, ``trst_n`` pulses of 0.3 to 9 ns   a second run and BIST_REFUSED after
(RTL)                 at 40 positions around a ``clk`` edge, with the TAP's       one request, 17 of 320 pulses, the
                      cleared toggle reaching the controller 1.5 ns late, lanes   0.8 ns pulse ending 0.4 ns before
                      idle and busy                                               the edge among them
====================  ==========================================================  ====================================

The same target runs ECO 1's unit bench of the AHB handshake on ECO 3's RTL.
A read that completes within two ``hclk`` periods of a core reset may return
its value from before the reset, since the bridge can still decide the
response at the first ``hclk`` edge after it. The whole target takes about
80 s, and CI runs it (R46).

Coverage and mutants run on ECO 3's RTL with its bench. CI runs the lock,
design and bench checks of both tops, coverage and mutants at 120 MHz, and the
early check on both syntheses.

17.8 Checks
-----------

The checks that see the change are listed below.

=====================================  ==============================================================
Check                                  What it sees
=====================================  ==============================================================
sign-off's bench and gate simulation   ECO 2's cases with ECO 3's bench, on ECO 3's RTL, on its
                                       synthesized netlist (``files.synth``) and on the final netlist
sign-off's coverage and mutants        ECO 3's RTL with ECO 3's bench
sign-off's equivalence                 the final netlist against ECO 3's synthesis
sign-off's crossings                   the crossings of section 9.2, with the core's copy of the TAP
                                       toggle gated by ``spare_c5_flop0``, which holds ``tap_live``
sign-off's ``frozen`` check            ports, pins, pin order, outline, base layers, clock tree and
                                       held layers against release 1.4's final DEF
sign-off's goals                       cells added, removed, resized and moved, and nets rerouted
mask list                              the changed shapes of each GDS layer between release 1.4's
                                       and release 1.5's merged chip GDS, none allowed on a base or
                                       held layer
``make eco3-cone-faults``              the cone search's proof, which must fail on each grade's
                                       spoiled patch
``make eco3-unit``                     both faults with explicit path delays, failing on release
                                       1.4's RTL and passing on ECO 3's
own checks of release 1.4              scan shift, the four-state check, the BIST on the routed
                                       netlists and the flat timing with fill of the inputs that the
                                       changed nets reach, on release 1.5
=====================================  ==============================================================

In the release run R47 both tops give SIGNOFF PASS (32 checks passed at each
grade), beside release 1.4's lanes (31 each), and every own check of release
1.4 passes on release 1.5 at both grades: the flat timing without and with
fill, the skew shares, the boundary timing, the IR budget, the power ratio,
scan shift, the four-state check, the BIST on the routed netlists, the IR maps
and the hand-off, with the figures of release 1.4 but the top's setup, which
is 2 ps (120 MHz) and 1 ps (133 MHz) lower.

18 Metal-only ECO 4
===================

18.1 Release
------------

Release 1.6 is release 1.5 at both grades with one metal-only fix of the top,
ECO 4. It changes how a core reset clears the request toggles that the core
reads (section 9.2), so that a ``rst_n`` pulse of 3 ns suffices at any
``hclk`` and ``tck``. The fix is made with release 1.3's spare cells on metal
and via layers alone. The lanes are release 1.4's ``fse_lane_eco2`` and
``fse_lane_eco2_133``, unchanged, and every cell of the top keeps its type and
place. The configurations and build folders of the two tops are listed below.

=======  ==================================  ==============================
Grade    Configuration                       Build folder
=======  ==================================  ==============================
120 MHz  ``signoff/fse_top_eco4.toml``       ``build/fse_top_eco4``
133 MHz  ``signoff/fse_top_eco4_133.toml``   ``build/fse_top_eco4_133``
=======  ==================================  ==============================

Each configuration includes the locked limits of its own name, which equal
release 1.5's top limits of the same grade. Each top starts from release 1.5's
routed top of the same grade (``build/fse_top_eco3``,
``build/fse_top_eco3_133``), which make builds from synthesis. ``make eco4``
builds both tops, and ``make signoff`` builds releases 1.3 to 1.5 as the
start, makes ECO 4 at both grades, signs off release 1.4's lanes and the two
tops, and runs the own checks of section 18.6. ``make signoff-1.5`` runs
release 1.5's steps. ECO 4's patches are in ``eco/eco4/``, and ``make
eco4-src`` applies them to a copy of ECO 3's sources in ``build/eco4/src``.

18.2 Change
-----------

Release 1.5 clears the two request toggles that the core reads at an edge of
their own clock: the AHB bridge's at the second ``hclk`` edge after a core
reset asserts, through ``core_up``, and the TAP's at the first ``tck`` edge.
The core first samples them at its third ``clk`` edge after the reset ends,
so a shorter reset needs those edges to come first. Release 1.6 clears both
without a clock edge. The changes are listed below.

==============  ============================================================  ==============================================
Unit            RTL, from release 1.5 to release 1.6                          Seen from outside
==============  ============================================================  ==============================================
AHB bridge      ``core_request``, a second flip-flop that takes the request   ``rst_n`` may last 3 ns at any ``hclk`` and
                toggle's next value, drives the core's synchronizer and is    ``tck`` (Interface Specification, section 8)
                cleared asynchronously by ``hresetn`` or by the bridge's
                copy of the core reset; the bridge's own toggle, which ends
                a transfer, is unchanged
JTAG TAP        the BIST request toggle is cleared asynchronously by the      ``tck`` may stop at any time (Integration
                TAP's copy of the core reset, in place of its synchronous     Notes, section 4.1)
                clear
top             the bridge's port to the core is ``core_request``             none
==============  ============================================================  ==============================================

Both toggles leave their reset at an edge of their own clock. ``core_request``
does so while ``core_up`` is still low, so it restarts clear, and the TAP's
toggle cannot change before an Update-DR.

18.3 Mends and spares
---------------------

ECO 4's RTL is synthesized at each grade's period, and ECO 2's stage runs on
release 1.5's routed top with section 17.3's additions and three more:

1. The spare flip-flops that ECO 3 took keep the registers that they hold
   there (``--adopted``), so the cones of release 1.5's layout are compared
   with ECO 4's synthesis register by register.
2. A spare MUX2 with one data input left on its tie serves as a two-input AND,
   of its other inputs or with S complemented (``--mux-and``).
3. A net of the layout that reaches a pin of the patch more than 400 um from
   its driver is driven through the free spare buffer (``sg13g2_buf_4``)
   nearest that driver (``--buffer-distance``).

The changed inputs are the same at both grades: D and RESET_B of
``core_request``, D of the core's request synchronizer, and D and RESET_B of
the TAP's request toggle. The edits of each grade are listed below (R49).

=============================  ==============================================  ==============================================
Change                         120 MHz                                         133 MHz
=============================  ==============================================  ==============================================
``core_request``               ``spare_c0_flop1`` (``hclk``, 291.7 um), its D  ``spare_c0_flop0`` (``hclk``, 46.6 um), its D
                               on the bridge toggle's next value, its          on the toggle's next value, its RESET_B from
                               RESET_B from ``spare_c0_mux2_0`` as the AND of  ``spare_c0_mux2_0`` in the same way
                               the bridge's own reset and its copy of the
                               core reset, S taking that copy's complement
the core's synchronizer        D moved to ``core_request`` through             D moved to ``core_request``
                               ``spare_c0_buf0``, 1,077 um away
the core reset, into the AND   through ``spare_c1_buf0``, 960 um from its      direct
                               driver
TAP request toggle             RESET_B from ``spare_c2_mux2_0`` as the AND of  RESET_B from ``spare_c1_mux2_0`` in the same
                               the TAP's reset and its copy of the core        way, and the synchronous clear's gate input
                               reset, and the synchronous clear's gate input   tied high by ``spare_c1_tiehi`` (204.6 um)
                               tied high by ``spare_c2_tiehi`` (158.6 um)
=============================  ==============================================  ==============================================

No released gate is left without a load. At 133 MHz the tie ``spare_c0_tiehi``
loses its last load, and its net is removed. The patches reroute 17 (120 MHz)
and 14 (133 MHz) nets on Metal1 to Metal4, with no router marker and no
antenna fault (R49). ``make eco4-cone-faults`` shows the proof failing on each
grade's spoiled patch.

18.4 Layers, masks and timing
-----------------------------

Each configuration's ``[frozen]`` table holds the top to release 1.5's final
DEF of the same grade, with the items and held layers of section 16.5. The
goals are those of section 16.5, with ``nets_rerouted`` at most the nets that
each grade's patch changes. The mask list (``make eco4-masks``) compares
release 1.5's and release 1.6's merged chip GDS of each grade.

No cell is added or resized and the clock tree is not touched. At 120 MHz the
core's synchronizers lie about 900 um east of the bridge's toggle logic, so the
spare buffers of section 18.3 drive the two long wires. The top's worst slack
in its sign-off run, setup at the slow corner and hold at the fast corner, is
release 1.5's at both grades: +1.075 and +0.040 ns at 120 MHz, +0.711 and
+0.052 ns at 133 MHz (R50). With fill, the inputs that the patch changes have
setup slack of +4.840 ns and hold slack of +0.333 ns at 120 MHz, and +5.399
and +0.252 ns at 133 MHz, against +6.833 and +0.306 ns, and +6.578 and
+0.311 ns, in release 1.5, where the core's copy of the toggle had no path
(``make eco4-path-table``, R50). The clear of the toggles that the core reads
needs no clock edge: from the fall of ``rst_n`` it reaches the core's
synchronizers within 5.846 ns (120 MHz) and 5.191 ns (133 MHz) at the slow corner (``make reset-clear``,
R50), against 18.67 ns (120 MHz) and 17.0 ns (133 MHz) for the core's third
``clk`` edge after a 3 ns pulse, less 1 ns.

18.5 Test
---------

The main bench's ``reset_core`` run begins with 480 trials that each write a
random value to a random lane register and place a ``rst_n`` pulse of 3 to
10 ns before the address phase, in the wait states, around the response or
just after it, with ``tck`` stopped. Once ID reads OKAY again, the register is
read back. It must hold its default unless the write was taken after the core
left reset and ended with OKAY, and a write in flight may end with OKAY only
up to one ``hclk`` period after ``rst_n`` falls. Release 1.5 fails these
trials with 8 to 29 wrong registers a run, and release 1.6 passes them at both
grades (R49). ``make eco4-unit`` runs ECO 3's
and ECO 1's unit benches on ECO 4's RTL, and the replay bench
(``fse_reset_replay``), which places short core resets against lumped delays
on the reset paths into the bridge and the TAP (4.3 ns) and on the toggles'
paths into the core (0.9 ns), with ``hclk`` at 80, 62.5 and 16 MHz and
``tck`` running or stopped. It must pass on ECO 4's RTL, and its AHB and TAP
runs must each take a request again on release 1.5's.

18.6 Checks
-----------

The checks of section 17.8 see the change in the same way, against release
1.5's final DEF and ECO 4's synthesis, with the core's copy of the request
toggle listed as a crossing under the spare flip-flop that holds it. Two
more are listed below.

=====================================  ==============================================================
Check                                  What it sees
=====================================  ==============================================================
``make reset-clear``                   the path from the fall of ``rst_n`` through each toggle's reset
                                       pin to the core's synchronizer, at the slow corner with
                                       sign-off's parasitics, against the core's third ``clk`` edge
                                       after a 3 ns pulse, less 1 ns; ``make reset-clear-fault`` shows
                                       it failing on release 1.5, which has no such path
``make eco4-cone-faults``              the cone search's proof, which must fail on each grade's
                                       spoiled patch
=====================================  ==============================================================

In the release run R50 both tops give SIGNOFF PASS (32 checks passed at each
grade), beside release 1.4's lanes (31 each), and every own check of release
1.5 passes on release 1.6 at both grades, with release 1.5's figures: the
flat timing without and with fill, the skew shares, the boundary timing, the
IR budget, the power ratio, scan shift, the four-state check, the BIST on the
routed netlists, the IR maps and the hand-off. The clear check passes at both
grades and fails on release 1.5, and the mask lists show Metal1 to Metal4 and
Via1 to Via3 alone.
