.. =============================================================================
.. interface.rst
.. Ports, streams, registers and TAP of the estimator
.. =============================================================================

====================================
ankerite-fse Interface Specification
====================================

1 Design
========

The estimator is seen through four camera streams on the west edge, one result
stream on the east edge, an AHB-Lite slave, a JTAG TAP and the test pins on the
south edge. Each camera stream carries the disparity samples of one stereo pair
in raster order. The result stream carries one packet of 64 records for every
frame that a camera completes. Software reaches the control and status
registers, the lane registers and the road-profile table through the AHB-Lite
slave. The memory BIST can be started from AHB or from the TAP. The function
behind these ports is given in the ankerite-fse Specification.

2 Ports
=======

2.1 Port list
-------------

Every port of ``fse_top`` is listed below. The clock column names the clock on
which the port is sampled or driven. Camera, result and AHB ports have port
registers at the pins.

=====================  ====  =====  ======  ==================================================
Port                   Dir   Width  Clock   Description
=====================  ====  =====  ======  ==================================================
clk                    in    1              core clock, 120 MHz
rst_n                  in    1      async   core reset, active low, synchronized inside
camK_tdata (K = 0..3)  in    16     clk     sample of camera K (section 3.2)
camK_tvalid            in    1      clk     sample valid
camK_tlast             in    1      clk     last sample of an image row
camK_tuser             in    1      clk     first sample of a frame
camK_tready            out   1      clk     sample accepted when high with camK_tvalid
res_tdata              out   32     clk     output record (section 4.2)
res_tvalid             out   1      clk     record valid
res_tlast              out   1      clk     last record of a packet (column 63)
res_tready             in    1      clk     record accepted when high with res_tvalid
hclk                   in    1              AHB clock, 80 MHz
hresetn                in    1      hclk    AHB reset, active low, asserted asynchronously,
                                            released on an ``hclk`` edge, at least 3 ns
ahb_hsel               in    1      hclk    slave select
ahb_haddr              in    16     hclk    byte address
ahb_htrans             in    2      hclk    transfer type
ahb_hwrite             in    1      hclk    write when high
ahb_hsize              in    3      hclk    transfer size, only word (2) is accepted
ahb_hburst             in    3      hclk    ignored
ahb_hprot              in    4      hclk    ignored
ahb_hwdata             in    32     hclk    write data
ahb_hready             in    1      hclk    HREADY of the bus
ahb_hreadyout          out   1      hclk    HREADYOUT of this slave
ahb_hresp              out   1      hclk    HRESP, 1 is ERROR
ahb_hrdata             out   32     hclk    read data
tck                    in    1              TAP clock, 20 MHz
trst_n                 in    1      async   TAP reset, active low
tms                    in    1      tck     test mode select, sampled on the rising edge
tdi                    in    1      tck     test data in, sampled on the rising edge
tdo                    out   1      tck     test data out, changes on the falling edge
test_mode              in    1      static  holds every internal reset inactive
scan_en                in    1      static  scan shift enable
scan_in                in    19     shift   scan chain inputs (section 7)
scan_out               out   19     shift   scan chain outputs
=====================  ====  =====  ======  ==================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0 and
``scan_in`` is ignored.

2.2 Pin timing
--------------

The pin budgets below are the delays outside the block, counted from the mean
clock arrival at the port registers. Every input and output has a minimum delay
of 0 ns, a driver of the strength of ``sg13g2_buf_4`` and a load of 20 fF.

==========================  ======  ================  =================
Ports                       Clock   Input delay, ns   Output delay, ns
==========================  ======  ================  =================
``cam*``                    clk     3.3               3.3
``res_*``                   clk     4.6               4.6
``ahb_*``, ``hresetn``      hclk    5.6               5.6
==========================  ======  ================  =================

3 Camera streams
================

3.1 Transfers
-------------

Each camera port is an AXI4-Stream slave. A sample is transferred at a rising
edge of ``clk`` where ``camK_tvalid`` and ``camK_tready`` are both high. The
source must hold ``tvalid``, ``tdata``, ``tlast`` and ``tuser`` until the sample
is transferred. ``camK_tready`` may be high while ``tvalid`` is low, and it comes
from a register, so the source sees it one cycle after the lane's decision.

A lane takes one sample every two cycles. With the source always valid it
accepts exactly one sample every two cycles over a whole frame, row boundaries
included. Up to two samples wait in the camera slice, so at the start of a row
the pins can transfer samples in two consecutive cycles, and the rate of one
sample every two cycles holds on average.

3.2 Samples and frames
----------------------

A sample carries the disparity in ``tdata[15:4]`` (unsigned, 1/16 pixel) and
the confidence in ``tdata[3:0]``. An invalid sample adds no cost, but it still
counts in x, for rows and for frame completion (Specification, section 7.2).
Which confidences are invalid depends on the release, as listed below, and
software can tell the release from the ID register (section 5.2).

==============  ===================  ===================
Release         Invalid confidence   Valid confidence
==============  ===================  ===================
1.0 to 1.3      0                    1 to 15
1.4 and 1.5     0 and 1              2 to 15
==============  ===================  ===================

A valid sample is weighted by its confidence in the same way in every release
(Specification, section 4). The scoring uses the disparity in quarter pixels,
so ``tdata[5:4]`` never changes a result. ``tlast`` ends an image row, and
``tuser`` marks the first sample of a frame. A frame has ROWS_M1 + 1 rows.
Samples beyond column 63 of a row (x >> COL_SHIFT > 63) are accepted and
discarded. The complete frame rules, including cut frames, surplus rows and a
disabled camera, are given in the Specification, section 7.2. Samples that no
rule uses are accepted and discarded, so the camera is never blocked by a
sample that does not start a frame.

``camK_tready`` follows the lane's demand and is low in the following cases:

- while the core domain is in reset,
- during a sweep of the lane's cost image (512 cycles after each core reset,
  after each BIST run, and after a frame that was cut short or dropped, and,
  above four state units, after every forward pass),
- while a ``tuser`` sample waits for the lane to finish the previous frame's
  forward pass and traceback, or for row 0's profile entry (about 8 cycles),
- while the profile entry of the row that the next sample belongs to has not
  arrived, which can happen only after very short rows.

4 Result stream
===============

4.1 Packets
-----------

The result stream is an AXI4-Stream master. A record is transferred at a rising
edge of ``clk`` where ``res_tvalid`` and ``res_tready`` are both high.
``res_tdata`` and ``res_tlast`` stay unchanged while ``res_tvalid`` is high and
the record has not been taken.

Every frame that a camera completes gives one packet of 64 records, in column
order 0 to 63, with ``res_tlast`` high on column 63 only. Packets are never
interleaved. They are sent in the order in which their sets of 64 records are
complete in the result buffer. The buffer takes one record a cycle, so no two
sets complete in the same cycle. A frame that was cut short, dropped by
disabling the camera, or lost to a core reset gives no records.

The result buffer holds one set per camera. A lane's next set is not taken into
the buffer until the camera's previous set has been read out toward the pins,
so a stalled result stream holds each lane in its traceback, and then its
camera port, and no record is lost.

4.2 Record format
-----------------

Each record is 32 bits, laid out as follows.

==========  ===========  =======================================================
Bits        Field        Meaning
==========  ===========  =======================================================
[31:30]     camera       camera 0 to 3
[29:24]     column       stixel column, 0 to 63
[23:18]     bin          boundary bin, 0 is nearest
[17:10]     row          image row assigned to the bin, 0 when row_valid is 0
[9]         row_valid    1 when a row of this frame maps to the bin
[8:0]       frame        sets completed for this camera before this one,
                         modulo 512, 0 after a core reset
==========  ===========  =======================================================

The values of column, bin, row and row_valid follow from the scoring, the
forward pass and the traceback of the Specification, sections 4 to 6.

5 AHB-Lite slave
================

5.1 Transfers and responses
---------------------------

The slave accepts single transfers and bursts, treating each beat of a burst as
a single transfer, since ``ahb_hburst`` and ``ahb_hprot`` are ignored. A
transfer starts in a cycle where ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY response.
Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are accepted.

Every register lives in the core domain, so every accepted transfer crosses to
``clk`` and back. ``ahb_hreadyout`` is low while the transfer is in flight,
which takes a few ``hclk`` cycles, and the testbench must wait for it rather
than count. The transfer then ends with ``ahb_hreadyout`` high and
``ahb_hresp`` low (OKAY), with the read data on ``ahb_hrdata``.

The following transfers get an ERROR response and have no effect:

- a size other than word,
- an address that is not word-aligned, or that section 5.2 does not map,
- any transfer while the core domain is in reset, and one in flight when the
  core reset asserts unless the core answered it before the reset (section 8),
- a write to CTRL with a nonzero ENABLE while a BIST run is in progress,
- any access to the road-profile table while a BIST run is in progress.

An ERROR response takes two cycles. In the first ``ahb_hreadyout`` is low and
``ahb_hresp`` high, and in the second both are high.

5.2 Register map
----------------

The register map is given below. Addresses are byte addresses.

==================================  ==============  ======  ===================================
Address                             Name            Access  Contents
==================================  ==============  ======  ===================================
0x0000                              ID              RO      0x4653_4502 in releases 1.4 and
                                                            1.5, 0x4653_4501 in releases 1.0
                                                            to 1.3
0x0004                              CTRL            RW      enable bits (section 5.3)
0x0008                              STATUS          RO,     idle, buffer and BIST status
                                                    W1C     (section 5.3)
0x000C                              BIST_CTRL       WO      BIST start request
0x0010                              BIST_FAIL       RO      fail flag of each SRAM
0x0014                              SETS            RO      packets sent per camera
0x1000 + 0x200 * k + 4 * i          LANE k reg i    RW      lane k's register i, i = 0 to 73,
                                                            in bits [7:0] (section 5.4)
0x1800 + 4 * i                      LANES reg i     RW      register i of every lane, i = 0 to
                                                            73, reads return lane 0's
0x2000 + 8 * row + 4 * h            PROFILE         RW      road-profile entries of the row,
                                                            section 5.5
==================================  ==============  ======  ===================================

Bits [7:0] of ID hold the revision, which tells software the confidence rule
of section 3.2. Bits that a field does not use read as 0 and are ignored on
writes. A write to a read-only register is ignored and gets OKAY. Every other
address is unmapped, including 0x0018 and 0x001C, lane register indexes above
73, and 0x1A00 to 0x1FFF.

5.3 Control and status fields
-----------------------------

The fields of the control and status registers are given below with their reset
values.

===========  =======  ===================  =====  ======  ======================================
Register     Bits     Field                Reset  Access  Effect
===========  =======  ===================  =====  ======  ======================================
CTRL         [3:0]    ENABLE               0      RW      bit K enables camera K. Clearing it
                                                          drops a frame being accumulated.
STATUS       [3:0]    LANE_IDLE            0      RO      bit K is 1 when lane K has no frame
                                                          open, no forward pass, traceback,
                                                          record waiting, sweep or memory
                                                          test. It reads 0 during the sweep
                                                          after reset, then 0xF.
STATUS       [4]      RESULT_EMPTY         1      RO      no record is held in the result
                                                          buffer or its output stage
STATUS       [5]      BIST_BUSY            0      RO      a BIST run is in progress
STATUS       [6]      BIST_DONE            0      W1C     set at the end of a run, cleared
                                                          by writing 1 or by the next run
STATUS       [7]      BIST_REFUSED         0      W1C     set when a BIST request from AHB or
                                                          the TAP is refused
STATUS       [8]      PROFILE_OVERWRITTEN  1      W1C     set by a core reset and when a BIST
                                                          run starts, cleared only by writing 1
STATUS       [9]      BIST_FAILED          0      RO      1 when any BIST_FAIL bit is 1
BIST_CTRL    [0]      START                0      WO      writing 1 requests a BIST run, reads 0
BIST_FAIL    [3k+2:   lane k               0      RO      bit 3k bank 0, 3k+1 bank 1, 3k+2
             3k]                                          traceback SRAM of lane k
BIST_FAIL    [12]     PROFILE              0      RO      road-profile table
BIST_FAIL    [13]     RESULT               0      RO      result buffer
SETS         [8k+7:   camera k             0      RO      packets sent for camera k,
             8k]                                          modulo 256
===========  =======  ===================  =====  ======  ======================================

The BIST_FAIL flags are sticky. They are cleared at the start of each run and
by a core reset.

5.4 Lane registers
------------------

Each lane has 74 eight-bit registers, which take effect at once. Lane k's
register i is at 0x1000 + 0x200 * k + 4 * i, and a write to 0x1800 + 4 * i
writes register i of all four lanes. The registers and their reset values are
given below.

=======================  ==================  =========================  ===============================
Index i                  Name                Reset value                Use
=======================  ==================  =========================  ===============================
0 to 15                  GROUND[i]           16 * i                     ground cost by residual index
16 to 31                 OBSTACLE[i - 16]    240                        obstacle cost, residual s <= 0
32 to 47                 OBSTACLE[i - 16]    240 - 16 * (i - 32)        obstacle cost, residual s > 0
48 + 6 * band + k,       TRANS[band][k]      4 * k * (band + 1)         transition cost at distance k,
k = 0 to 4                                                              band 0 to 3
48 + 6 * band + 5        JUMP[band]          48 + 16 * band             jump cost, band 0 to 3
72                       ROWS_M1             255                        rows per frame minus one
73                       GEOM                0x03                       [1:0] COL_SHIFT, [3:2] BIN_SHIFT,
                                                                        [7:4] unused
=======================  ==================  =========================  ===============================

Software should write a lane's registers while its LANE_IDLE bit is 1. The
outcome of a write at other times is given in section 9.

5.5 Road-profile table
----------------------

The table holds one 16-bit entry per row (0 to 255) and camera. The word at
0x2000 + 8 * row holds camera 0's entry in bits [15:0] and camera 1's in bits
[31:16], and the word at 0x2000 + 8 * row + 4 holds cameras 2 and 3 in the same
way. An entry is laid out as below.

==========  ======  ============================================================
Bits        Name    Meaning
==========  ======  ============================================================
[15:6]      g       expected ground disparity of the row, 1/4 pixel
[5:3]               reserved, stored and ignored
[2:0]       t       tolerance shift of the residual
==========  ======  ============================================================

The table has no reset. Its contents after power-up are undefined, and a BIST
run leaves every entry 0. Software must write every row that a frame uses
before enabling the camera.

6 JTAG TAP
==========

The TAP follows the IEEE 1149.1 state machine on ``tck``, with ``trst_n``
reaching it directly. The instruction register is 4 bits and captures 0b0101.
The instructions are listed below.

===========  ======  ========  =================================================
Instruction  Code    DR bits   Function
===========  ======  ========  =================================================
IDCODE       0b0001  32        captures 0x1F5E_0001, selected after reset
MBIST        0b1000  17        BIST status and start
BYPASS       0b1111  1         captures 0, and every code not listed above
===========  ======  ========  =================================================

The MBIST register captures the status below in Capture-DR, and bit 0 is
shifted out first.

==========  ==============  ====================================================
Bits        Field           Meaning
==========  ==============  ====================================================
[13:0]      FAIL            BIST_FAIL[13:0], as in section 5.3
[14]        BUSY            a BIST run is in progress
[15]        DONE            STATUS.BIST_DONE
[16]        REFUSED         STATUS.BIST_REFUSED
==========  ==============  ====================================================

In Update-DR, a shifted-in bit 0 of 1 requests a BIST run under the rules of
section 7. The other bits are ignored. The status is synchronized from the core
domain, so a run started in one Update-DR shows as busy in a Capture-DR a few
``tck`` cycles later. Each bit is synchronized on its own, so a Capture-DR that
samples the status within about four core cycles of a run's start or end can
show some bits before the change and others after it (section 9.1). A run has
ended, and FAIL is valid, when DONE reads 1 with BUSY 0. A request made while
the core domain is in reset is ignored, and REFUSED then reads 1 until the next
request or until the TAP passes through Test-Logic-Reset, even though
STATUS.BIST_REFUSED is not set.

7 Test and memory BIST
======================

A BIST run is requested by writing 1 to BIST_CTRL.START or by the MBIST
instruction's Update-DR. It is accepted only when every CTRL.ENABLE bit has
been 0 for at least two ``clk`` cycles, every LANE_IDLE bit is 1, RESULT_EMPTY
is 1 and no run is in progress. The two cycles are needed because each lane
reads ENABLE through a port register and can still take a frame start in the
cycle after ENABLE clears.
Otherwise it is refused, STATUS.BIST_REFUSED is set, and traffic continues
unchanged. An AHB request that is refused still gets OKAY. A TAP request is
judged between two register accesses, so it never meets a CTRL write or a
profile access half done.

An accepted run sets BIST_BUSY and PROFILE_OVERWRITTEN and clears BIST_DONE and
the BIST_FAIL flags. It tests all 14 SRAMs, and BIST_BUSY stays high for 5,129
core cycles. Every camera is disabled during the run, so its samples are
accepted and discarded. At the end BIST_BUSY clears, BIST_DONE is set, every
failing SRAM's BIST_FAIL bit is set, the result buffer is empty, and each lane
sweeps its cost image for 512 cycles, with ``tready`` low, before it accepts
samples again. The profile table then holds zeros and must be rewritten.

The scan chains are listed below with their lengths in the routed layouts of
releases 1.4 and 1.5 at both grades (R42, R45), as ``make scan-shift`` shifted
through them. Each chain holds the flip-flops of one clock. ``scan_en`` and
``test_mode`` must both be high while shifting, and ``rst_n``, ``hresetn`` and
``trst_n`` high.

================  ==========  ==============  =====================================
Chain bits        Clock       Flip-flops      Contents
================  ==========  ==============  =====================================
[4k+3:4k]         clk         1,171 or 1,172  lane k, four chains
[16]              clk         908             top, core domain
[17]              hclk        97              top, AHB domain
[18]              tck         85              top, TAP domain
================  ==========  ==============  =====================================

Every chain shifts on the rising edge of its clock, with one exception. The
first flip-flop of the ``tck`` chain is the TAP's ``tdo`` register, which is
clocked on the falling edge. After each rising edge it holds the same bit as
the next flip-flop, so a bit takes 84 ``tck`` cycles from ``scan_in[18]`` to
``scan_out[18]``, not 85. The lane's first chain holds 1,171 flip-flops and
its other three 1,172 each.

8 Resets
========

The three resets act independently, and the effect of each alone on the
design's state is given in the Specification, section 9.3. No port accepts a
transfer while the logic behind it is in reset. The outcome at the ports is
given below for each reset asserted alone, for a transfer in flight when it
asserts, and for a transfer in the first cycle after it is released.

==========  ==========================  ==========================  ==========================
Reset       While asserted              Transfer in flight          First cycle after release
==========  ==========================  ==========================  ==========================
rst_n       Every ``camK_tready`` and   A camera sample that was    AHB transfers get ERROR
            ``res_tvalid`` is low, at   not transferred stays with  until the core domain is
            once and also while         its source. A packet on     out of reset, about two
            ``clk`` is stopped. Every   the result stream stops     ``clk`` and four ``hclk``
            AHB transfer gets ERROR.    without ``res_tlast``, and  cycles after the release,
            The TAP works, but a BIST   its other records are       and are then served. The
            request from it is ignored  lost. An AHB transfer ends  camera ports stay low
            and shows as REFUSED in     with ERROR or, if the core  until the lane's sweep has
            its MBIST register.         answered it before the      ended, about 520 ``clk``
                                        reset, may still end with   cycles, and samples
                                        OKAY and its own data,      without ``tuser`` are then
                                        ``ahb_hreadyout`` rising    discarded until a frame
                                        up to one ``hclk`` period   starts. ``res_tvalid``
                                        after ``rst_n`` asserts. A
                                        register write that the     stays low until a set of
                                        core had taken is lost      64 records is complete.
                                        with every other register,
                                        but a profile-table write
                                        may have been made, so the
                                        table must be checked or
                                        rewritten, as
                                        PROFILE_OVERWRITTEN says.
hresetn     ``ahb_hreadyout`` is high   The transfer is abandoned   A transfer is taken and
            and ``ahb_hresp`` low, and  without a response. A       held with
            no transfer is taken. The   write that the core has     ``ahb_hreadyout`` low until
            core, the streams and the   already taken is carried    the core side is ready
            TAP run on, and every core  out, otherwise it has no    (below), then carried out
            register keeps its value.   effect. Which of the two    and answered with its own
                                        happens is free. An access  data.
                                        under way in the core ends
                                        unanswered.
trst_n      The TAP is held in          A shift is abandoned, and   The TAP leaves
            Test-Logic-Reset with       no Update-IR or Update-DR   Test-Logic-Reset at the
            IDCODE selected, and        takes place. A BIST         first ``tck`` rising edge
            ``tdo`` is low. The core    request that the core has   with ``tms`` low, and
            and AHB run on.             not judged up to one        IDCODE can be read at
                                        ``clk`` period after        once.
                                        ``trst_n`` asserts is
                                        dropped and never
                                        replayed. A run already
                                        accepted runs on.
==========  ==========================  ==========================  ==========================

From release 1.1 (ECO 1) a pulse on ``hresetn`` may have any length from
3 ns up and any phase against a transfer. The core side clears its ready flag
at once, lets an access that is under way finish without answering it, and
sets the flag again two ``clk`` edges after the release, or when that access
ends if it ends later. The AHB slave takes the first transfer after release in
the usual way and holds it with ``ahb_hreadyout`` low until it has seen the
flag, two ``hclk`` edges later. That transfer therefore gets a few ``hclk``
cycles of wait states more than usual, and more after a lane-register read
(0x1000 to 0x19FF) that the reset caught in the core; the longest transfer
seen in the unit bench's random runs took 14 ``hclk`` cycles (R23). The
transfer then runs as any other: a read returns its own register's value and a
write is carried out once. The 3 ns cover the flip-flops' reset pulse and the
path from ``hresetn`` through the core side's reset synchronizer and ready flag
to the slave's synchronizer, which takes up to 2.7 ns at the slow corner (R24),
since the flag must be clear there before the slave comes out of reset.
Release 1.0 needed ``hresetn`` low across a rising edge of ``hclk``, since a
shorter pulse asserted just after the core decoded a lane-register read could
let the next transfer end with OKAY and that read's data without being carried
out.

A pulse on ``trst_n`` may have any length from 3 ns up, which covers the
flip-flops' minimum reset pulse (up to 0.85 ns at a 0.52 ns slew in the slow
Liberty) and the skew of the ``trst_n`` net between the TAP and the core's
synchronizer. The core judges no TAP request from
one ``clk`` period after ``trst_n`` asserts, and its copy of the TAP's request
toggle is held clear up to the third ``clk`` edge after ``trst_n`` ends, so a
request that it has judged is never judged again (Specification, section 9.2).

A pulse on ``rst_n`` may have any length from 3 ns up, with ``hclk`` and
``tck`` at any frequency up to their rated ones or stopped. It acts at once,
also while ``clk`` is stopped, and the core domain stays in reset after its
release until ``clk`` has run for two edges. The AHB slave and the TAP clear
the request toggles that the core reads as soon as the reset reaches them,
without a clock edge of their own, and the core first samples those toggles
at its third ``clk`` edge after ``rst_n`` ends, so a request made before the
reset is never taken after it (Specification, section 9.2). The 3 ns cover
the flip-flops' minimum reset pulse.

9 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free. The register file serves one AHB
access at a time, from its decode to its answer. Every other request on the
core side is judged in a cycle between two accesses or in cycles of its own,
which fixes most of the outcomes. The outcomes of a reset during a transfer are
given in section 8.

9.1 Memory BIST
---------------

The requests that can meet on the memory BIST are listed below.

===============================  =============================================================
Requests                         Outcome
===============================  =============================================================
AHB and TAP start requests       A TAP request is judged only in a cycle in which the register
                                 file is between accesses, and an AHB request in the decode
                                 cycle of its BIST_CTRL write, so the two are never judged in
                                 the same cycle. The first one judged starts a run if section
                                 7 allows it, and the second is then refused because a run is
                                 in progress. Which of the two is judged first is free.
TAP start while an AHB start is  An AHB start is pending from its address phase until the
pending                          register file decodes it. A TAP request that reaches the core
                                 while the register file is idle is judged first, and the AHB
                                 request is refused. If the register file is already serving
                                 the AHB write or another access, the TAP request waits until
                                 that access ends, so the AHB request is judged first and the
                                 TAP request is refused.
Start while a run is in          Refused, from either side and whichever side started the run.
progress                         The run continues.
Refused request                  Sets STATUS.BIST_REFUSED and has no other effect. An AHB
                                 request gets OKAY in any case.
AHB read of STATUS or BIST_FAIL  The read is decoded in a cycle of its own, so it shows the
while the TAP starts a run       status wholly before or wholly after the start. A read decoded
                                 in the first three core cycles after a start shows
                                 BIST_BUSY with the previous run's fail flags and BIST_FAILED,
                                 since the lanes clear their flags a few cycles after the
                                 start.
TAP Capture-DR while AHB starts  The bits are synchronized one by one. A capture within about
or ends a run                    four core cycles of the start can show DONE and BUSY both 0,
                                 or BUSY with the previous run's FAIL flags. A capture at the
                                 end can show DONE and BUSY both 1. DONE with BUSY 0 is
                                 final.
BIST start against traffic       Refused while any camera is enabled, any lane is busy or a
                                 record waits (section 7). Traffic is not disturbed.
CTRL write and a TAP start       A CTRL write is an access, so a TAP request is judged before
                                 or after it, never during it. After a write of a nonzero
                                 ENABLE the TAP request is refused, and so is a request judged
                                 in the first cycle after a write that clears ENABLE.
ENABLE or profile access during  ERROR, no effect (section 5.1). A write of zero to ENABLE is
a run                            accepted.
===============================  =============================================================

9.2 Road-profile table
----------------------

The requests that can meet on the road-profile table are listed below.

===============================  =============================================================
Requests                         Outcome
===============================  =============================================================
AHB access and a lane's row      The table has one port. An AHB access in the same cycle
request                          goes first, and the lane is served in a later cycle, so its
                                 read returns the table after the write. Lanes with requests
                                 pending are served round-robin, one a cycle.
Profile write against a frame    Each row's entry is read once a frame. Row 0 is read as soon
in flight                        as the frame's ``tuser`` sample waits at the lane, also while
                                 the previous frame's forward pass, traceback or sweep still
                                 runs. Row y + 1 is read a few cycles after the lane takes row
                                 y's first sample. A write changes the table about three
                                 core cycles after the register file decodes it, before its
                                 OKAY, and a row read after that uses the new entry. With the
                                 lane taking row y when the write lands, rows y + 2 and above
                                 use the new entry in this frame, rows up to y use it from
                                 the next frame, and row y + 1 uses it in this frame only if
                                 its read comes after the write, which depends on timing.
                                 Row 0 of the next frame uses the new entry only if the write
                                 lands before that frame's ``tuser`` sample reaches the lane.
Profile write while the lane is  A write whose OKAY has been seen while the lane is idle and
idle                             no ``tuser`` sample waits applies to the whole next frame.
Two cameras in one word          A write replaces both 16-bit entries of its word and leaves
                                 the other word of the row unchanged. To change one camera's
                                 entry, software writes the other camera's entry unchanged
                                 with it. A lane read of the other word is not affected.
===============================  =============================================================

9.3 Result buffer and streams
-----------------------------

The requests that can meet on the result buffer and the streams are listed
below.

===============================  =============================================================
Requests                         Outcome
===============================  =============================================================
Records of four lanes            One write a cycle, round-robin over the lanes with a record
                                 waiting, ahead of any read. Each camera has its own 64 words,
                                 so records never mix. Packets follow the rules of section
                                 4.1.
Back-pressure on ``res_tready``  Up to five records of the packet being read leave the
against a lane's next set        buffer, into the output register and a four-record stage, and
                                 the rest of its set stays in the buffer. Sets of other
                                 cameras that complete meanwhile wait in order. A camera's
                                 next set is not acknowledged until the last record of its
                                 previous set has left the buffer, so that lane stays in its
                                 traceback with its first record waiting, its LANE_IDLE bit
                                 at 0. Its camera port then accepts and discards samples
                                 without ``tuser`` and holds the next frame's ``tuser``
                                 sample with ``tready`` low. No record is lost, and the
                                 other lanes go on while their own previous sets have left.
SETS read and a packet's last    SETS counts a packet two core cycles after its last record
transfer                         is transferred, and a read shows the count of its decode
                                 cycle. The order is free.
===============================  =============================================================

9.4 Registers
-------------

The requests that can meet on the registers are listed below.

===============================  =============================================================
Requests                         Outcome
===============================  =============================================================
Lane register write against a    The write takes effect in the cycle it reaches the lane.
frame in flight                  Scoring tables apply from the next sample scored, TRANS and
                                 JUMP from the next group computed, and GEOM from the next
                                 sample counted. The frame's records then mix both settings,
                                 so writes belong in idle time.
ROWS_M1 written during a frame   It applies from the next row end. A value below the row in
                                 progress lets the frame run on, its rows counted modulo 256,
                                 until a row numbered ROWS_M1 ends.
Broadcast and per-lane writes    Both write the same registers, in the order of their AHB
                                 transfers. A read of the broadcast window returns lane 0's
                                 register.
W1C of BIST_DONE in the cycle    The clear wins, so BIST_DONE stays 0 although the run has
in which a run ends              ended, and BIST_BUSY reads 0. Software need not clear
                                 BIST_DONE before a run, since an accepted run clears it.
W1C of BIST_REFUSED or           Never in the same cycle as the set, which comes from a BIST
PROFILE_OVERWRITTEN against      request judged in a cycle of its own, so the order of the
their set                        requests decides. A core reset sets PROFILE_OVERWRITTEN
                                 whatever else happens.
STATUS flags seen by the TAP     BIST_DONE and BIST_REFUSED are the MBIST register's DONE and
                                 REFUSED, so a W1C over AHB clears them for the TAP too. A
                                 REFUSED that the TAP set for a request during a core reset
                                 stays until its next request or Test-Logic-Reset.
CTRL.ENABLE cleared during a     A frame being accumulated is dropped and gives no records,
frame                            and the lane sweeps its cost image, with ``tready`` low,
                                 before it is idle. A forward pass or traceback already
                                 running completes and its packet is sent.
CTRL.ENABLE set during a         Samples are discarded until a ``tuser`` sample starts a
camera's stream                  frame.
Camera ``tuser`` during a sweep  Held until the sweep ends, then the frame starts.
===============================  =============================================================
